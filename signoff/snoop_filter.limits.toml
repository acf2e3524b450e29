# Snoop filter top level, limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "bi_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_lookups_per_ns"
min = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

# Outline frozen with the RTL: two rows of four slices about the spine,
# 4.32 um channels, 263.088 x 271.080 um
[[goal]]
figure = "die_area_um2"
max = 71400
