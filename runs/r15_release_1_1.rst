.. ============================================================================
.. r15_release_1_1.rst  Second-fault fix as an ECO, release 1.1
.. ============================================================================

=============================================
R25 to R28 Second-Fault ECO and Release 1.1
=============================================

Release 1.0 listed a known limit: a flip of a state, presence or
state-parity bit of a poisoned way was repaired as a state error, which
back-invalidated a line of tag 0 and left the way invalid (DR-16). Release
1.1 fixes it as a functional ECO on release 1.0's routed slice. The RTL and
testbench changes are the patches in ``eco/second_fault``, which make
applies to a copy of the sources, so that ``rtl/`` and the flow rebuild
release 1.0 exactly.

R25 The new test on release 1.0's RTL
=====================================

The bench run ``poison_second_fault`` (chained as
``parity,tracker_sets,poison_second_fault``) and the release 1.1 reference
model were first run on release 1.0's RTL, with ``signoff run
signoff/sf_slice.toml --only lock,design,bench`` on the testbench of
``eco/second_fault/bench.patch`` and ``rtl/`` as released. The run failed,
and only the new test failed in it. Each bit of the poisoned word is flipped
in its own set, slice ``b mod 8``, so every slice and every way position is
used.

===========================  ===========  ======================================
Flipped bit                  Result       Failed checks
===========================  ===========  ======================================
0 to 23 (tag)                pass
24, 25 (state)               FAIL         responses, ways, back-invalidation,
                                          reference model
26 to 29 (presence)          FAIL         the same
30 (tag parity)              pass
31 (state parity)            FAIL         the same
seven flips chained, 32      FAIL, 0 of   flips not taken, fully poisoned set
ways                         32           allocates
``ERR_COUNT``                FAIL         0x80 read, 0x140 expected
===========================  ===========  ======================================

Some of the bench's lines on release 1.0:

::

   ERROR 304 ...: second fault, bit 24 (slice 0 set 224 way 3): 31 of 31 responses without ERROR and SNOOP 1111, the first TXN 1436 SNOOP_SHARED LA 050181f07 answered 0000059c
   ERROR 305 ...: second fault, bit 24 (slice 0 set 224 way 3): 4 lines of the testbench hit after four allocations, expected 3
   ERROR 318 ...: second fault, bit 24 (slice 0 set 224 way 3): back-invalidation of LA 000000707 (tag 000000) to 1111, a line never placed in the set
   ERROR 324 ...: second fault, bit 31 (slice 7 set 231 way 2): back-invalidation of LA 00000073f (tag 000000) to 1111, a line never placed in the set
   ERROR 477 ...: repairs of the second-fault test: register 0014 reads 00000080, expected 00000140 (mask ffffffff)
   [23126] second fault bit 30 slice 6 set 230 way 1: passed
   [23126] second fault bit 31 slice 7 set 231 way 2: failed model, response, ways, binv

The back-invalidations carry tag 0: release 1.0 took its poisoned word,
``0x0300_0000``, for a valid line of tag 0. With ``rtl.patch`` applied every
run passed. Two deliberate breaks made the new test fail: a one-bit check
that ignores bit 31 (bit 31 and all chained ways failed, with a
back-invalidation of tag ``0xFF_FFFF``), and the reference model of release
1.0 (bits 24 to 29 and 31 failed).

The first mutant run of the slice with the patch left one survivor in the
new one-bit check (bit 5 of ``state_flips - 1`` stuck at 1), since the
slice's mutants sit in slice 0 and no bit-29 flip reached its way 0. The
chained phase, which flips all seven state-field bits in every way of
every slice, catches it. The twelve runs took 26.1 to 27.9 s of simulation
together, against 23.8 s before.

=================================  ===========  ===========  ============
Patched design, bench runs         Lines        Branches     Mutants
=================================  ===========  ===========  ============
``sf_slice``                       335 of 335   144 of 144   30 of 30, 20 of 20
``snoop_filter``                   715 of 715   303 of 303   29 of 30, 20 of 20
=================================  ===========  ===========  ============

The top's survivor is the one that R24 already lists, in
``sf_response_merge`` and outside the changed logic.

Not tested: a valid or invalid entry of tag ``0xFF_FFFF`` that one flip
brings to a word one bit from the poisoned word (DR-17). The upset hook of
the testbench flips only words with state 3.

