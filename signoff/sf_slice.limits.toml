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
