include = "signoff/mvr_tile.limits.toml"
design = "designs/mvr_tile.json"

[files]
synth = "build/mvr_tile/1_synth.v"
odb = "build/mvr_tile/6_final.odb"
gds = "build/mvr_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_tile_shift.sdc"]
