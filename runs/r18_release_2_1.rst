.. ============================================================================
.. r18_release_2_1.rst  Slice area recovery, release 2.1
.. ============================================================================

======================================
R38 and R39 Release 2.1 Slice Area
======================================

Release 2.0 started the slice at 57.2% of its locked outline (R36), where
the requirements ask for 54%. Release 2.1 brings it back with the function
and the bench unchanged, as the Snoop Filter Architecture Plan, section 14,
lays out. The bench is that of 77ad618 (R37) and is not changed in this
release.

R38 Area by module, trials and the equivalence proof
====================================================

Where release 2.0's cells went
------------------------------

``make area-by-module`` takes the slice RTL of each named commit from git
and synthesizes it with the one synthesis script, at medium effort, with
the modules kept apart so that each cell belongs to one module. The table
below gives release 1.1 (8e06ccd, the folded RTL), release 2.0 (c1cf1be)
and release 2.1 (the RTL of f0de130, run at cacdfd9). Areas are in um2 and
include the macros (1,606.7 um2 in the two RAM wrappers).

==================  ===========================  ===========================  ===========================
Module              Release 1.1                  Release 2.0                  Release 2.1
                    cells / um2 / flops          cells / um2 / flops          cells / um2 / flops
==================  ===========================  ===========================  ===========================
``sf_retry_queue``  7,165 / 1,098.0 / 2,084      9,750 / 1,378.3 / 2,222      8,152 / 1,229.4 / 2,222
``sf_plru``         4,036 / 514.3 / 771          3,522 / 489.9 / 771          3,559 / 490.5 / 771
``sf_oldest_pick``  1,758 / 160.1 / 0            1,067 / 100.4 / 0            708 / 62.9 / 0
``sf_way_compare``  1,129 / 151.1 / 215          1,132 / 152.4 / 216          915 / 127.6 / 216
``sf_input_queue``  1,001 / 203.6 / 526          994 / 206.9 / 526            992 / 206.6 / 526
``sf_tracker``      676 / 117.1 / 216            708 / 118.9 / 216            714 / 119.0 / 216
``sf_slice`` own    544 / 78.6 / 180             546 / 78.6 / 180             457 / 68.5 / 180
``sf_issue``        369 / 51.4 / 84              361 / 51.2 / 84              282 / 42.2 / 84
``sf_update``       264 / 30.8 / 3               265 / 30.7 / 3               253 / 30.0 / 3
``sf_clock_gate``   96 / 25.2 / 0                96 / 25.2 / 0                166 / 43.6 / 0
``sf_init_walk``    40 / 5.0 / 9                 41 / 5.0 / 9                 41 / 5.0 / 9
RAM wrappers        19 / 1,606.7 / 0             19 / 1,606.7 / 0             19 / 1,606.7 / 0
total               17,097 / 4,042.0 / 4,088     18,501 / 4,244.2 / 4,227     16,258 / 4,031.9 / 4,227
==================  ===========================  ===========================  ===========================

Release 2.0 added 1,404 cells and 202.2 um2 in this synthesis (1,740 cells
and 264 um2 in the flat synthesis of R36 against R28). The retry queue
holds all of it and more: 2,585 cells, 280.3 um2 and 138 flops, which are
each slot's head flag and second-waiter flag (64 each) and 10 control
flops of the two held credits. The age picks gave back 691 cells and 59.7
um2, because release 2.0 dropped one of the three picks. Inside the retry
queue, the largest new item is the scan for the two oldest credit waiters
over 128 positions, about 203 um2 when synthesized alone. The banks that
``sf_issue``, ``sf_way_compare``, the retry slots and the slice's output
words load through a multiplexer on each bit are not new in release 2.0,
but they are the plan's next lever.

Release 2.0's placed slice is given below by kind of cell, with release
2.1's beside it, from ``scripts/placed_area.py`` on the placed (stage 5) and
routed DEF of R36 and of this run. Counts are cells, areas um2.

===========================  ===================  ===================  ===================  ===================
Kind                         R36 placed           R38 placed           R36 routed           R38 routed
===========================  ===================  ===================  ===================  ===================
placement repair buffers     1,025 / 80.0         938 / 74.7           1,053                920 / 81.0
hold buffers                 none                 none                 809 / 64.7           669 / 53.4
clock tree buffers           none                 none                 155 / 29.0           123 / 29.4
remapped cells               none                 none                 205                  180 / 22.4
clock gates                  96                   166 / 43.6           96 / 44.5            166 / 57.7
other logic                  1,393.2              1,153.7              1,360.8              1,135.2
flops                        4,227                4,227 / 1,544.9      4,227                4,227 / 1,547.3
===========================  ===================  ===================  ===================  ===================

