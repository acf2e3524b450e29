.. ============================================================================
.. r17_release_2_0_close.rst  Closing release 2.0: peak spread, straps, record
.. ============================================================================

=================================================
R34 to R36 Closing Release 2.0
=================================================

R32, the first release run of 2.0, left three things open: the top's
gate-level ``binv_peak`` run on the routed netlist answered 0.994 lookups
per ns, the top's straps over the slices' supply pins had lost IR margin
against release 1.1, and ``runs/signoff.csv`` still held release 1.1's
figures. R34 looks into the first two, R35 records the figures from a
whole run, and R36 is the release run.

R34 The peak run's spread, and the straps over every slice pin
==============================================================

The routed top's gate-level miss
--------------------------------

In R32 every run of the top's gate-level set gave other figures on the
routed netlist than on the synthesized one, from its first lookup on, and
the four start states of each netlist gave the same figures. Each run on
the routed netlist sent its first lookup 60 cycles later (``latency``:
first lookup answered at cycle 635 against 575, after 248 cycles both
times). Sixty mesh cycles are six register clock cycles. After reset the
bench polls ``STATUS`` and ``CREDITS`` until the slices are ready, and
every register read draws one number from the stimulus stream for its
unused write data, so one more round of that poll would both delay the
traffic and change what it draws; that is the likeliest cause, but the
shift was not traced further. All
runs passed on both netlists but ``binv_peak`` on the routed one, where 26
more lookups were open at the window's end than at its start:

::

   binv_peak: window of 5000 cycles: 5000 lookups offered, 4996 accepted, 4 refused, 4970 answered, 3990 back-invalidations, 50 open at start and 76 at end
   FIGURE binv_peak_answered_per_ns 0.994

The routed netlist is therefore not wrong; its run lands on a stimulus
history for which the peak's bars do not hold. How many such histories
there are was measured on the RTL with ``make binv-peak-seeds`` (commit
b6e2565), which runs ``binv_peak`` alone with stimulus seeds 1 to 12, over
its 5,000-cycle window and over 20,000 cycles:

::

   window  seed  per_cycle  accepted  answered  refused  bench
   5000    1     0.799      1.000     0.997     0        PASS
   5000    2     0.798      1.000     0.997     0        PASS
   5000    3     0.798      1.000     0.996     1        PASS
   5000    4     0.800      1.000     1.000     0        PASS
   5000    5     0.799      0.999     0.996     3        PASS
   5000    6     0.802      1.000     1.000     0        PASS
   5000    7     0.788      0.983     0.982     84       FAIL
   5000    8     0.797      1.000     0.998     0        PASS
   5000    9     0.799      1.000     0.997     0        PASS
   5000    10    0.800      1.000     0.998     0        PASS
   5000    11    0.803      1.000     1.000     0        PASS
   5000    12    0.796      0.993     0.996     35       FAIL
   20000   1     0.800      0.999     0.999     19       PASS
   20000   2     0.800      0.999     0.999     11       PASS
   20000   3     0.799      0.999     0.999     16       PASS
   20000   4     0.799      0.999     0.998     28       PASS
   20000   5     0.795      0.994     0.992     122      FAIL
   20000   6     0.798      0.996     0.996     80       PASS
   20000   7     0.794      0.990     0.990     198      FAIL
   20000   8     0.800      1.000     0.999     10       PASS
   20000   9     0.798      0.997     0.997     52       PASS
   20000   10    0.799      1.000     0.999     7        PASS
   20000   11    0.801      0.999     0.999     24       PASS
   20000   12    0.796      0.995     0.994     105      FAIL

Ten of twelve seeds pass over the run's own window, and nine of twelve
over 20,000 cycles. The seed that sign-off runs (1) passes both. So the
goals of the plan's section 13.2 for the peak (0.80 per cycle, 1.00 lookups
accepted per ns at two decimals) hold for most stimulus histories and not
for all: at 0.80 replacing the block runs at the edge of what it sustains.

A deeper link does not move that edge. With 20 credits in place of 16 the
same twelve seeds over 20,000 cycles (``make binv-peak-seeds
PEAK_SEEDS_WINDOWS=20000 PEAK_SEEDS_ARGS=+binv_credits=20``) gave 0.792 to
0.800 per cycle and 0.988 to 0.999 accepted, and failed four seeds (5, 6,
7 and 12) where 16 credits failed three (5, 7 and 12).
The wait counts of ``make probe-binv-rate`` with ``+binv_demand=0.80
+binv_credits=16`` show where the edge lies. Seed 1 and seed 7 hold about
the same credits in the block (12.80 and 12.85: pool 1.7 and 2.1, held by
slices 6.3 and 6.1, in flight 4.8 and 4.7), and in both nearly every
replacement miss waits in the retry queue for a link credit (3,958 and
3,893 of about 4,000). Seed 7 sends more of its replacing lookups to a few
slices (slices 0 and 6 wait 21,545 and 22,862 lookup-cycles for a held
credit against 5,241 in slice 2). A slice holds at most two credits, so a
slice that gets more than its share cannot take more of the link's credits;
its retry slots fill (issue held for a retry slot in 168 cycles, none in
seed 1), its steering is blocked (89 cycles), and the shared request port
refuses for all eight slices (84 cycles). The bound is that of the credit
rule (two held credits a slice) and the retry slots together, not the
link's depth; raising it is an RTL change after the freeze and is left to
a later release. The README lists this.

