# ============================================================================
# settings.tcl  Slice layout settings by stage
# ============================================================================

# ============================================================================
# Design and files
# ============================================================================

set design       sf_slice
set threads      8
set kit_dir      [env_or KIT_DIR build/kit]
set netlist      [env_or SYNTH_NETLIST build/sf_slice/synth/sf_slice.v]
set sdc_file     [env_or SDC_FILE constraints/sf_slice.func.sdc]
set flow_sdc_file [env_or FLOW_SDC_FILE flow/sf_slice/flow.sdc]
set results_dir  [env_or RESULTS_DIR build/sf_slice/layout]
set reports_dir  [env_or REPORTS_DIR build/sf_slice/layout/reports]

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the first synthesis: standard cells and macros over the core
set start_utilization  0.54
set aspect_ratio       2.0          ;# core height over width
set width_step         0.432        ;# 8 sites, 9 M5 tracks
set height_step        2.16         ;# 8 rows, 45 M4 tracks

# Core size in um, from the first synthesis. Left empty, the floorplan
# derives it from the netlist it reads.
set core_width         60.912
set core_height        123.120

# Die margins around the core, bottom top left right
set die_margin         {0.54 0.54 0.54 0.54}
set site               asap7sc7p5t

# Macros
set tag_master         fakeram7_256x32
set retry_master       fakeregfile_64x64
set macro_halo         1.08         ;# 4 rows, 20 sites, on every side
set macro_gap          2.16         ;# between macros of one column

# Tag columns, way 0 and 1 on the left, 2 and 3 on the right. Pins face the
# compare region between the columns, and the read data of each column's
# two macros face each other across its middle.
set tag_orient(left,upper)   MY
set tag_orient(left,lower)   R180
set tag_orient(right,upper)  R0
set tag_orient(right,lower)  MX
set retry_orient             R180   ;# below the left column, pins inward

# Taps
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# Pins, all on the top edge between the tag columns, where release 2.0's
# table puts them. The clock stays at the middle of the edge.
set pin_edge           top
set pin_ver_layer      M5
set clock_port         clk_mesh
set pin_table          signoff/sf_slice.pins.csv

# ============================================================================
# Scan
# ============================================================================

# Plain flop to scan flop, by master name pattern. Both kinds have only QN,
# so data polarity is unchanged.
set scan_map {
    {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}  {SDFHx\1_ASAP7_75t_\2}
    {^DFFLQNx([0-9])_ASAP7_75t_(\w+)$}  {SDFLx\1_ASAP7_75t_\2}
}
set scan_enable_port   scan_en

# ============================================================================
# Power grid
# ============================================================================

set power_net          VDD
set ground_net         VSS
set rail_width         0.018
set rail_pitch         0.54

# The IR analysis draws a macro's current from the middle of each of its M4
# supply bars, so the drop is set by the bar between the middle and the
# nearest strap. At a 2.7 um pitch three straps of each net cross every
# macro, and both nets pass within 0.4 um of the left column's middle, where
# the retry macro draws the most current.
set strap_layer        M5
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        2.7
set strap_offset       1.5
set ring_layers        {M5 M4}
set ring_width         0.12
set ring_spacing       0.072
set ring_offset        0.084
set macro_grid_halo    $macro_halo

# ============================================================================
# Spare cells
# ============================================================================

# One group in each field of a 6 by 8 grid over the rows: 288 spare cells,
# 1.5% of the 19,000 cells of the routed slice. The kit has no 2:1
# multiplexer cell, so AO22x1 stands in for it, with its two selects from
# the group's inverter.
set spare_masters {
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
    AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_columns      6
set spare_rows         8
set spare_halo         $macro_halo

# ============================================================================
# Placement
# ============================================================================

# M1 carries the cell pins and rails, so signal routes start on M2. The
# slice uses M1 to M5 and leaves M6 and above to the top.
set signal_layers      M2-M5
set clock_layers       M4-M5
set place_density      0.65
set place_seed         1

# ============================================================================
# Scan chain
# ============================================================================

# One chain from scan_in to scan_out, in columns down and up the core. An
# even column count starts and ends the chain at the pin edge.
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_columns       8
set scan_flop_pattern  {^SDF[HL]x}
set sync_first_stage   {*.stage_1*}

# ============================================================================
# Clock tree
# ============================================================================

# Stock clock wires are priced at 51 ohm/um. The tree is routed on M4 and
# M5, so it is estimated as M5.
set clock_wire_layer   M5
set clock_max_skew     30
set clock_max_slew     60
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set macro_clock_pins   {clk rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set hold_margin        10
set setup_margin       10

# ============================================================================
# Routing and fill
# ============================================================================

# Fillers of every threshold flavour, so that each gap matches its
# neighbours' implants
set filler_masters {
    FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*
    DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*
}
