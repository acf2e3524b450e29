# ============================================================================
# flow.sdc  Top layout constraints from the scan chains on
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints snoop_filter.func.sdc]

# Scan enable left free, so that hold repair sees the shift hops between
# chained registers as well as the functional paths. Sign-off holds it in
# each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# The enable changes only between shift and capture, many cycles from any
# edge that it meets, so it arrives with the clock.
set scan_enable_budget [at_mean_arrival clk_mesh]
set_input_delay {*}$scan_enable_budget 0 [get_ports scan_en]

# Reserved input bits that reach no cell
source [file join [file dirname [info script]] unread_inputs.sdc]

# In shift both clocks run at 10 ns from one tester edge, and the register
# port's data, levels and read data then cross as single-cycle paths. Hold
# between the clocks is checked here as in shift, so that the tree and hold
# repair serve that mode too. Setup keeps the functional bound.
unset_path_exceptions -hold -from [get_clocks clk_reg]  -to [get_clocks clk_mesh]
unset_path_exceptions -hold -from [get_clocks clk_mesh] -to [get_clocks clk_reg]