While reading the bench for this, it was seen that ``binv_peak`` accepts a
non-positive window: with ``+binv_window=-5`` it printed ``nan`` for its
figures and passed. ``make binv-peak-seeds`` stops on such a log, and the
README lists the bench's own gap.

Straps over every slice VDD pin
-------------------------------

R33 measured 1.18% VDD drop with an M7 strap over every VDD pin of the
slices and 1.47% with the grid over every second pin that the layout kept,
against release 1.1's 1.41%, but the denser grid then left slew misses in
the register block whose repair shorted. The register region has since
been widened from 17.28 to 21.6 um (7195496). Two tops were routed on
commit d2df4fd with a strap over every pin, one with the band of 8 um
either side of the slices' middle rows (8 threads, as sign-off's builds
run) and one with a band of 4 um (6 threads):

================================  ================  ================
Figure (router's report)          band 8 um         band 4 um
================================  ================  ================
setup WNS, SS, after route        +118.7 ps         +119.9 ps
hold WNS, FF, after route         +10.3 ps          +9.6 ps
router markers                    0                 0
slew misses after route           2                 0
slew misses after repair stage    0                 0
detailed route                    249 s             345 s
spine utilization                 55.7%             n/a
================================  ================  ================

Both routed clean. Sign-off's ``--only grid,slack,routing`` passed on
both. Their ``--only power,ir`` runs could not judge the drop, because a
copied slice run did not give the slices' power (sign-off counted the
slices by their Liberty alone, 8.3 mW in all), so the drop of the new grid
is measured by the whole run R35. The band of 8 um was kept, since R33
measured its drop, and the grid now has a strap over every slice VDD pin
(f14a2cf).

R35 Whole runs with the figures recorded
========================================

At commit f14a2cf, in a worktree with an empty build folder, both levels
were rebuilt (608 s for both layouts), and each level's whole sign-off ran
with ``--record``, the slice first, then ``make checks``. The record rows
were taken off the pending list for the run, since ``--record`` writes the
figures and compares none.

::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  gatesim      23 of 24 items passed, 562 s
           fail final/test=stress,binv_rate,binv_peak: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 1 at cycle 37465 (stress,binv_rate,binv_peak): binv_peak: 0.994 lookups answered per ns, below 1.00
   SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The slice passed every check. The top passed every other check, levels and
goals among them, and failed only the routed netlist's ``binv_peak`` run of
R32, with the same figures to the cycle, so the new straps and the wider
register region did not change it. That item is now listed in
``signoff/pending`` with the cause that R34 found, and a ``--only gatesim``
run with the row listed gave OPEN for it. The recorded figures are in
``runs/signoff.csv`` (de0bd38).

``make checks`` passed every own check but flat timing, which failed in all
four modes and corners on its unclocked-register test alone:

::

   FAIL  constraints: check_setup reports Warning: There are 424 unclocked register/latch pins. (425 lines in unconstrained.txt)

The 424 pins are exactly the clock pins of the spare flops (48 in each
slice and 40 at the top), which stay tied low until an ECO connects them.
The check now leaves out clock pins of ``spare_N_DFFHQNx1`` cells and still
fails on any other unclocked pin; with one spare flop renamed in a copy of
the top's netlist it failed with two lines left (c1cf1be). On R35's build it
passed:

::

   func  SS  setup    46.3 TNS      0.0 boundary   187.9   hold    27.1 TNS      0.0 boundary    91.5   pass
   func  FF  setup   272.4 TNS      0.0 boundary   359.0   hold     9.4 TNS      0.0 boundary    46.4   pass
   flat timing: PASS in 4 modes and corners

Hold inside a slice is 9.4 ps flat at FF against 6.5 ps in the slice's own
run, so flat analysis does not take the slice's margin away here.

The strap grid over every slice VDD pin gave 1.19% VDD and 0.97% VSS drop
at the top, against release 1.1's 1.41% and 1.07%, so the margin to the
1.5% limit grew from 0.09 to 0.31 points on VDD. The worst VDD node is
still at a slice of the north row (``u_slice_2``, 8.3 mV), and the worst
VSS node at ``u_slice_3`` (6.81 mV).

