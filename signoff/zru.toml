include = "signoff/zru.limits.toml"
design = "design.json"

# The top's checks read eight routed tiles in its GDS and take three times
# the usual time
patience = 3

# The tile's views: the routed tile's own, or the placement-grade ones of
# the top's flow with -D tile_views=build/zru/tile_views
[vars]
tile_views = "build/zru_tile/views"

[files]
synth = "build/synth/zru/zru.v"
def = "build/zru/final.def"
gds = "build/zru/zru.gds"

[[mode]]
name = "func"
sdc = ["constraints/zru.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zru.shift.sdc"]

# The tile is hardened apart; its views come from its own layout
[[macro]]
name = "zru_tile"
lef = "$tile_views/zru_tile.lef"
gds = "$tile_views/zru_tile.gds"
lib = { slow = "$tile_views/zru_tile_SS.lib", typical = "$tile_views/zru_tile_TT.lib", fast = "$tile_views/zru_tile_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"

# Ring settings and their acknowledgement
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack", "u_ring_node.awake"]
reason = "toggle request into clk, acknowledgement and the core's awake level back into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.offer_func", "u_ring_node.offer_clear", "u_ring_node.offer_enable"]
reason = "held while a request is in flight and captured on a change of the synchronized request"

# Reuse reports and their acknowledgement
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.report_request", "u_ring_node.report_ack"]
reason = "four-phase handshake: the report request into ring_clk and its acknowledgement back into clk, each through two stages, each level held until the other side has answered"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the scan flops load through their scan multiplexers, and the tester holds both resets inactive"