R26 First patch of the routed slice
===================================

The patch stage took release 1.0's routed slice before fill (``10_eco``),
and the new synthesis of the patched RTL (16,950 cells against 16,838).
Simulation told 96 end points apart, the write data of the four tag macros,
and the proof found one more, the D input of
``u_way_compare.stage4_error_tag``, whose change random patterns never
reach. The patch copied 134 cells, swept 29 and proved all 4,699 end points
of the patched netlist against the new synthesis. No released cell moved,
and the incremental route ended with no marker. The repair stage mended 11
slew misses on the new cells that drive the four macros, by a faster
flavour of each, and touched no released cell.

Sign-off (``--only logic,timing,layout``) passed every check but
``frozen``, whose placement item listed the 29 swept cells. Setup was
+51.9 ps against R24's +54.7 ps, and the worst path now ended at
``stage4_error_tag`` through two patch cells:

::

   u_tag_ram.u_way_2/rd_out[4] ... _21002_/Y (INVx1_ASAP7_75t_R)
        0.0456    1.0214 ^ eco_cell_29/Y (AO221x1_ASAP7_75t_R)
        0.0311    1.0525 ^ eco_cell_28/Y (AO32x1_ASAP7_75t_L)
                  1.0526 ^ u_way_compare.stage4_error_tag$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        0.0519   slack (MET)

The swept cells went under ``except`` in ``signoff/sf_slice_eco.toml``. The
patch stage now keeps every path through the patch 15 ps above the
release's worst slack in the router's figures, by a faster flavour of each
patch cell on a slower path, which needs no new wire. The router's slack
had run 10.7 ps under sign-off's on release 1.0 (44.0 against 54.7 ps), so
the margin covers that gap. It made ``eco_cell_29`` LVT and ``eco_cell_28``
SLVT.

R27 Sign-off of the patched slice and the top on it
===================================================

With the faster patch cells, the swept cells under ``except`` and the
macro models of the patched copy, the patched slice's whole run gave
SIGNOFF PASS, and ``--record`` wrote its figures into ``runs/signoff.csv``.
The first attempt had named release 1.0's macro models, without the
testbench's upset hook, and ``coverage`` failed on the new test ("no
poisoned word was written to take the flip"). The patch stage made
``eco_cell_29`` LVT and ``eco_cell_28`` SLVT, the repair stage mended 9
slew misses by a faster flavour of 10 patch cells, and setup returned to
release 1.0's figure.

===============================  ====================  ====================
Figure                           R24, release 1.0      R27, patched slice
===============================  ====================  ====================
verdict                          PASS, 29 checks       PASS, 29 checks
setup, SS                        +54.7 ps              +54.7 ps
hold, FF                         +8.9 ps               +9.0 ps
IR drop, VDD and VSS             0.28%, 0.27%          0.28%, 0.27%
power, workload                  29.0 mW               29.0 mW
cells synthesized, placed        16,838, 18,730        16,950, 18,835
wire length                      116,293 um            118,248 um
mutants, all and control         30 of 30, 20 of 20    30 of 30, 20 of 20
coverage, lines and branches     100%, 100%            100%, 100%
frozen                           not set               7 of 7 items
cells added, removed, moved      n/a                   134, 29, 0
nets rerouted                    n/a                   384
===============================  ====================  ====================

The top's run on the patched slice (``--only function,logic,timing,layout,project``,
without the decks) passed all 28 checks it ran, ``levels`` reading the
patched slice's PASS, and ``--record`` wrote its figures. Its ``frozen``
check found no change in ports, netlist, clock tree, logic, placement, pins,
pin order or outline against release 1.0's routed top. Setup (+112.4 ps),
hold (+9.8 ps), IR drop (1.41% and 1.07%) and the mutant draw (29 of 30, 20
of 20) equal R24's, and power rose from 239.6 to 239.6 mW (239.57 to 239.61).

R28 Release run of version 1.1 at 8100e24
=========================================

Commit 8100e24 is release 1.1. ``make signoff`` ran in a fresh checkout with
an empty build folder from 20:16:48 UTC. A first start at 83e32e2 was stopped
after 26 minutes, when the flat-timing check, run on the development build,
crashed on the patch cells' unconnected outputs (the ``CON`` pin of a full
adder). Commit 8100e24 lets that check skip a driver pin with no net, and
the run was started afresh.

