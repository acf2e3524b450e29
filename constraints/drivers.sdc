# ============================================================================
# drivers.sdc  Input drivers for both levels
# ============================================================================

# Every input, the clocks included, is driven by a mid-size buffer.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
