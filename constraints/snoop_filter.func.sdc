# ============================================================================
# snoop_filter.func.sdc  Top level, functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_mesh -period 1000  [get_ports clk_mesh]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Asynchronous inputs get their input delay from a virtual clock, so that
# every port has one. set_max_delay alone bounds their paths.
create_clock -name async_inputs -period 1000

# ============================================================================
# Variation, drivers and loads
# ============================================================================

source [file join $constraints_dir derates.sdc]

# Timing views are written without the drivers, or every arc would carry the
# delay of the clock port's buffer.
if {![info exists ::timing_view] || !$::timing_view} {
    source [file join $constraints_dir drivers.sdc]
}

set_load 4 [all_outputs]

# ============================================================================
# Mode
# ============================================================================

# Functional mode runs with scan_en low, so scan flops take D and clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port budgets on clk_mesh
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_mesh]

# Mesh request and response
set mesh_in  [get_ports {mesh_req_valid mesh_req_data mesh_rsp_credit}]
set mesh_out [get_ports {mesh_req_credit mesh_rsp_valid mesh_rsp_data}]
set_input_delay  {*}$outside -max 400 $mesh_in
set_input_delay  {*}$outside -min 0   $mesh_in
set_output_delay {*}$outside -max 400 $mesh_out
set_output_delay {*}$outside -min 0   $mesh_out

# Back-invalidation link
set link_in  [get_ports {bi_req_credit bi_rsp_valid bi_rsp_data}]
set link_out [get_ports {bi_req_valid bi_req_data bi_rsp_credit}]
set_input_delay  {*}$outside -max 550 $link_in
set_input_delay  {*}$outside -min 0   $link_in
set_output_delay {*}$outside -max 550 $link_out
set_output_delay {*}$outside -min 0   $link_out

# Pass-through bus
set_input_delay  {*}$outside -max 500 [get_ports pt_in_data]
set_input_delay  {*}$outside -min 0   [get_ports pt_in_data]
set_output_delay {*}$outside -max 500 [get_ports pt_out_data]
set_output_delay {*}$outside -min 0   [get_ports pt_out_data]

# Scan ports, idle in this mode
set_input_delay  {*}$outside -max 400 [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max 400 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]

# ============================================================================
# Port budgets on clk_reg
# ============================================================================

set outside [at_mean_arrival clk_reg]

# Register port
set register_in  [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_out [get_ports {reg_ack reg_rdata}]
set_input_delay  {*}$outside -max 4000 $register_in
set_input_delay  {*}$outside -min 0    $register_in
set_output_delay {*}$outside -max 4000 $register_out
set_output_delay {*}$outside -min 0    $register_out

# ============================================================================
# Crossings between clk_reg and clk_mesh
# ============================================================================

# The request and acknowledge levels cross only through sf_sync, and the
# address, write data and read data that they qualify are loaded at the edge
# that raises the level and held while it is high. The receiving side uses that data two of its own cycles after
# the level's first stage at the earliest, and the mesh side's two cycles are
# the shorter window. A bound of 1.5 mesh periods keeps every crossing path
# within it, with 500 ps left for setup, skew and uncertainty. The clocks are
# asynchronous, so hold has no meaning between them.
set_max_delay 1500 -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_mesh]
set_max_delay 1500 -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_mesh]
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_reg]

# ============================================================================
# Resets
# ============================================================================

# rst_mesh_n and rst_reg_n are asynchronous and reach only the first stage of
# their own reset synchronizer. One mesh period bounds the wire from the pin,
# and there is no hold relation to either clock.
set_input_delay -clock async_inputs 0 [get_ports {rst_mesh_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_mesh_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_mesh_n rst_reg_n}]
