# Paua-MVR tile: the specification's limits for one hardened tile
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
