.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

==============================
Snoop Filter Integration Notes
==============================

The snoop filter (``snoop_filter``) is handed to chip integration as one hard
block, which the chip places four times on the mesh, once at each coherent
accelerator port. Each instance contains its eight ``sf_slice`` partitions
already placed and routed, so the chip places and connects the top level
alone. The block is built on ASAP7 and signed off at SS, 0.63 V, 100 C, with
hold also at FF. Its ports, messages and registers are given in the interface
datasheet, and its internal design in the specification.

Every measured figure names the run that gave it. Runs are kept in the run
table. Most figures come from R24, the release run of version 1.0: ``make
signoff`` from an empty build folder at commit 56c4de6, then the release
bars at both levels on the same build. Its timing, power and IR-drop figures
equal those of R14 to R16 and R19. Release 1.1 (R28) changed only the inside
of the slice by a functional ECO (section 1.2). The figures of this document
equal R28's to the digit given unless a row says otherwise, so the rows keep
the run that first gave them. The figures stand in tables, so that a later
release can replace them row by row.

Release 2.0 changed the sharing of link credits and laid both levels out
anew (section 1.2). Release 2.1 made the slice smaller at equal function
(section 1.3), and release 2.2 changed only the testbench. Release 2.3
mends parity injection and lays both levels out anew (section 1.4). Its
power, IR-drop, clock, timing and scan figures in sections 2.4, 3, 6 and 9
come from its release run R43, and its rate figures in sections 5 and 9
from R42. The outline, pins, routing layers, bumps, port budgets and resets
are release 1.1's, and their rows keep the run that first gave them.

1. Hand-off views
=================

1.1 Views and targets
---------------------

``make handoff`` builds both levels through ``make slice-handoff`` and
``make top-handoff`` and gathers the views into ``build/handoff/LEVEL/VIEW/``.
It also writes ``build/handoff/manifest.csv``, which gives each file's
level, view, corner or mode, size and SHA-256
checksum. The views of each level and
the targets that build them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - View
     - File below ``build/handoff/LEVEL/``
     - Slice target
     - Top target
     - Content
   * - GDS
     - ``gds/LEVEL.gds``
     - ``slice-gds``
     - ``top-gds``
     - Full layout. The top's GDS contains the slice's. The SRAM macros are
       empty cells named ``fakeram7_256x32`` and ``fakeregfile_64x64``,
       because the kit has no layout for them.
   * - LEF
     - ``lef/LEVEL.lef``
     - ``slice-views``
     - ``top-views``
     - Abstract with pins and obstructions (section 2.3)
   * - Liberty
     - ``liberty/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``slice-views``
     - ``top-views``
     - Timing model of the functional mode at each corner, on extracted
       parasitics and the built clock trees
   * - Netlist
     - ``netlist/LEVEL.v``
     - ``slice-views``
     - ``top-views``
     - Routed netlist without fillers and taps. The top instantiates
       ``sf_slice`` eight times.
   * - SPEF
     - ``spef/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``slice-views``
     - ``top-views``
     - Parasitics of the routed level, extracted in each corner's session
       from ASAP7's one set of rules, so the three are nearly equal
   * - SDC
     - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - ``slice-views``
     - ``top-views``
     - Constraints of each mode as resolved on the routed clock trees. Each
       port delay is referred to a register clock pin at the mean clock
       arrival.
   * - Bump table
     - ``bumps/snoop_filter_bumps.toml``
     - none
     - ``top-bumps``
     - Supply feed points on the M9 straps (section 2.4)
   * - Spare cells
     - ``spares/LEVEL_spares.csv``
     - ``slice-views``
     - ``top-views``
     - Every spare cell with its type and place, for a metal-only ECO
       (section 1.2)

The Liberty views model the functional mode only. Shift mode is timed from
the netlist, the SPEF and the shift SDC. The project's sources for both
modes are ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``.

1.2 Changes in release 2.0
--------------------------

Release 2.0 lets each slice hold up to two of the link's back-invalidation
credits, so that the block sends back-invalidations up to the bound that
its tracker entries set (datasheet, sections 5 and 6.2). Both levels are
laid out anew, so every hand-off file is re-issued. What changes for the
chip is listed below.

