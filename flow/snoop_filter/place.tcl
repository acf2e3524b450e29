# ============================================================================
# place.tcl  Timing-driven placement of the spine, repair and legalization
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/common/spares.tcl
source flow/snoop_filter/views.tcl

load_stage 4_pins

set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare cells, fixed ahead of the logic
place_spares

# Global placement, the pass-through stages and the register block held in
# their regions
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