The top's mutant draw caught 28 of 30 (one more set aside and one proved
equivalent) and 19 of 20 control mutants, over the bars of 85% and 70%.
Two survivors are listed since R24 and R30 (the response merge's count of
initial credits for slice 5, and the back-invalidate merge's second entry,
which no run writes). The third is new: control mutant 109 holds slice
7's retry slot 2 always written for its credit-wait flag
(``rtl/sf_retry_queue.v`` line 219). The slice's draw caught all 30 and 20.
Line coverage was 98.9% in the slice and 98.2% at the top, where the lines
not covered are those of the merge's second entry.

The main figures against release 1.1 are given below. Slack and drop are
sign-off's, cell counts the router's final report.

==============================  ==============  ==============  ==============  ==============
Figure                          Slice, R28      Slice, R35      Top, R28        Top, R35
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +54.7 ps        +46.3 ps        +112.4 ps       +125.3 ps
hold slack, FF                  +9.0 ps         +6.5 ps         +9.8 ps         +10.2 ps
IR drop, VDD / VSS              0.28% / 0.27%   0.28% / 0.27%   1.41% / 1.07%   1.19% / 0.97%
power, workload                 29.0 mW         29.0 mW         239.6 mW        240.6 mW
cells synthesized               16,950          18,690          11,853          13,177
standard cells routed           18,835          20,733          16,077          18,426
standard cell area              2,925.2 um2     3,201.8 um2     n/a             2,809.3 um2
wire length                     116,293 um      131,661 um      n/a             343,995 um
clock arrival, SS, mean         169.6 ps        173.0 ps        318.2 ps        347.3 ps
mutants caught, all / control   30/30, 20/20    30/30, 20/20    29/30, 20/20    28/30, 19/20
==============================  ==============  ==============  ==============  ==============

The top's ``clk_mesh`` port registers are clocked 29 ps later at SS than in
release 1.1 (mean arrival), which the integration notes give to the chip's
clock balancing; the cause in the new tree was not analysed. Their skew
stays at 13.5 ps against the 50 ps allowed.

R36 The release run of version 2.0
==================================

At commit c1cf1be, in a fresh clone with an empty build folder, ``make
signoff`` rebuilt both levels and ran each level's whole sign-off, the
slice first, then the own checks; it ended without error after 4,517 s.
Each level was then run with ``--release`` on the same build, each with its
own output folder, and ``make handoff`` and ``make eco-base-sums
BASE_RUN=R36`` followed.

::

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN snoop_filter (not signed off): 29 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults
   OPEN  gatesim      23 of 24 items passed, 1077 s
           fail final/test=stress,binv_rate,binv_peak: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 1 at cycle 37465 (stress,binv_rate,binv_peak): binv_peak: 0.994 lookups answered per ns, below 1.00

