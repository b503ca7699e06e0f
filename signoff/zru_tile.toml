include = "signoff/zru_tile.limits.toml"
design = "designs/zru_tile.json"

[files]
synth = "build/synth/zru_tile/zru_tile.v"
def = "build/zru_tile/place.def"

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
name = "*"
modes = ["func"]
input_ns = [0.0, 0.666]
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
