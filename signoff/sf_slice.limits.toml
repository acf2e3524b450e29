# Snoop filter slice (partition), limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2% static drop

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeregfile_64x64 = 1.2 }

[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_mesh"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline frozen with the RTL: a 60.912 x 123.120 um core, 54% starting
# utilization of the frozen netlist's cells and macros, and 0.54 um margins
[[goal]]
figure = "die_area_um2"
max = 7700
