# ============================================================================
# layout_top_settings.tcl  Top router settings beyond OpenROAD's commands
# ============================================================================

# Sourced by the top stages from the scan stitch on, through TOOL_SETTINGS.
# The settings are kept in the database.

# laypnr's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for. At global route that took 4,884
# buffers in 4,057 nets and left the spine crowded, so the cures are off.
set_signoff_parts -noise_cures 0

# Port buffers stay where buffer_ports put them. Hold repair otherwise took
# out the buffers of reg_wdata[26] and [27], which sign-off wants at every
# port that switches.
set_opt_config -keep_port_buffers 1
