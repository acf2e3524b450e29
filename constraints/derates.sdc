# ============================================================================
# derates.sdc  On-chip variation derates for both levels
# ============================================================================

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so the slow and fast corners read
# typical figures for them. They take twice the cell derate to cover that.
foreach macro {fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}