Where a single figure stands for R36, only that one was kept from its
build. Release 2.0's repair added 1,025 buffers at placement for 18,695
synthesized cells, and release 2.1's 938 for 16,042 (5.5% and 5.8%), so
the placed area follows the synthesized area and no area moved into
placement. The flops are the same 4,227 in both, module by module.

The floorplan check (``make check-floorplan``) measured release 2.0's
utilization on R36's slice layout and release 2.1's on this run's, with
and without the spare cells, as the table below gives. Utilization is of
the core, with the macros and taps.

==========================  ================  ================  ==========
Slice utilization           Release 2.0, R36  Release 2.1, R38  Fall
==========================  ================  ================  ==========
start (synthesized cells)   57.2%             54.2%             3.0 points
placed, with spares         63.4%             60.4%             3.0 points
placed, without spares      62.9%             59.9%             3.0 points
routed, with spares         65.0%             62.0%             3.0 points
routed, without spares      64.5%             61.5%             3.0 points
==========================  ================  ================  ==========

In area, the start falls by 222.9 um2, and the placed and routed cells
without spares by 225.2 and 225.3 um2, so placement and routing fall by
as much as synthesis does (AR-3).

Trials
------

The levers of the plan's section 14.1 were worked in order, each trial
judged on ``make slice-layout`` (placement with scan flops, clock gates,
OCV derates, uncertainty and repair) by its area and its slow-corner setup
after placement. Every trial was limited by the same path, from the
tracker's ``entry_busy`` flags to the stage-3 credit check
(``older_waiter_seen`` and ``write_intent``).

===============================  ======  ========  =====  =================  ========  ========
Trial                            Cells   Area um2  Start  Placed, no spares  Placed    Setup
                                                          in brackets        cell um2  placed
===============================  ======  ========  =====  =================  ========  ========
release 2.0 (R36)                18,695  4,255.4   57.2%  63.4% (62.9%)      3,042.0   +55.7 ps
T1 grouped age searches          17,425  4,131.5   55.5%  61.7% (61.2%)      2,915.3   +30.7 ps
T2 T1 and gated word registers   16,501  4,053.9   54.5%  60.6% (60.1%)      2,832.0   +57.8 ps
T3 T2 at high synthesis effort   16,042  4,032.6   54.2%  60.4% (59.9%)      2,816.9   +94.2 ps
T3 with an area goal (not kept)  16,049  4,037.4   n/a    n/a                2,821.2   +93.1 ps
===============================  ======  ========  =====  =================  ========  ========

* T1 (d26cb24) searches the retry slots' age picks in groups of four.
  The ready pick, the successor pick and the scan for the two oldest
  credit waiters each run a prefix over 32 group flags and a short one
  inside each group, in place of a prefix over all 128 positions, with the
  same grants (specification, section 3.4). Measured alone, each pick fell
  from about 59 to 35 um2 and the waiter scan from about 203 to 114 um2.
* T2 (f0de130) loads the word registers that share one load enable
  through the clock-gate wrapper in place of a multiplexer on each bit:
  the stage-3 bank (enable: issue), the stage-4 bank (a stage-3 lookup),
  the replay register (read done), each retry slot's tracker entry (slot
  written, 64 gates) and the response, back-invalidation and error-event
  output words. None of these registers has a reset, so no bank needs the
  gate's enable to cover the mesh reset. Every gate's test enable is the
  slice's ``scan_en``, so shift reaches the gated flops.
* T3 (1064d20) synthesizes the slice at high effort. An area goal at high
  effort gave 4.8 um2 more and 1.1 ps less, and is not used.
* The placement log of T3 shows where its repair buffers come from. The
  timing-driven passes of global placement added 82.2 um2 (3.0%) of
  buffers and sizing, the final design repair 5 buffers, and 63 buffers
  stand behind the spare cells' tie cells. The placed area is thus
  mostly the synthesized area, and no placement setting was changed in
  this release.

No register is removed or re-encoded. The 4,227 flops are those of
release 2.0 under the same names, and the 70 new clock gates (166, against
96) load banks that were loaded through multiplexers before.

Equivalence with release 2.0
----------------------------

``make eq-release-slice`` proves the synthesized slice of release 2.1
equal to the RTL of release 2.0 (c1cf1be, taken from git with its own file
list) at its ports, from the mesh reset. The proof relies on these
options, which the job file's first line names:

* mode reset: both designs start from 3 ticks of ``clk_mesh`` with
  ``rst_mesh`` at 1
* registers free: every register may take any state that the reset leaves
  open, and the ports must agree for every input sequence after it
* clock gates as enables: a library clock gate stands for the enable of
  its flops
* ``scan_en`` held at 0, and ``scan_out`` taken off both designs
* an x in release 2.0's RTL may be any value (golden_x dont_care), and
  the RTL's word cells are read without regard to their form (coarse_cells)
* search all, over every register

The verdict on this run's netlist (the release commit's, built at
cacdfd9):

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 3 ticks of clk_mesh: rst_mesh=1; golden_x: dont_care (an x in the golden may be any value); coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 5

The plan asks for the kept registers to be paired. Pairing was tried on
the same netlist and does not decide. With ``registers: paired`` the
checker refuses an x in the golden as any value, and without that it ends
INCONCLUSIVE (exit 2) on unmatched registers. With ``search: moved`` it
ends INCONCLUSIVE with 8,684 registers without a partner, because it reads
release 2.0's slot arrays under generated names that no netlist name
pairs. The free proof asks more of the design than a paired one, since it
must hold at the ports without a register map, and it decided, so it is
the proof kept. The job fails with exit 1 on two planted faults: retry
slot 2's credit-wait flag loaded in every cycle, and stage-4 lookup bit 5
inverted.

Bench
-----

On the RTL of f0de130, each of the top bench's twelve run logs equals
R37's line for line, but for the lines that give the simulator's wall
time, and the slice bench passed all its runs. The release run R39 repeats
every run at both levels and gives each figure against R37's.

Pins
----

The slice's pin table is written anew from R36's ``sf_slice.lef`` by
``make pin-tables`` (``scripts/pin_table.py``), and ``make check-pins``
holds both abstracts against their tables. A copy of R36's abstract with
``crd_req`` moved by one track fails it with exit 1.

Record runs
-----------

Both levels were laid out anew at cacdfd9 (``make slice-handoff
top-handoff`` from an empty build folder) and run with ``--record``, the
slice first:

::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN snoop_filter (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  gatesim      23 of 24 items passed, 601 s
           fail final/test=stress,binv_rate,binv_peak: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 1 at cycle 37465 (stress,binv_rate,binv_peak): binv_peak: 0.994 lookups answered per ns, below 1.00

The new figures of both levels are in ``runs/signoff.csv`` (7dd9bc0). The
bench figures there are unchanged. The top's one open item is the listed
row of release 2.0, with the same figure and cycle, and the own checks of
``make checks`` passed. The mutant draw follows the changed RTL, so its
survivors are new (AR-5):

::

   survivor 23 (all): rtl/sf_retry_queue.v:136: u_retry_queue.waiter_quad[10].bits[0] stuck at 1 in 'bits[1] & bits[0]', in the logic of u_retry_queue.waiter_quad[10].lower_two
   survivor 24 (all): rtl/sf_issue.v:108: 'bresp_entry_in == tracker_entry' stuck at 1 in 'bresp_valid_in & (bresp_entry_in == tracker_entry)', in the logic of u_issue.stage3_freed
   survivor 5 (all): rtl/sf_retry_queue.v:140: u_slice_7.u_retry_queue.waiter_quad[28].bits[0] stuck at 0 in '|bits[1:0]', in the logic of u_slice_7.u_retry_queue.one_in_group (Yosys's $reduce_or, pin A, bit 1 of 2)
   survivor 9 (all): rtl/sf_response_merge.v:71: u_response_merge.g_slice[5].credits_owed[2] inverted in 'credits_owed - 3'd1', in the logic of u_response_merge.g_slice[5].credits_owed (Yosys's $sub, pin A, bit 2 of 3)

The first two are the slice's (28 of 30 caught, 20 of 20 control), the
last two the top's (28 of 30, one more proved equivalent, 20 of 20
control). Survivor 9 is the top's known one, which pairs each of its
states with one of the design's. The other three lie in logic that release
2.1 rewrote or kept beside it, and the locked bench cannot be given a run
for them, so they are listed in the README for release 2.2.

The routed top's late start
---------------------------