The run rebuilt release 1.0 (slice layout 2.3 minutes, top 9.6 minutes, of
which 7.2 in the top's detailed route), and ``check-eco-base`` found all 28
files equal to release 1.0's sums:

::

   build_sums: PASS, 28 files equal to eco/second_fault/release_1.0.sums

It then built the ECO (patch 108 s, repair 22 s, fill 11 s), gave SIGNOFF
PASS for the patched slice and then for the top on it, and ran the own
checks on release 1.1. The patch stage's own report:

::

   end points compared                4699
   end points told apart by simulation 96
   end points changed                 97
   cells copied                       134
   cells swept                        29
   end points proved after the patch  4699

   ECO on 10_base                             before        after
   func setup WNS, slow                         44.0         44.0 ps
   func hold WNS, fast                           9.2          9.2 ps
   shift setup WNS, slow                      3683.1       3685.9 ps
   shift hold WNS, fast                          9.2          9.2 ps
   slew violations                                 0            9
   cells added                                   134
   cells removed                                  29
   cells moved                                     0
   patch cells made faster                         2
   nets routed anew                              314

The repair stage then mended the 9 slew misses by a faster flavour of 10
patch cells. The release bars (``signoff run --release``) passed on the same
build, each level with its own output folder: the slice's
(``build/signoff/release_slice``, 20 minutes) started once the slice's plain
run had passed, and the top's (``build/signoff/release_top``) once the top's
had. ``make handoff`` then collected the views.

::

   SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` ended at 21:34:28 UTC (77.7 minutes) with every own check
passing on release 1.1. Flat timing of both levels read:

::

   func  SS  setup    54.7 TNS      0.0 boundary   212.0   hold    30.5 TNS      0.0 boundary    95.1   pass
   func  FF  setup   282.0 TNS      0.0 boundary   361.5   hold     9.0 TNS      0.0 boundary    41.8   pass
   shift SS  setup   764.2 TNS      0.0 boundary  5612.0   hold    30.5 TNS      0.0 boundary    95.1   pass
   shift FF  setup   891.2 TNS      0.0 boundary  5761.5   hold     9.0 TNS      0.0 boundary    41.8   pass

Across a slice edge, setup at SS rose from +203.7 ps (R24) to +212.0 ps, and
hold at FF stayed at +41.8 ps.

Sign-off's ``frozen`` figures (slice, against release 1.0's routed slice
before fill):

==============================  =========
Figure                          Slice
==============================  =========
``cells_added``                 134
``cells_removed``               29
``cells_resized``               0
``cells_moved``                 0
``nets_rerouted``               384
==============================  =========

The top's ``frozen`` check found 0 changes in ports, netlist, clock tree,
logic, placement, pins, pin order and outline, and its ``levels`` check read
the patched slice's PASS.

Release 1.1 against release 1.0, at sign-off:

===============================  ==============  ==============  ==============  ==============
Figure                           Slice, R24      Slice, R28      Top, R24        Top, R28
===============================  ==============  ==============  ==============  ==============
setup slack, SS                  +54.7 ps        +54.7 ps        +112.4 ps       +112.4 ps
hold slack, FF                   +8.9 ps         +9.0 ps         +9.8 ps         +9.8 ps
IR drop, VDD                     0.28%           0.28%           1.41%           1.41%
IR drop, VSS                     0.27%           0.27%           1.07%           1.07%
power, workload                  29.0 mW         29.0 mW         239.6 mW        239.6 mW
cells synthesized                16,838          16,950          11,853          11,853
cells placed and routed          18,730          18,835          16,077          16,077
clock latency, skew              169.3, 16.4 ps  169.6, 16.2 ps  318.2, 13.4 ps  318.2, 13.4 ps
mutants, all and control         30/30, 20/20    30/30, 20/20    29/30, 20/20    29/30, 20/20
coverage, lines and branches     100%, 100%      100%, 100%      100%, 100%      100%, 100%
DRC markers judged               0               0               0               0
===============================  ==============  ==============  ==============  ==============

Power rose by 6 uW in the slice (29.016 to 29.022 mW) and by 43 uW at the
top (239.568 to 239.611 mW). No margin moved by more than 0.1 ps, so no
repair of a taken margin was needed beyond the two faster patch cells of
R26.
