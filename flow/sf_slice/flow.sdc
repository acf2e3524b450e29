# ============================================================================
# flow.sdc  Slice layout constraints from the scan chain on
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints sf_slice.func.sdc]

# Scan enable left free, so that hold repair sees the shift hops between
# chained registers as well as the functional paths. Sign-off holds it in
# each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# The enable changes only between shift and capture, many cycles from any
# edge that it meets, so it arrives with the clock. The delay keeps its
# register pins constrained without asking a one-cycle tree of it.
set scan_enable_budget [at_mean_arrival clk_mesh]
set_input_delay {*}$scan_enable_budget 0 [get_ports scan_en]