Every gate-level run on the routed top netlist has started its traffic 60
cycles later than on the synthesized one since R34, which left the cause
untraced. The ``latency`` run was repeated alone on both netlists of this
run's top from the sign-off's own command files, with every one of the
top's 3,866 registers and every top and slice port dumped at each mesh
cycle. The two runs agree up to mesh cycle 106, where
``u_register_block.u_register_port.request_seen`` is 0 on the synthesized
netlist and 1 on the routed one, just after the ``clk_reg`` edge at
105.37 ns. Nothing else differs at that cycle, ``reg_req`` included.

The cause is the bench. After ``reg_ack`` it drops ``reg_req`` with a
non-blocking write inside its register-access task, on the very
``clk_reg`` edge at which the block samples the request. Verilator turns
that write into an immediate one, so the order of evaluation decides what
the register sees. On the synthesized netlist the flop's D input is the
port itself and it sees the new 0. On the routed netlist a scan
multiplexer stands before the flop, whose output was settled before the
edge, and the flop sees the old 1, which is what standard scheduling
gives. ``request_seen`` then stays high for one more ``clk_reg`` cycle,
and every register access takes 10 mesh cycles more. The start-up poll
makes six reads on both netlists, with the same addresses and data, so
the traffic starts 60 cycles later, and since the bench draws a number in
every idle cycle, the stimulus after that meets another history. It is not
one more round of the poll, as R34 guessed.

Three runs confirm it. A copy of the bench that drops ``reg_req`` 1 ns
after the edge, as it already raises it, gave equal dumps on both netlists
over 1,000 cycles and the same printed ``latency`` run on the RTL and both
netlists (first lookup answered at cycle 635). The unchanged bench in the
simulator of ``tools/README.rst``, in place of Verilator, gave cycle 635
on both netlists. The clock-tree stage's netlist
already parts as the final one does. Sign-off's equivalence check proves
the routed top equal to its synthesized netlist with ``scan_en`` at 0. The
routed netlist is therefore not wrong, and no design change follows. The
bench is locked in this release, so its fix, after which every bench
figure moves to the other history, is left to release 2.2, and the listed
row of ``signoff/pending`` now gives this cause.

R39 The release run of version 2.1
==================================

At commit 7dd9bc0, in a fresh clone with an empty build folder, ``make
signoff`` rebuilt both levels and ran each level's whole sign-off, the
slice first, then the own checks; it ended without error after 3,834 s.
The clone had no copy of the locked limits beside it, so the lock check of
these two whole runs found nothing to compare and was not applicable. The
copy was put in place before the release runs, whose lock check passed at
both levels. Each level was then run with ``--release`` on the same
build, each with its own output folder, and ``make handoff``, ``make
eco-base-sums BASE_RUN=R39`` and ``make check-eco-base`` followed. The layouts equal R38's to the bit (the
final DEF of both levels has the same SHA-256 sum), so every figure below
is also R38's.

::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN snoop_filter (not signed off): 28 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults
   OPEN  gatesim      23 of 24 items passed, 650 s
           fail final/test=stress,binv_rate,binv_peak: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 1 at cycle 37465 (stress,binv_rate,binv_peak): binv_peak: 0.994 lookups answered per ns, below 1.00

