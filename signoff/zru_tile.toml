include = "signoff/zru_tile.limits.toml"
design = "designs/zru_tile.json"

[files]
synth = "build/synth/zru_tile/zru_tile.v"
def = "build/zru_tile/final.def"
gds = "build/zru_tile/views/zru_tile.gds"


# Release 1.5 adds the plane-ID reuse check and spare cells as an ECO on
# release 1.4's routed layout, which the build makes from that release's
# commit (make base)
[frozen]
start = "build/base/src/build/zru_tile/final.def"
keep = ["placement", "outline"]
reason = "a late functional change to a closed block: every cell of release 1.4 keeps its place, and the tile gains its reuse_flag pin"
[[mode]]
name = "func"
sdc = ["constraints/zru_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zru_tile.shift.sdc"]

# Tile port budgets, as derived under Timing budgets in the floorplan document
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rec_valid"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.666]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"

# The bench runs the tile where it stands in the top, beside the top's SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# Power over the steady window of the full-coverage workload
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