==========================================  ===================================================
Item                                        Release 2.0 against release 1.1
==========================================  ===================================================
Top ports, pins, pin order, outline         unchanged; ``make check-pins`` holds the new
                                            abstract against release 1.1's pin table
                                            (``signoff/snoop_filter.pins.csv``)
Register ``CREDITS`` (0x24)                 [23:8] added: each slice's held count, two bits
                                            a slice (datasheet, section 7)
Register ``STATUS`` (0x08)                  [15:8] now means that the slice holds at least
                                            one credit
Link depth for a rate R                     at least R x (t + 13.4) credits, where it
                                            was R x (t + 13.5); the depths measured to
                                            sustain each share are in the datasheet,
                                            section 6.3
GDS, netlist, Liberty, SPEF, SDC, LEF       re-issued from the new layout of both levels
Spare cells                                 new view: the list of spare cells of each level
==========================================  ===================================================

Each level carries spare cells for later metal-only changes: groups of a
NAND2, a NOR2, an inverter, a buffer, an AO22 as a 2:1 multiplexer and a
flip-flop without scan, with their inputs tied low and their outputs open,
placed on a regular grid before the logic and locked. They are named
``spare_*``, are not in any scan chain, and are listed in
``spares/LEVEL_spares.csv``. No port of either level changed, and the
slice's pins are also release 1.1's, so a chip that holds
release 1.1 takes the new views of the top and keeps its placement, pins,
routing over the block and supply connections. Release 1.1's changes to
release 1.0 are described in the integration notes at commit 8100e24.

1.3 Changes in release 2.1
--------------------------

Release 2.1 makes the slice smaller at equal function, so that it starts
at 54.2% of its locked outline (specification, section 5). The slice's
ports, register map, latency and credit rule are those of release 2.0, and
every bench run prints release 2.0's figures. Both levels are laid out
anew, so every hand-off file is re-issued. What changes for the chip is
listed below.

==========================================  ===================================================
Item                                        Release 2.1 against release 2.0
==========================================  ===================================================
Top ports, pins, pin order, outline         unchanged; ``make check-pins`` holds the new
                                            abstract against release 1.1's pin table
Registers, latency, credit rule             unchanged
Scan chains                                 stitched anew: same lengths and output polarity,
                                            new order inside each chain (section 6)
Clock arrival, power, IR drop               new figures (sections 2.4 and 3.2)
GDS, netlist, Liberty, SPEF, SDC, LEF       re-issued from the new layout of both levels
Spare cells                                 same groups and number, placed anew; the lists
                                            are re-issued
==========================================  ===================================================

The slice's own pins are also release 2.0's, held by ``make check-pins``
against a table written from release 2.0's slice abstract. A chip that
holds release 2.0 takes the new views of the top, keeps its placement,
pins, routing over the block and supply connections, and takes the new
clock arrivals of section 3.2 and the new scan order.

1.4 Changes in release 2.3
--------------------------

Release 2.3 mends parity injection. Every ``INJECT`` write now takes effect
as the interface datasheet, section 7, gives it, also when it disarms,
names another slice or changes the kind, and one arm corrupts exactly one
tag write. In earlier releases a slice could keep an injection that
``INJECT`` had disarmed or changed. Both levels are laid out anew, so every
hand-off file is re-issued. What changes for the chip is listed below.

==========================================  ===================================================
Item                                        Release 2.3 against release 2.1 and 2.2
==========================================  ===================================================
Top ports, pins, pin order, outline         unchanged; ``make check-pins`` holds the new
                                            abstracts against the pin tables
Register ``INJECT`` (0x0C)                  a disarm, a new slice or a new kind takes effect
                                            for every write; no other register changes
Latency, credit rule, rates                 unchanged
Clock arrival, power, IR drop, scan order   new figures (sections 2.4, 3.2 and 6)
GDS, netlist, Liberty, SPEF, SDC, LEF       re-issued from the new layout of both levels
Spare cells                                 same groups and number, placed anew; the lists
                                            are re-issued
==========================================  ===================================================

1.5 Estimates
-------------

