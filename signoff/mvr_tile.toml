include = "signoff/mvr_tile.limits.toml"
design = "designs/mvr_tile.json"

[files]
synth = "build/mvr_tile/synth.v"
odb = "build/mvr_tile/final.odb"
gds = "build/mvr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_tile_shift.sdc"]

# port budgets of the tile: 200 ps inside the tile on each side, 770 ps left to the top
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"
