include = "signoff/mvr_tile.limits.toml"
design = "designs/mvr_tile.json"
