# ============================================================================
# place.tcl  Timing-driven placement, design repair and legalization
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/common/spares.tcl

load_stage 4_pins

set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare cells, fixed ahead of the logic
place_spares

# Global placement
global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

# Slew, capacitance and fanout repair, scan enable tree included
estimate_parasitics -placement
repair_design

# Legalization, and supplies for the new buffers
detailed_placement
check_placement -verbose
global_connect

save_stage 5_place

# Netlist for the equivalence check of the placed slice
write_verilog [file join $results_dir 5_place.v]