The record check passed at both levels (28 figures each within 2% of
R38's). The release bars of the slice passed:

::

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release bars failed on the listed row alone, since they allow
nothing open:

::

   SIGNOFF FAIL snoop_filter (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults

So release 2.1 is signed off for the slice, and the top is signed off but
for the routed netlist's ``binv_peak`` run, which stays in
``signoff/pending`` with its cause, traced in R38 to the bench.

The own checks all passed on the release build:

::

   check-xstate       pass     5 s  xstate: PASS, no unknown control output after reset, RTL and synthesized netlists
   check-vt           pass     0 s  check_vt_share: PASS, SLVT at most 35% at every level
   check-withdrawn    pass    19 s  check_no_withdrawn: PASS, no 256x128 macro in any list, netlist, DEF, LEF or GDS read
   check-floorplan    pass    27 s  floorplan: PASS on the placed and routed slice and top
   check-scan-slice   pass    65 s  slice scan: PASS, scan: chain of 4227 registers, 12730 bits compared, 0 wrong
   check-scan-top     pass   151 s  top scan: PASS, 10 chains shifted without a wrong bit
   check-flat-timing  pass   313 s  flat timing: PASS in 4 modes and corners
   check-pins         pass     0 s  pins: PASS, top as in release 1.1 and slice as in release 2.0

The floorplan check now passes the slice's starting utilization (54.2%
against 54% within 2 points). ``make handoff`` wrote 25 files of both
levels (310.4 MB) with their manifest, the spare lists among them.
``make eco-base-sums BASE_BUILD=build BASE_RUN=R39`` wrote the 28 sums of
``eco/release_2.1.sums``, and ``make check-eco-base`` passed on the
release build with them:

::

   build_sums: PASS, 28 files equal to eco/release_2.1.sums

The scan chains of the release build are those of the integration notes,
section 6: one chain of 4,227 registers in each slice and two of 1,933 at
the top, all of odd length and so inverted at their outputs, as in release
2.0, in a new order. The ``scan_en`` trees have 197 buffers and inverters
in 7 levels to 4,393 pins in each slice and 210 in 8 levels to 3,874 pins
at the top.

Every figure of R39 is given below against release 2.0's release run R36.
Utilization is the floorplan check's, with the spare cells and, in
brackets, without them.

===================================  ===================  =================
Figure                               Release 2.0, R36     Release 2.1, R39
===================================  ===================  =================
slice start utilization              57.2%                54.2%
slice placed utilization             63.4% (62.9%)        60.4% (59.9%)
slice routed utilization             65.0% (64.5%)        62.0% (61.5%)
slice cells, synthesized / routed    18,690 / 20,733      16,037 / 18,199
slice cell area, routed              3,201.8 um2          2,976.6 um2
slice wire length                    131,661 um           116,847 um
top own cells, synthesized / routed  13,177 / 18,426      13,177 / 18,748
top own cell area, routed            2,809.3 um2          2,785.3 um2
slice setup, SS                      +46.3 ps             +38.5 ps
slice hold, FF                       +6.5 ps              +7.2 ps
top setup, SS                        +125.3 ps            +138.6 ps
top hold, FF                         +10.2 ps             +11.0 ps
flat setup / hold inside a slice     +46.3 / +9.4 ps      +38.5 / +9.1 ps
flat setup / hold across an edge     +187.9 / +46.4 ps    +196.6 / +31.1 ps
slice IR drop, VDD / VSS             0.28% / 0.27%        0.28% / 0.27%
top IR drop, VDD / VSS               1.19% / 0.97%        1.14% / 0.94%
slice power                          29.0 mW              28.0 mW
top power, slices included           240.6 mW             232.2 mW
clock gates in a slice               96                   166
spare cells, slice / top             288 / 240            288 / 240
SLVT share routed, slice / top       2.8% / 4.4%          1.3% / 3.8%
mutants, slice, all / control        30/30, 20/20         28/30, 20/20
mutants, top, all / control          29/30, 20/20 (R37)   28/30, 20/20
coverage lines, slice / top          98.9% / 98.7% (R37)  98.9% / 98.7%
coverage branches, slice / top       100% / 100% (R37)    100% / 100%
===================================  ===================  =================

The slice's setup margin fell by 7.8 ps and stays positive. Its worst
path at sign-off runs from the tracker's ``entry_busy`` flags to the
stage-4 register ``stage4_write_intent``, the credit-check path that
limited every trial at placement. Hold across a slice edge fell from
+46.4 to +31.1 ps in flat timing, and stays well above the slice's own
+7.2 ps. The mutant draw follows the RTL's text, so its figures are of a
new draw and its survivors are those of R38.

Every bench figure of both levels is given below against R37. R37's bench
was run again at 456d092 (its own commit) with ``--only design,bench``,
and each of its 24 run logs, twelve for each level, equals R39's line for
line but for the simulator's wall-time, processor-time and ``$finish``
lines.

==================================  =========  =========  =========  =========
Figure                              Top, R37   Top, R39   Slice,     Slice,
                                                          R37        R39
==================================  =========  =========  =========  =========
``lookup_latency_cycles``           8          8          8          8
``lookups_per_ns``                  1.000      1.000      1.000      1.000
``answered_per_ns``                 0.998      0.998      0.998      0.998
``binv_per_cycle``                  0.202      0.202      0.202      0.202
``tracker_entries``                 24         24         24         24
``binv_rate_per_cycle``             0.640      0.640      0.640      0.640
``binv_rate_lookups_per_ns``        1.000      1.000      1.000      1.000
``binv_rate_answered_per_ns``       0.999      0.999      0.999      0.999
``binv_rate_refused_cycles``        0          0          0          0
``binv_peak_per_cycle``             0.801      0.801      0.801      0.801
``binv_peak_lookups_per_ns``        1.000      1.000      1.000      1.000
``binv_peak_answered_per_ns``       1.000      1.000      1.000      1.000
``binv_peak_refused_cycles``        0          0          0          0
==================================  =========  =========  =========  =========
