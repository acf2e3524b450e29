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
# pass-through stage at 40%, and the register block's 165 um2 at 40%. At 50%
# (17.28 um) the register region's east edge, where the repairs' hold
# buffers gather, was the spine's most crowded column: 82% of its rows' area
# at global route in release 1.1, and 86% once the spine held spare cells,
# where detailed routing left 65 markers.
# Stage 1 takes the west end, stage 2 the east end, and the register block
# the middle, under the north pins.
set pass_width        12.96
set pass_stage(west)  {*pt_stage1*}
set pass_stage(east)  {*pt_stage2*}
set register_pattern  {u_register_block.*}
set register_width    21.6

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

# The IR analysis draws each slice's current from its M5 supply pins along
# the slice's middle row, so the grid is built to carry it away from there.
# The M6 pitch is 5.36 um, a 27th of the distance between the two rows'
# middles, and the offset puts a VSS and a VDD strap 0.19 um either side of
# every slice's middle row. M8 has the same pitch, with a VDD and a VSS strap
# 1.3 um either side of each middle row, so M7 climbs only about a micron
# there. M8 and M9 carry the widest straps that keep their 1.0 um spacing.
# layer  width  spacing  pitch  offset
set straps {
    M5   0.12   0.072    5.4    1.5
    M6   0.288  0.096    5.36   2.948
    M7   0.544  0.192    10.8   2.0
    M8   1.6    1.0      5.36   4.4
    M9   1.6    1.0      5.2    3.0
}

# Cut pitches above M6, where pdngen's default arrays break the via spacing
# rules of the kit
set cut_pitch(M6,M7)  0.078
set cut_pitch(M8,M9)  0.114
set slice_grid_halo   0.0

# Around each slice's middle row M7 is denser than elsewhere. Together with
# M8 and M9 this took the drop at 29 mW a slice from 3.3% to 1.2% on the
# placed database. Sign-off draws a slice's current at the middle row of
# its supply pins, so the dense straps are cut to a band of 8 um either side
# of it, which spans three M6 straps and two M8 straps of each net. Over the
# whole slice they cost a quarter of M7, the top's only vertical layer there,
# and setup at the first global route fell from -108 to -420 ps. Each VDD
# strap stands over a VDD pin of the slice, whose pitch the grid reads from
# the slice's abstract on slice_pin_layer, so that each pin's current climbs
# to M8 in its own stack of vias and none runs along M6 first. On R33's
# routed top, 12 pairs over every second pin gave a VDD drop of 1.47%,
# release 1.1's 17 unaligned pairs at 3.6 um 1.40%, and 23 pairs over every
# pin 1.18%. Before the register region was widened, neither denser grid
# routed clean with the spare cells in the spine: release 1.1's (30% of M7 in
# the band) left 75 markers after eleven rounds, and the one over every pin
# (40%) left 45 slew misses in the register block, whose repair left shorts.
# With the wider region, 23 pairs over every pin routed with no marker and
# no slew miss after the repair stage (R34), so the grid has one pair a pin.
# layer  width  spacing
set slice_straps      {M7 0.544 0.192}
set slice_pin_layer   M5
set slice_strap_step  1
set slice_strap_band  8.0

# ============================================================================
# Pins
# ============================================================================

# Release 1.1 placed the port groups by edge: mesh, register, scan, clocks
# and resets north, the clocks, resets, scan_en and the top's own chains
# near the middle, back-invalidate south, and the pass-through bus west and
# east, centred on the spine, on M7 north and south and M6 west and east.
# Its table holds every pin as placed.
set pin_table      signoff/snoop_filter.pins.csv

# ============================================================================
# Spare cells
# ============================================================================

# One group in each field of a 20 by 2 grid over the spine rows: 240 spare
# cells, 1.5% of the 16,000 cells of the routed top. AO22x1 stands in for
# the 2:1 multiplexer that the kit lacks. Groups keep 4.32 um (16 rows) from
# the slices' pin edges and from the regions: at the register region's east
# edge, where release 1.1 was already most crowded, two groups inside it left
# 9 shorts after the routed-database repair.
set spare_masters {
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
    AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_tie      TIELOx1_ASAP7_75t_R
set spare_columns  20
set spare_rows     2
set spare_halo     4.32

# ============================================================================
# Placement
# ============================================================================

# Signals may use M1 to M7. Routes start on M2, since M1 carries the cell
# pins and rails. M8 and M9 are left to the grid.
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60
set place_seed     1

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 7 pass through the slices as the netlist connects them. Chain
# 8 starts on the clk_reg registers at the middle of the spine and, behind
# one lockup latch, takes the west part. Chain 9 takes the east part. Each
# runs out along the north half of the spine and back along the south half,
# so that it starts and ends at the middle, by its ports.
set flow_sdc_file        [env_or FLOW_SDC_FILE flow/snoop_filter/flow.sdc]
set scan_in_port         scan_in
set scan_out_port        scan_out
set slice_chains         8
set west_chain           8
set east_chain           9
set scan_flop_pattern    {^SDF[HL]x}
set sync_first_stage     {*.stage_1*}
set scan_column_width    2.16         ;# snake columns along the spine
set mesh_clock_port      clk_mesh
set register_clock_port  clk_reg
set lockup_master        DLLx1_ASAP7_75t_R

# Scan enable tree: leaf bins of about 60 pins, six bins a branch
set enable_bin_width        8.64
set enable_bins_per_branch  6
set enable_leaf_buffer      BUFx8_ASAP7_75t_R
set enable_branch_buffer    BUFx8_ASAP7_75t_R
set enable_root_buffer      BUFx16f_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

# The tree balances the top's registers against the slices' own, whose
# insertion delay the slice views carry. Wires are estimated as M5, as in
# the slice, though the top's trunks may climb to M7.
set clock_wire_layer   M5
set clock_max_skew     30
set clock_max_slew     60
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set hold_margin        10
set setup_margin       10

# Extracted routes gave slews up to 18% above the global route's estimate
# (377 against 320 ps on a register-file flop's fan-out), so repair on the
# routes keeps a fifth in hand.
set slew_margin        20
set cap_margin         20

# ============================================================================
# Routing and fill
# ============================================================================

set filler_masters {
    FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*
    DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*
}

# ============================================================================
# Bumps
# ============================================================================

# Supply bumps stand on a square grid over the die, VDD and VSS taking
# alternate sites along each row and column. Each bump is a pad over the M9
# straps, modelled as feed points on the straps that it covers.
set bump_pitch        40.0
set bump_origin       {12.0 15.5}   ;# first site, so that the sites centre on the die
set bump_pad          16.0
set bump_point_step   1.0           ;# feed points along a strap under a pad