The record check passed at both levels (28 figures each within 2% of R35's),
and every figure of both reports equals R35's, since the layouts are the
same to the bit. The slice's release bars passed:

::

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release bars failed on the listed row alone, since they allow
nothing open:

::

   SIGNOFF FAIL snoop_filter (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults

So release 2.0 is signed off for the slice, and the top is signed off but
for the routed netlist's ``binv_peak`` run, which stays in
``signoff/pending`` with its cause (R34) and is listed in the README.

The own checks all passed on the release build:

::

   check-xstate       pass     5 s  xstate: PASS, no unknown control output after reset, RTL and synthesized netlists
   check-vt           pass     0 s  check_vt_share: PASS, SLVT at most 35% at every level
   check-withdrawn    pass    18 s  check_no_withdrawn: PASS, no 256x128 macro in any list, netlist, DEF, LEF or GDS read
   check-floorplan    pass    43 s  floorplan: PASS on the placed and routed slice and top
   check-scan-slice   pass   103 s  slice scan: PASS, scan: chain of 4227 registers, 12730 bits compared, 0 wrong
   check-scan-top     pass   253 s  top scan: PASS, 10 chains shifted without a wrong bit
   check-flat-timing  pass   695 s  flat timing: PASS in 4 modes and corners
   check-pins         pass     1 s  pins: PASS, top and slice as in release 1.1

The floorplan check reports the slice's starting utilization (57.2% against
54% within 2 points) as open, as listed. Every rate, timing, IR-drop, power
and cell figure of R36 is given against R28 below.

==================================  ==================  ==================
Figure                              Release 1.1, R28    Release 2.0, R36
==================================  ==================  ==================
lookup latency                      8 cycles            8 cycles
``workload`` accepted / answered    1.000 / 0.997       1.000 / 0.998
``binv_rate`` per cycle             0.641 (R29)         0.640
``binv_rate`` refused cycles        6 (R29)             0
``binv_rate`` answered per ns       0.996 (R24)         0.999
``binv_peak`` per cycle             0.742 (R29)         0.801
``binv_peak`` accepted per ns       0.935 (R29)         1.000
``binv_peak`` answered, routed top  n/a                 0.994 (listed)
slice setup, SS                     +54.7 ps            +46.3 ps
slice hold, FF                      +9.0 ps             +6.5 ps
top setup, SS                       +112.4 ps           +125.3 ps
top hold, FF                        +9.8 ps             +10.2 ps
flat setup / hold inside a slice    +54.7 / +9.0 ps     +46.3 / +9.4 ps
flat setup / hold across an edge    +212.0 / +41.8 ps   +187.9 / +46.4 ps
slice IR drop, VDD / VSS            0.28% / 0.27%       0.28% / 0.27%
top IR drop, VDD / VSS              1.41% / 1.07%       1.19% / 0.97%
slice power                         29.0 mW             29.0 mW
top power, slices included          239.6 mW            240.6 mW
slice cells, synthesized / routed   16,950 / 18,835     18,690 / 20,733
top own cells, synthesized / routed 11,853 / 16,077     13,177 / 18,426
slice cell area                     2,925.2 um2         3,201.8 um2
slice wire length                   116,293 um          131,661 um
spare cells, slice / top            0 / 0               288 / 240
SLVT share routed, slice / top      0.8% / 4.0%         2.8% / 4.4%
mutants, slice                      30/30, 20/20        30/30, 20/20
mutants, top                        29/30, 20/20        28/30, 19/20
coverage lines, slice / top         100% / 100%         98.9% / 98.2%
==================================  ==================  ==================

``make handoff`` first stopped at its manifest, which did not know the new
view folder ``spares``:

::

   handoff_manifest: build/handoff/sf_slice/spares/sf_slice_spares.csv is in an unknown view folder 'spares'

With the folder added (28daa85), ``make handoff`` on the same build wrote
only the manifest again, 25 files of both levels (329.1 MB). The spare
lists hold 336 cells of the slice and 280 of the top, tie cells included.
``make eco-base-sums BASE_BUILD=build BASE_RUN=R36`` wrote the 28 sums of
``eco/release_2.0.sums``, and ``make check-eco-base`` passed on the release
build with them.

The control mutant that the top's draw let survive (109, R35) and the
bench's acceptance of a non-positive window are listed in the README, as
are the thin hold margins (+6.5 ps in the slice at FF).

R37 Two bench runs for the top's surviving mutants
==================================================

After R36 the bench gained two runs, chained into existing sign-off runs,
for two mutants that the top's draw let survive (1e74d41, dc7a687; merged
at 456d092). The RTL and the draw are unchanged.

* ``credit_flags`` (in the ``reset_skew`` run) makes each slice write eight
  retry slots a round while the block holds no link credit: a credit
  waiter, a lookup that waits only on its set's held response, and six more
  credit waiters. The set waiter must be answered within 11 cycles of its
  response, no credit waiter may replay before its slice holds a credit,
  and ``RETRIES`` must count one pass a lookup. Eight rounds put both kinds
  of waiter beside every slot of every slice. It catches control mutant
  109, which loads slot 2's credit-wait flag of slice 7 in every cycle, and
  the same fault emulated in each of the 512 slots failed it every time.
* ``binv_merge_pair`` (in the ``registers`` run) leaves the merge's turn
  just after slice 5, holds slice 5's two credits behind a full response
  queue, and then lets replacement misses reach the other seven slices one
  a cycle, so that slice 5's second back-invalidation reaches the merge
  while its first still waits there. The nine back-invalidations must
  leave in that order on their own credits, and ``CREDITS`` must balance.
  It catches mutant 11, which holds the second entry empty; earlier runs
  never queued more than four entries in the merge. Its stimulus depends on
  a two-cycle window: a shift of two cycles would still pass its order
  check without writing the second entry.

Both levels' bench, coverage, gate-level and mutant checks were rerun on
R36's build at 456d092, each level with its own output folder:

==============================  ==================  ==================
Figure                          R36                 R37
==============================  ==================  ==================
top mutants, all / control      28/30, 19/20        29/30, 20/20
slice mutants, all / control    30/30, 20/20        30/30, 20/20
top coverage, lines / branches  98.2% / 99.4%       98.7% / 100%
slice coverage                  98.9% / 100%        98.9% / 100%
top gate-level runs             23 of 24 (listed)   23 of 24 (listed)
slice gate-level runs           24 of 24            24 of 24
bench simulation, top / slice   31 s / 46 s         46 s / 47 s
==============================  ==================  ==================

The one survivor left at the top is mutant 8 (slice 5's count of initial
response credits), which pairs each of its states with one of the
design's, as the README says. The bench figures are unchanged. The
simulation times are those sign-off measured on a shared machine and move
with its load by several seconds; the two runs add 2.6% to the simulated
cycles (249,229 to 255,656). R36's release verdicts were made with the
bench before these runs.
