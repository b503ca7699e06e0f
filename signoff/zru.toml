include = "signoff/zru.limits.toml"
design = "design.json"

# The tile's views: the routed tile's own, or the placement-grade ones of
# the top's flow with -D tile_views=build/zru/tile_views
[vars]
tile_views = "build/zru_tile/views"

[files]
synth = "build/synth/zru/zru.v"
def = "build/zru/place.def"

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
from = ["u_ring_node.request", "u_ring_node.ack", "u_ring_node.filled[1]"]
reason = "toggle request into clk, acknowledgement and core-ready level back into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.offer_func", "u_ring_node.offer_clear"]
reason = "held while a request is in flight and captured on a change of the synchronized request"

# Resets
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