Both SRAM macros have a typical Liberty view only. Every corner reads that
view, with a derate of 10% instead of the 5% of the cells. The figures that
rest on it are estimates. They are listed below.

* The arcs of both levels' Liberty views at SS and FF wherever a path starts
  or ends at a macro, and every slack figure of sections 3, 6 and 9.
* The power of both levels (section 2.4). It adds the specified 1.5 mW for
  each ``fakeram7_256x32`` and 1.2 mW for each ``fakeregfile_64x64`` to the
  macros' own Liberty figures, because sign-off cannot replace them, so it is
  pessimistic.
* The static IR drop of both levels, which follows from that power.

2. Floorplan and power
======================

2.1 Outline
-----------

The outlines of both levels are given below. Edges are named for the block
in its own orientation (R0).

================  ========================  ============  ======
Level             Die, um                   Area, um2     Run
================  ========================  ============  ======
``sf_slice``      61.992 x 124.200          7,699.4       R24
``snoop_filter``  263.088 x 271.080         71,317.9      R24
================  ========================  ============  ======

The slices stand in two rows of four about an east-west spine, which holds
the top's own logic. The north row is mirrored top to bottom, so that every
slice's pin edge faces the spine. The slices are not placed by the chip.

2.2 Pins
--------

The top has 844 signal pins and its supply straps. Each group is placed
inside a window about the middle of its edge, as listed below, with the
windows taken from the pin stage of R24.

================================  =====  ======  =====  ========================
Group                             Pins   Edge    Layer  Window, um along the edge
================================  =====  ======  =====  ========================
``clk_mesh``, ``clk_reg``,        4      north   M7     127.544 to 135.544
``rst_mesh_n``, ``rst_reg_n``
``scan_en``                       1      north   M7     123.544 to 139.544
``scan_in``, ``scan_out`` [9:8]   4      north   M7     119.544 to 143.544
``mesh_*``                        100    north   M7     91.544 to 171.544
``reg_*``                         83     north   M7     91.544 to 171.544
``scan_in``, ``scan_out`` [7:0]   16     north   M7     11.544 to 251.544
``bi_*``                          92     south   M7     91.544 to 171.544
``pt_in_data``                    272    west    M6     95.540 to 175.540
``pt_out_data``                   272    east    M6     95.540 to 175.540
================================  =====  ======  =====  ========================

The west and east windows centre on the spine, the others on the die. The
supply pins are M9 straps over the whole die (section 2.4).

The slice's 193 signal pins lie on M5 along its north edge, from 9.984 to
48.576 um, with ``clk_mesh`` at 31.0 um (R24). Its supply pins are
M5 straps over its whole height at a 2.7 um pitch. The top connects them
itself, so the chip sees only the top's pins.

2.3 Routing layers
------------------

The block uses the layers below. The abstract LEF of each level blocks every
layer that the level uses over its whole area, so the chip routes nothing
over the block and reaches its pins from outside its edges.

=======  =================================  ====================================  ==================
Layer    Slice                              Top                                   Chip over the block
=======  =================================  ====================================  ==================
M1       cell pins, rails                   cell pins, rails of the spine         no
M2, M3   signals                            signals                               no
M4       signals, supply ring               signals                               no
M5       signals, pins, supply straps       signals, supply straps                no
M6       not used                           signals, west and east pins, supply   no
M7       not used                           signals, north and south pins,        no
                                            supply
M8       not used                           supply straps only                    no
M9       not used                           supply straps only, supply pins       no, bumps only
=======  =================================  ====================================  ==================

2.4 Power
---------

The supply pins are the top's M9 straps, 50 for each net, 1.6 um wide and
running north to south over the whole die at a pitch of 5.2 um, with each
VSS strap 2.6 um west of a VDD strap (R24). Supplies enter from
bumps on M9. The sign-off IR analysis models them as a 40 um grid of 16 um
pads, with the first site at (12.0, 15.5) um and VDD and VSS on alternate
sites along each row and column. That gives 25 VDD and 24 VSS bumps, with
1,248 and 1,200 feed points on the straps that they cover (R24,
equal to the committed table). The table is ``signoff/snoop_filter.bumps.toml``,
written from the routed top by ``make top-bumps-file``, and
``make top-bumps`` writes the same table into the build. The chip's bump
plan must put a bump of the right net on each of these sites, or the drop
figures below no longer hold.

