# ============================================================================
# snoop_filter.shift.sdc  Top level, scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clock ports at 10 ns from one edge, so paths between
# the two domains, scan hops included, are timed as single-cycle paths.
create_clock -name clk_mesh -period 10000 [get_ports clk_mesh]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Asynchronous inputs get their input delay from a virtual clock, so that
# every port has one. set_max_delay alone bounds their paths.
create_clock -name async_inputs -period 10000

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

# Shift mode holds scan_en high, so scan flops take SI and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port budgets on clk_mesh
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_mesh]

# Scan chains
set_input_delay  {*}$outside -max 4000 [get_ports scan_in]
set_input_delay  {*}$outside -min 0    [get_ports scan_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min 0    [get_ports scan_out]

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
# Resets
# ============================================================================

# rst_mesh_n and rst_reg_n are asynchronous and reach only the first stage of
# their own reset synchronizer. One mesh period bounds the wire from the pin,
# and there is no hold relation to either clock.
set_input_delay -clock async_inputs 0 [get_ports {rst_mesh_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_mesh_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_mesh_n rst_reg_n}]