# Power over the steady window of the full-coverage workload. The supplies
# are fed where the SoC's bumps would land: rows of 16 um pads about 45 um
# apart for each rail, each pad on an M9 strap of its net, with three points
# along the strap under it.
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
sources.VDD = [
    ["M9", 7.14, 15.26], ["M9", 7.14, 21.26], ["M9", 7.14, 27.26], ["M9", 50.34, 15.26],
    ["M9", 50.34, 21.26], ["M9", 50.34, 27.26], ["M9", 93.54, 15.26], ["M9", 93.54, 21.26],
    ["M9", 93.54, 27.26], ["M9", 136.74, 15.26], ["M9", 136.74, 21.26], ["M9", 136.74, 27.26],
    ["M9", 179.94, 15.26], ["M9", 179.94, 21.26], ["M9", 179.94, 27.26], ["M9", 223.14, 15.26],
    ["M9", 223.14, 21.26], ["M9", 223.14, 27.26], ["M9", 266.34, 15.26], ["M9", 266.34, 21.26],
    ["M9", 266.34, 27.26], ["M9", 309.54, 15.26], ["M9", 309.54, 21.26], ["M9", 309.54, 27.26],
    ["M9", 352.74, 15.26], ["M9", 352.74, 21.26], ["M9", 352.74, 27.26], ["M9", 395.94, 15.26],
    ["M9", 395.94, 21.26], ["M9", 395.94, 27.26], ["M9", 28.74, 57.79], ["M9", 28.74, 63.79],
    ["M9", 28.74, 69.79], ["M9", 71.94, 57.79], ["M9", 71.94, 63.79], ["M9", 71.94, 69.79],
    ["M9", 115.14, 57.79], ["M9", 115.14, 63.79], ["M9", 115.14, 69.79], ["M9", 158.34, 57.79],
    ["M9", 158.34, 63.79], ["M9", 158.34, 69.79], ["M9", 201.54, 57.79], ["M9", 201.54, 63.79],
    ["M9", 201.54, 69.79], ["M9", 244.74, 57.79], ["M9", 244.74, 63.79], ["M9", 244.74, 69.79],
    ["M9", 287.94, 57.79], ["M9", 287.94, 63.79], ["M9", 287.94, 69.79], ["M9", 331.14, 57.79],
    ["M9", 331.14, 63.79], ["M9", 331.14, 69.79], ["M9", 374.34, 57.79], ["M9", 374.34, 63.79],
    ["M9", 374.34, 69.79], ["M9", 417.54, 57.79], ["M9", 417.54, 63.79], ["M9", 417.54, 69.79],
    ["M9", 7.14, 100.31], ["M9", 7.14, 106.31], ["M9", 7.14, 112.31], ["M9", 50.34, 100.31],
    ["M9", 50.34, 106.31], ["M9", 50.34, 112.31], ["M9", 93.54, 100.31], ["M9", 93.54, 106.31],
    ["M9", 93.54, 112.31], ["M9", 136.74, 100.31], ["M9", 136.74, 106.31], ["M9", 136.74, 112.31],
    ["M9", 179.94, 100.31], ["M9", 179.94, 106.31], ["M9", 179.94, 112.31], ["M9", 223.14, 100.31],
    ["M9", 223.14, 106.31], ["M9", 223.14, 112.31], ["M9", 266.34, 100.31], ["M9", 266.34, 106.31],
    ["M9", 266.34, 112.31], ["M9", 309.54, 100.31], ["M9", 309.54, 106.31], ["M9", 309.54, 112.31],
    ["M9", 352.74, 100.31], ["M9", 352.74, 106.31], ["M9", 352.74, 112.31], ["M9", 395.94, 100.31],
    ["M9", 395.94, 106.31], ["M9", 395.94, 112.31], ["M9", 28.74, 142.84], ["M9", 28.74, 148.84],
    ["M9", 28.74, 154.84], ["M9", 71.94, 142.84], ["M9", 71.94, 148.84], ["M9", 71.94, 154.84],
    ["M9", 115.14, 142.84], ["M9", 115.14, 148.84], ["M9", 115.14, 154.84], ["M9", 158.34, 142.84],
    ["M9", 158.34, 148.84], ["M9", 158.34, 154.84], ["M9", 201.54, 142.84], ["M9", 201.54, 148.84],
    ["M9", 201.54, 154.84], ["M9", 244.74, 142.84], ["M9", 244.74, 148.84], ["M9", 244.74, 154.84],
    ["M9", 287.94, 142.84], ["M9", 287.94, 148.84], ["M9", 287.94, 154.84], ["M9", 331.14, 142.84],
    ["M9", 331.14, 148.84], ["M9", 331.14, 154.84], ["M9", 374.34, 142.84], ["M9", 374.34, 148.84],
    ["M9", 374.34, 154.84], ["M9", 417.54, 142.84], ["M9", 417.54, 148.84], ["M9", 417.54, 154.84],
]
sources.VSS = [
    ["M9", 26.14, 15.26], ["M9", 26.14, 21.26], ["M9", 26.14, 27.26], ["M9", 69.34, 15.26],
    ["M9", 69.34, 21.26], ["M9", 69.34, 27.26], ["M9", 112.54, 15.26], ["M9", 112.54, 21.26],
    ["M9", 112.54, 27.26], ["M9", 155.74, 15.26], ["M9", 155.74, 21.26], ["M9", 155.74, 27.26],
    ["M9", 198.94, 15.26], ["M9", 198.94, 21.26], ["M9", 198.94, 27.26], ["M9", 242.14, 15.26],
    ["M9", 242.14, 21.26], ["M9", 242.14, 27.26], ["M9", 285.34, 15.26], ["M9", 285.34, 21.26],
    ["M9", 285.34, 27.26], ["M9", 328.54, 15.26], ["M9", 328.54, 21.26], ["M9", 328.54, 27.26],
    ["M9", 371.74, 15.26], ["M9", 371.74, 21.26], ["M9", 371.74, 27.26], ["M9", 414.94, 15.26],
    ["M9", 414.94, 21.26], ["M9", 414.94, 27.26], ["M9", 4.54, 57.79], ["M9", 4.54, 63.79],
    ["M9", 4.54, 69.79], ["M9", 47.74, 57.79], ["M9", 47.74, 63.79], ["M9", 47.74, 69.79],
    ["M9", 90.94, 57.79], ["M9", 90.94, 63.79], ["M9", 90.94, 69.79], ["M9", 134.14, 57.79],
    ["M9", 134.14, 63.79], ["M9", 134.14, 69.79], ["M9", 177.34, 57.79], ["M9", 177.34, 63.79],
    ["M9", 177.34, 69.79], ["M9", 220.54, 57.79], ["M9", 220.54, 63.79], ["M9", 220.54, 69.79],
    ["M9", 263.74, 57.79], ["M9", 263.74, 63.79], ["M9", 263.74, 69.79], ["M9", 306.94, 57.79],
    ["M9", 306.94, 63.79], ["M9", 306.94, 69.79], ["M9", 350.14, 57.79], ["M9", 350.14, 63.79],
    ["M9", 350.14, 69.79], ["M9", 393.34, 57.79], ["M9", 393.34, 63.79], ["M9", 393.34, 69.79],
    ["M9", 26.14, 100.31], ["M9", 26.14, 106.31], ["M9", 26.14, 112.31], ["M9", 69.34, 100.31],
    ["M9", 69.34, 106.31], ["M9", 69.34, 112.31], ["M9", 112.54, 100.31], ["M9", 112.54, 106.31],
    ["M9", 112.54, 112.31], ["M9", 155.74, 100.31], ["M9", 155.74, 106.31], ["M9", 155.74, 112.31],
    ["M9", 198.94, 100.31], ["M9", 198.94, 106.31], ["M9", 198.94, 112.31], ["M9", 242.14, 100.31],
    ["M9", 242.14, 106.31], ["M9", 242.14, 112.31], ["M9", 285.34, 100.31], ["M9", 285.34, 106.31],
    ["M9", 285.34, 112.31], ["M9", 328.54, 100.31], ["M9", 328.54, 106.31], ["M9", 328.54, 112.31],
    ["M9", 371.74, 100.31], ["M9", 371.74, 106.31], ["M9", 371.74, 112.31], ["M9", 414.94, 100.31],
    ["M9", 414.94, 106.31], ["M9", 414.94, 112.31], ["M9", 4.54, 142.84], ["M9", 4.54, 148.84],
    ["M9", 4.54, 154.84], ["M9", 47.74, 142.84], ["M9", 47.74, 148.84], ["M9", 47.74, 154.84],
    ["M9", 90.94, 142.84], ["M9", 90.94, 148.84], ["M9", 90.94, 154.84], ["M9", 134.14, 142.84],
    ["M9", 134.14, 148.84], ["M9", 134.14, 154.84], ["M9", 177.34, 142.84], ["M9", 177.34, 148.84],
    ["M9", 177.34, 154.84], ["M9", 220.54, 142.84], ["M9", 220.54, 148.84], ["M9", 220.54, 154.84],
    ["M9", 263.74, 142.84], ["M9", 263.74, 148.84], ["M9", 263.74, 154.84], ["M9", 306.94, 142.84],
    ["M9", 306.94, 148.84], ["M9", 306.94, 154.84], ["M9", 350.14, 142.84], ["M9", 350.14, 148.84],
    ["M9", 350.14, 154.84], ["M9", 393.34, 142.84], ["M9", 393.34, 148.84], ["M9", 393.34, 154.84],
]