The static IR-drop limit of 2% per rail is shared out between the levels,
because their drops add. Each level was closed to its own share. The chip's
package, bumps and own grid are outside these 2%.

======================  ======  =============  =============  ======
Level                   Share   Drop, VDD      Drop, VSS      Run
======================  ======  =============  =============  ======
``sf_slice``            0.5%    0.28%          0.27%          R43
``snoop_filter`` own    1.5%    1.14%          0.93%          R43
both, added             2.0%    1.42%          1.20%          R43
======================  ======  =============  =============  ======

The margin at the top is 0.36 points on VDD (R43), as in release 2.1 (R39),
against 0.31 in release 2.0 (R36) and 0.09 in release 1.1 (R24). Since release 2.0 an M7
strap stands over every VDD pin of the slices, in a band of 8 um either
side of each slice's middle row. The worst nodes lie at the slices of the
north row. The power behind these figures is given below, at the activity
of the testbench's sustained workload. Both are estimates (section 1.5).

======================  ===========================  ======
Level                   Power                        Run
======================  ===========================  ======
``sf_slice``            27.9 mW                      R43
``snoop_filter``        231.7 mW, slices included    R43
======================  ===========================  ======

Release 2.2 gave 27.9 and 232.0 mW (R41) and release 2.0 gave 29.0 and
240.6 mW (R36).

3. Clocks and port budgets
==========================

3.1 Clocks
----------

The block has two clocks, listed below for both modes.

=============  ============  =====================  ==================================
Clock          ``func``      ``shift``              Relation
=============  ============  =====================  ==================================
``clk_mesh``   1.0 ns        10 ns                  every data port, the directory,
                                                    the pass-through bus
``clk_reg``    10 ns         10 ns                  asynchronous to ``clk_mesh`` in
                                                    ``func``, in phase with it in
                                                    ``shift``
=============  ============  =====================  ==================================

In shift mode both clock pins must be driven from one tester clock, in phase.
Scan chain 8 passes from ``clk_reg`` registers to ``clk_mesh`` registers, and
the shift constraints time the two clocks as one synchronous pair. Clock
uncertainty is 30 ps for setup and 10 ps for hold on both clocks in both
modes.

3.2 Insertion delay and skew
----------------------------

The port budgets of section 3.3 count from the mean clock arrival at the
top's port registers, so the chip must balance its clock tree against the
insertion delays below. They run from each clock pin, driven by
``BUFx2_ASAP7_75t_R`` as the constraints assume, to the register clock pins,
on the routed trees of R43, and are the arrivals from which the top's
sign-off counts the port budgets. The port register farthest from the mean
is given with each mean.

=============  ==========================  ======  ==========  ============  ======
Clock          Port registers              Corner  Mean, ps    Farthest, ps  Run
=============  ==========================  ======  ==========  ============  ======
``clk_mesh``   693 of the top's            SS      353.1       366.1         R43
``clk_mesh``   693 of the top's            FF      195.5       206.3         R43
``clk_reg``    81 of the top's             SS      156.6       158.1         R43
``clk_reg``    81 of the top's             FF      82.2        80.9          R43
=============  ==========================  ======  ==========  ============  ======

