# Paua-MVR control top: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 cells of top logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram7_256x32 = 5.0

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# meshlet input port, west edge
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# view ports, south edge
[[timing.port]]
name = ["view*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# register ring, north edge: half the ring period
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift at 100 MHz: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one 64-vertex, 126-triangle meshlet per 32 cycles, sustained
[[goal]]
figure = "bench_meshlet_interval_cycles"
max = 32.0
