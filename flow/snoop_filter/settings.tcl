# ============================================================================
# settings.tcl  Top layout settings by stage
# ============================================================================

# ============================================================================
# Design and files
# ============================================================================

set design       snoop_filter
set threads      8
set kit_dir      [env_or KIT_DIR build/kit]
set netlist      [env_or SYNTH_NETLIST build/snoop_filter/synth/snoop_filter.v]
set sdc_file     [env_or SDC_FILE constraints/snoop_filter.func.sdc]
set results_dir  [env_or RESULTS_DIR build/snoop_filter/layout]
set reports_dir  [env_or REPORTS_DIR build/snoop_filter/layout/reports]

# Abstract and timing views of the placed slice
set slice_master     sf_slice
set slice_lef        [env_or SLICE_LEF build/sf_slice/views/sf_slice.lef]
set slice_lib(slow)  [env_or SLICE_LIB_SLOW build/sf_slice/views/sf_slice_ss.lib]
set slice_lib(fast)  [env_or SLICE_LIB_FAST build/sf_slice/views/sf_slice_ff.lib]

# ============================================================================
# Floorplan
# ============================================================================

set site           asap7sc7p5t
set row_height     0.27
set die_margin     1.08         ;# die edge to core on every side, 4 rows

# Slice array, two rows of four about the spine. Slice k sits in column
# k mod 4, west to east, and the first four form the north row.
set slice_columns  4
set slice_orient(north)  MX     ;# pin edge down, to the spine
set slice_orient(south)  R0     ;# pin edge up, to the spine
set channel_width  4.32         ;# between columns, before the pins go on track
set slice_gap      0.54         ;# slice edge to the first spine row, 2 rows

# Spine rows. The synthesized top holds 1,767 um2 of cells, and the scan
# swap adds 0.073 um2 for each of its 3,447 flops, 2,018 um2 in all. At 40%
# over the 261 um of spine that needs 19.3 um, so 72 rows (19.44 um).
set spine_rows     72

# Regions of the spine. The placer keeps other cells out of a region, so
# each is sized from its own cells: 272 scan flops of 0.36 um2 for each
# pass-through stage at 40%, and the register block's 165 um2 at 50%.
# Stage 1 takes the west end, stage 2 the east end, and the register block
# the middle, under the north pins.
set pass_width        12.96
set pass_stage(west)  {*pt_stage1*}
set pass_stage(east)  {*pt_stage2*}
set register_pattern  {u_register_block.*}
set register_width    17.28

# Taps
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# ============================================================================
# Scan
# ============================================================================

set scan_map {
    {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}  {SDFHx\1_ASAP7_75t_\2}
    {^DFFLQNx([0-9])_ASAP7_75t_(\w+)$}  {SDFLx\1_ASAP7_75t_\2}
}
set scan_enable_port  scan_en

# ============================================================================
# Power grid
# ============================================================================

# Rails and M5 straps feed the spine rows. M6 to M9 form the top's mesh over
# the whole die, and M6 joins the slices' M5 straps.
set power_net      VDD
set ground_net     VSS
set rail_width     0.018
set rail_pitch     0.54

# layer  width  spacing  pitch  offset
set straps {
    M5   0.12   0.072    5.4    1.5
    M6   0.288  0.096    5.4    0.513
    M7   0.544  0.192    10.8   2.0
    M8   1.6    1.0      10.8   3.0
    M9   1.6    1.0      10.8   3.0
}

# Cut pitches above M6, where pdngen's default arrays break the via spacing
# rules of the kit
set cut_pitch(M6,M7)  0.078
set cut_pitch(M8,M9)  0.114
set slice_grid_halo   0.0

# ============================================================================
# Pins
# ============================================================================

set pin_hor_layer  M6          ;# west and east edges, over the slices
set pin_ver_layer  M7          ;# north and south edges

# Port groups, edge and window in um about the middle of the edge. The
# middle of the west and east edges is the spine's.
set pin_groups {
    clock    top     {clk_mesh clk_reg rst_mesh_n rst_reg_n}  8
    mesh     top     {mesh_*}                                 80
    register top     {reg_*}                                  80
    scan     top     {scan_*}                                 240
    link     bottom  {bi_*}                                   80
    pass_in  left    {pt_in_data*}                            80
    pass_out right   {pt_out_data*}                           80
}

# ============================================================================
# Placement
# ============================================================================

# Signals may use M1 to M7. Routes start on M2, since M1 carries the cell
# pins and rails. M8 and M9 are left to the grid.
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60
set place_seed     1