The ``clk_mesh`` arrival at SS is 3.2 ps earlier than release 2.1's and
2.2's 356.3 ps (R39), and ``clk_reg``'s 41.4 ps earlier than their 198.0
ps, so a chip tree balanced for those releases must be balanced again. At
sign-off the top's port registers lie within 13.0 ps of the mean arrival
(50 ps allowed), and the skew over all of the top's registers is 27.8 ps
at SS. The clock-pin slew at TT is at most 44.4 ps at the top and 41.1 ps
in the slice (both levels' sign-off of R43).

The slice alone, from its own ``clk_mesh`` pin, clocks its 1,160 port
registers at a mean of 175.3 ps at SS and 106.0 ps at FF, all within 13.9
ps of the mean, with a skew of 26.0 ps over its 4,228 registers (slice
sign-off of R43).

3.3 Port budgets
----------------

Every port is registered inside the block. The chip's paths outside it must
fit the budgets below, which count from the mean clock arrival at the
block's registers. An input must arrive at its pin within the input budget
after that arrival, and must not change before it. An output changes no
earlier than that arrival and is stable by the output budget before the next
edge, which leaves the chip that budget for its wires and the setup of its
capturing register. Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and
outputs as loaded with 4 fF.

=========================  ===========  ========================  ========================
Ports                      Clock        Input, min / max          Output, min / max
=========================  ===========  ========================  ========================
``mesh_*``                 clk_mesh     0 / 400 ps                0 / 400 ps
``bi_*``                   clk_mesh     0 / 550 ps                0 / 550 ps
``pt_in_data``,            clk_mesh     0 / 500 ps                0 / 500 ps
``pt_out_data``
``reg_*``                  clk_reg      0 / 4.0 ns                0 / 4.0 ns
``scan_in``, ``scan_out``  clk_mesh     0 / 400 ps in ``func``,   0 / 400 ps in ``func``,
                                        0 / 4.0 ns in ``shift``   0 / 4.0 ns in ``shift``
``rst_mesh_n``,            none         asynchronous, any time
``rst_reg_n``
``scan_en``                none         static in each mode
=========================  ===========  ========================  ========================

In shift mode the other ports keep their functional budgets. The block met
every budget with the margins below at sign-off, in the functional mode
(``make check-flat-timing`` gives the same figures flat).

=======================  ===========  ==========  ======
Figure                   SS setup     FF hold     Run
=======================  ===========  ==========  ======
top level, worst path    +105.0 ps    +10.7 ps    R43
=======================  ===========  ==========  ======

4. Resets
=========

Each clock has its own reset, asynchronous and active low, which reaches
only a two-register synchronizer in its own domain. A reset must be held for
at least 8 cycles of its own clock, and that clock must run throughout. The
logic enters and leaves reset on the fourth edge of its clock after the pin
changes, and samples its inputs from that edge on. What each reset does alone
is given below.

================  ==========================================  ==========================================
Reset             Resets                                      Leaves running
================  ==========================================  ==========================================
``rst_mesh_n``    every ``clk_mesh`` register: input          the register port handshake on
                  buffer, credit counters, the eight          ``clk_reg``. An access in flight completes
                  slices, counters and control registers.     after the reset, and a read then returns
                  The slices then invalidate every set in     an undefined value.
                  256 cycles before lookups are served.
``rst_reg_n``     the register port handshake only. An        every ``clk_mesh`` register and every
                  access in flight is abandoned.              register value
================  ==========================================  ==========================================

The mesh stop and the accelerator link layer share ``rst_mesh_n`` with the
block, so their credit counters restart with it and no back-invalidation is
outstanding afterwards. Two rules bind the chip.

Release skew (review finding DR-10)
   The block sends its first credit pulses 16 cycles after it leaves reset,
   launched by the 20th ``clk_mesh`` edge after ``rst_mesh_n`` rises. A
   partner's reset may therefore end up to 12 cycles after the block's, or
   at any time before it. Each partner must still wait for the block's first
   credit pulse on its own interface before it sends one of its own: the
   mesh stop for ``mesh_req_credit`` and the link for ``bi_rsp_credit``. The
   bench run ``reset_skew`` covers partners 40 cycles early and 12 late
   (R24).

Cache flush on every mesh reset (review finding DR-13)
   A mesh reset empties the directory. On each mesh reset of a block, the
   system must invalidate every line in the caches of all four agents behind
   that block's port, before the first request after the reset reaches the
   block. Otherwise an agent keeps a copy that no entry covers. The bench run ``coherence``
   covers a mesh reset in mid-traffic with the agents flushed (R24).

5. Credits
==========

Every data interface is credit based (interface datasheet, section 2). The
depths that each side returns after reset are listed below. The block counts
the credits it receives in 8-bit counters, so a partner must return at most
255.

.. list-table::
   :header-rows: 1
   :widths: 20 18 16 46

   * - Credit signal
     - Returned by
     - Depth
     - Note
   * - ``mesh_req_credit``
     - block
     - 8
     - one per request that leaves the input buffer
   * - ``bi_rsp_credit``
     - block
     - 4
     - one per response forwarded to a slice, a cycle later
   * - ``mesh_rsp_credit``
     - mesh stop
     - its response buffer, at most 255
     - The bench returns 16 and measured 1.000 lookups accepted and 0.997
       answered per ns on the sustained workload (R24).
   * - ``bi_req_credit``
     - accelerator link
     - its back-invalidation buffer, at most 255
     - The bench returns 8, and 12 in its register runs and in ``binv_rate``.
   * - ``bi_req_credit``, depth for the back-invalidation rate
     - accelerator link
     - at least R x (t + 13.4)
     - For R back-invalidations per cycle from a link that launches each
       credit pulse t cycles after it samples a back-invalidation. This is
       the least depth, not a sufficient one. At t = 4, 12 credits sustain
       the 0.64 per cycle of the requirements, and the depths measured for
       higher shares are in the interface datasheet, section 6.3. The bench
       runs ``binv_rate`` with 12 and ``binv_peak`` with 16.

The tracker entries bound the back-invalidation rate at
8 x 24 / 217 = 0.885 per cycle for a 200-cycle link round trip, where 24 is
the entries of each slice and 217 the cycles that an entry is held under
load. A slice holds up to two link credits, so its own credit loop no longer
limits the block below that bound. Held over four windows and several
stimulus seeds, the bench sustains 0.64 per cycle on 12 link credits, and
higher shares fall short at some seeds on any depth measured (interface
datasheet, sections 6.2 and 6.3). A link with fewer credits than the rule
above, or slower returns, lowers the rate.

6. Scan
=======

The block has ten scan chains, all stitched by location in layout. The
chains are listed below, with the lengths, ends and polarities of the
release build R43. Release 2.3 stitched every chain anew on the new
placement of both levels and added a register to each slice and five to
the top's register file, so the lengths, the order inside every chain and
the polarity of chains 0 to 8 changed, and the chip's scan patterns must
be generated again. The scan flops have only an inverted output, so every
hop inverts, and a chain of odd length gives the inverse of its input.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 12 46

   * - Chain
     - Ports
     - Registers
     - Output
     - Clock, content and ends
   * - 0 to 7
     - ``scan_in[k]``, ``scan_out[k]``
     - 4,228 each
     - not inverted
     - ``clk_mesh``, every register of ``u_slice_k``, from
       ``lookup_in[7]`` at the slice's pin edge
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 1,936
     - not inverted
     - the ``clk_reg`` registers from the register reset synchronizer's
       first stage, the lockup latch ``scan_lockup_8``, then ``clk_mesh``
       registers of the spine's west part, to the register file's
       ``error_way[11]``
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 1,935
     - inverted
     - ``clk_mesh``, registers of the spine's east part, from the
       register file's ``error_set[10]``

The full order of each chain is written by the layout into
``build/LEVEL/layout/reports/6_stitch_chain*.txt``.

``scan_en`` is 1 in shift mode and 0 in functional mode, and must be settled
before the first shift edge. It enters at the middle of the north edge and
is buffered at the top by a tree of 219 buffers and inverters in 8 levels
to 3,879 pins, and inside each slice by a tree of 214 in 9 levels to its
4,394 scan and clock-gate enable pins (R43). Every clock gate takes
``scan_en`` as its test enable, so all gated registers shift. The lockup
latch is transparent while ``clk_reg`` is low. No chain ends on the first
stage of a synchronizer.

Shift mode runs both clocks at 10 ns. Its timing from flat analysis of both
levels is given below, inside a slice and across a slice edge.

=====  ======  ==========  ===================  =========  ===================  ======
Mode   Corner  Setup, ps   Setup across edge    Hold, ps   Hold across edge     Run
=====  ======  ==========  ===================  =========  ===================  ======
shift  SS      +683.8      +5,578.3             +29.3      +68.4                R43
shift  FF      +852.2      +5,759.7             +8.1       +25.7                R43
=====  ======  ==========  ===================  =========  ===================  ======

Every chain was shifted through the routed netlists in simulation without a
wrong bit (``make check-scan-slice check-scan-top`` on R43).

7. Pass-through bus
===================

The accelerator link's 272-bit read-data bus enters on ``pt_in_data`` at the
west edge and leaves on ``pt_out_data`` at the east edge, both on M6 and
centred on the spine. It passes two register stages on ``clk_mesh``. Stage 1
stands in a 12.96 um region at the west end of the spine, and stage 2 in a
region of the same width at the east end. The registers have no reset, no
enable and no valid signal, and they take part in scan chains 8 and 9.

The bus's owner sees a latency of two ``clk_mesh`` cycles. A word launched
on ``pt_in_data`` by edge N is sampled at edge N+1 and launched on
``pt_out_data`` by edge N+2. Its
budgets are 500 ps in and 500 ps out (section 3.3). The number of stages is
fixed by the bus's owner, and the block neither adds nor removes one.

8. Kit script and the withdrawn macro
=====================================

The SRAM release withdraws the 256x128 single-port macro. ``scripts/kit.tcl``
(``make kit``) reads the installed ASAP7 platform and writes the macro, cell
and technology lists into ``build/kit``, with ``fakeram_256x128`` left out and
named in ``build/kit/removed.txt``. Synthesis and layout link only against
these lists, so any instance of the withdrawn shape fails to link. In R24 the
kit held 17 macros besides it.

``make check-withdrawn`` reads the kit lists and every netlist, DEF, LEF and
GDS of both levels, and fails on any cell or instance named
``fakeram_256x128`` or ``fakeram7_256x128``. It passed on R24, and
again on that build's hand-off folder.

Integration checks its own netlists and layout with the same script, in a
built checkout of this repository, by giving it the folder that holds them::

   python3 scripts/check_no_withdrawn.py --also CHIP_FOLDER sf_slice snoop_filter

It reads every ``.v``, ``.def``, ``.lef`` and ``.gds`` below ``CHIP_FOLDER``
and exits 1 on a use of the withdrawn macro. GDS is read through KLayout's
Python module, so the script must run with a Python that has it
(``$PYTHON_EXE``).

9. Known limits
===============

The limits below are known and are not closed in this release.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Limit
     - Figure
     - Source
   * - The agents' discard rule (interface datasheet, section 3.3) bounds no
       number of discards.
     - With every way usable the message model saw at most two discards in a
       run. With three ways of a set poisoned, two agents can evict each
       other's line for as long as their grants are slow.
     - message model (``make model``)
   * - Credit age order has short windows (interface datasheet, section 5).
     - A slice's ask is seen 3 cycles late and is ignored for 4 cycles after
       each grant to it, so a credit that arrives then can go to a younger
       request in another slice. Age is exact only for waits under 2,048
       cycles (11-bit stamp).
     - interface datasheet, section 5
   * - A flip of an entry of tag ``0xFF_FFFF`` can poison its way.
     - A valid entry of that tag held by one agent, or an invalid one that
       kept it, reaches a word one bit from the poisoned word by one flip of
       a state or presence bit. The way is then poisoned and its set answers
       with ERROR until the next reset, where release 1.0 back-invalidated
       the line. No line is lost. The bench run ``poison_neighbours``
       makes both cases (DR-17).
     - specification, section 3.6
   * - A stuck bit in a poisoned way repairs forever.
     - A tag macro bit stuck against the poisoned word makes every lookup to
       the set repair the way again and never complete, as in release 1.0
       (DR-19).
     - specification, section 3.6
   * - Hold margins are thin.
     - +6.6 ps inside the slice at FF, +8.1 ps inside a slice in flat
       timing and +10.7 ps at the top (R43), over the 10 ps hold
       uncertainty. Release 2.1 had +7.2 ps and +11.0 ps (R39).
     - R43
   * - The back-invalidation rate near the tracker bound.
     - Above 0.80 of the lookups replacing a way, the rate stays under the
       bound of 0.885 and requests are refused. At 0.80 the figures depend
       on the stimulus, and at 0.64 two seeds of forty refuse more request
       cycles in one window than the bar allows. The figures are in the
       interface datasheet, section 6.2.
     - interface datasheet, sections 6.2 and 6.3
