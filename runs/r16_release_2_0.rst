.. ============================================================================
.. r16_release_2_0.rst  Credit rule of two held credits, release 2.0
.. ============================================================================

==========================================
R29 Release 2.0 Credit Rule and Its Bars
==========================================

Release 2.0 lets a slice hold up to two link credits, so that the block
sends back-invalidations up to the bound of its tracker entries (Snoop
Filter Architecture Plan, section 13). The testbench got its new bars
first, and they were run on release 1.1's RTL as folded into ``rtl/``.

R29 The release 2.0 bars on release 1.1's RTL
=============================================

Two bench changes came first, at 713964b:

* ``binv_rate`` now counts the request cycles in its window in which a
  lookup waited at the port and the block held no request credit. Its
  acceptance is lookups accepted over lookups offered, judged at three
  decimals, so it passes at 1.000 with at most 2 refused cycles in 5,000.
  The rates stay judged at two decimals (0.64 per cycle, 1.00 answered per
  ns).
* The new run ``binv_peak`` offers a lookup in every cycle, 0.80 of them
  replacing a valid way, with a 200-cycle link round trip and the slice's
  24 tracker entries. It fails below 0.80 back-invalidations per cycle or
  1.00 lookups accepted per ns, at two decimals. The link depth follows the
  datasheet's rule, R x (t + 13.5) credits, which gives 14 for R = 0.80 and
  t = 4. The plusarg ``+peak_credits`` sets another depth, as
  ``+binv_credits`` does for ``binv_rate``.

``binv_peak`` is chained after ``binv_rate`` in the sign-off run
``+test=stress,binv_rate,binv_peak``, so the bench keeps its twelve runs.
The twelve runs took 27.8 s of simulation together, against 21.3 s
before, on a loaded machine.

``signoff run signoff/snoop_filter.toml --only lock,design,bench`` failed
on that run alone, and the other eleven passed:

::

   FAIL  bench        15 of 16 items passed, 121 s
           fail run/test=stress,binv_rate,binv_peak: BENCH FAIL, after: ERROR 1 at cycle 29225 (stress,binv_rate,binv_peak): binv_rate: 4994 of 5000 lookups accepted (0.999 per ns), 6 request cycles refused

The run's own lines:

::

   binv_rate: window of 5000 cycles: 5000 lookups offered, 4994 accepted, 6 refused, 4982 answered, 3203 back-invalidations, 60 open at start and 72 at end
   FIGURE binv_rate_per_cycle 0.641
   FIGURE binv_rate_lookups_per_ns 0.999
   FIGURE binv_rate_answered_per_ns 0.996
   FIGURE binv_rate_refused_cycles 6
   binv_peak: link depth 14, round trip 200 cycles, 0.80 of the lookups and 0.748 per cycle replace a valid way
   binv_peak: window of 5000 cycles: 5000 lookups offered, 4676 accepted, 324 refused, 4625 answered, 3709 back-invalidations, 166 open at start and 217 at end
   binv_peak: credit pulse sampled to back-invalidation sampled, in order: mean 13.9, least 12 cycles; whole loop 18.9 cycles
   FIGURE binv_peak_per_cycle 0.742
   FIGURE binv_peak_lookups_per_ns 0.935
   FIGURE binv_peak_answered_per_ns 0.925
   FIGURE binv_peak_refused_cycles 324
   ERROR 2 at cycle 45475 (stress,binv_rate,binv_peak): binv_peak: 0.935 lookups accepted per ns, below 1.00
   ERROR 3 at cycle 45475 (stress,binv_rate,binv_peak): binv_peak: 0.742 back-invalidations per cycle left the block, 0.80 were demanded

The release 1.1 block sends at most about 0.74 back-invalidations per
cycle, because each slice holds one credit at a time. At 0.80 demanded the
replacing lookups then fill the retry queues, and the steering refuses one
request cycle in fifteen. At 0.64 the rate is met, and the refused cycles
are those of a replacement miss that finds no credit and holds the issue
for a second cycle.

The table gives the figures against the bars of release 2.0.

===============================  ==========  ====================  =======
Figure                           Bar         R29, release 1.1 RTL  Verdict
===============================  ==========  ====================  =======
``binv_rate_per_cycle``          0.64        0.641                 pass
``binv_rate_lookups_per_ns``     1.000       0.999 (6 refused)     FAIL
``binv_rate_answered_per_ns``    1.00        0.996                 pass
``binv_peak_per_cycle``          0.80        0.742                 FAIL
``binv_peak_lookups_per_ns``     1.00        0.935 (324 refused)   FAIL
``binv_peak_answered_per_ns``    none        0.925
===============================  ==========  ====================  =======

The refused count of ``binv_rate`` depends on the traffic. Run alone
(``+test=binv_rate``), seeds 1 to 8 refused 0, 7, 1, 6, 15, 10, 23 and 25
cycles, so two of the eight passed. ``binv_peak`` alone gave 0.733 per
cycle and 0.923 lookups per ns. The sign-off run, with ``stress`` before
it and seed 1, is the one that counts.

R30 The release 2.0 bench on both RTLs
======================================

The bench then followed the credit rule of the specification and the
datasheet (sections 5, 6.2, 6.3 and 7 of the datasheet), at dafe8ab. The
held counts come from ``CREDITS`` [9+2s:8+2s], ``binv_peak`` takes the
datasheet's 16 credits, both measuring runs judge the rate equal to the
demand and the answered lookups at two decimals, and every ``CREDITS`` read
in their windows is held to the datasheet's balance. Seven directed runs
were added: ``credit_order``, ``credit_two_held``, ``credit_recall``,
``credit_reset``, ``credit_depths``, ``credit_bursts`` and
``poison_neighbours`` (DR-17). They are chained into the twelve sign-off
runs.

The bench ran on release 1.1's RTL twice: as committed, where every read of
``CREDITS`` fails because release 1.1 has no held counts there, and with the
held flags taken from ``STATUS`` [15:8] in a copy of the bench, to see which
checks fail where the rule itself differs. In the second form the runs of
release 1.x's behaviour passed, ``poison_neighbours`` and ``credit_depths``
among them, and each new run failed only where a slice would hold a second
credit:

::

   three credits held: pool 0, slices 0 to 7 hold 11100000; expected pool 0, held 21000000
   two credits for the younger slice: pool 0, slices 0 to 7 hold 11000000; expected pool 0, held 20000000
   sixteen credits held: pool 8, slices 0 to 7 hold 11111111; expected pool 0, held 22222222
   two credit waiters in retry slots 24 and 25: pool 0, slices 0 to 7 hold 11111111; expected pool 0, held 02020202
   two credits after a returned one: back-invalidation 0 from slice 3 set 113, expected slice 3 set 112

At 16 credits release 1.1 reached 0.735 back-invalidations per cycle and
0.915 lookups per ns in ``binv_peak`` (426 refused cycles).
``poison_neighbours`` was seen to fail with release 1.0's rule in the
reference model, which repairs the six words one bit from the poisoned word
as state errors.

On the RTL of release 2.0 as it stands on its own branch (dce19a0), merged
into a copy of the bench, every run passed but one check of
``credit_recall``. Sign-off's bench, coverage and mutants were run on that
copy with the failing order check reversed, so that the other checks could be
counted. The table gives the top level's figures, with ``binv_peak`` at 16
credits on both RTLs. Coverage and mutants are sign-off's, at dafe8ab, and the
rates are those of the sign-off run ``stress,binv_rate,binv_peak`` at
a6146f7 with seed 1. The slice's own sign-off configuration covered 353 of 353
lines and 153 of 153 branches and caught 30 of 30 and 20 of 20 mutants.

===============================  ========  ========================  ========================
Figure                           Bar       Release 1.1 RTL           Release 2.0 RTL, dce19a0
===============================  ========  ========================  ========================
``binv_rate_per_cycle``          0.64      0.641 (R29)               0.639
``binv_rate_lookups_per_ns``     1.000     0.999, 6 refused (R29)    1.000, 1 refused
``binv_rate_answered_per_ns``    1.00      0.996 (R29)               0.999
``binv_peak_per_cycle``          0.80      0.735                     0.796
``binv_peak_lookups_per_ns``     1.00      0.915, 426 refused        0.997, 15 refused
``binv_peak_answered_per_ns``    1.00      0.916                     0.996
``lookup_latency_cycles``        8         8                         8
``lookups_per_ns`` (workload)    1.000     1.000                     1.000
lines, branches covered          90%, 90%  100%, 100% (R28)          99.5%, 99.4%
mutants caught, all and control  85%, 70%  29 of 30, 20 of 20 (R28)  28 of 30, 20 of 20
===============================  ========  ========================  ========================

``binv_peak`` on release 2.0's RTL passes only narrowly. The same chained run
with ``+seed=2`` to ``+seed=4`` gave 0.793, 0.786 and 0.795 back-invalidations per cycle,
and run alone seeds 1 to 4 gave 0.788, 0.790, 0.795 and 0.795, with 13 to 97
refused request cycles. More credits change nothing (0.787 at 20 and 24
credits, seed 1, with 2.7 to 10.2 credits free in the pool on average), so
the shortfall is the refused cycles, not the link.

``binv_rate`` with ``+binv_credits=8`` keeps credits short and measured the
hold H of the datasheet's rule as 12.4 cycles (release 1.x: 12.2), at 0.460
back-invalidations per cycle. R x (t + 1 + H) then gives 12 credits for
``binv_rate`` and 14 for ``binv_peak``, within the defaults. All 55
``CREDITS`` reads of each window balanced, with at most 2
back-invalidations in the merge.

The failing check is the second part of ``credit_recall``. Slice 3 holds two
credits for waiters A (set 112, older) and B (set 113), and a tag bit of set
112 is flipped. Run alone with seed 1 and the slice's retry-queue signals
traced, A's credit replay issued at cycle 3065,
repaired the way and returned its credit (``crd_return`` at 3067). A replayed
again at 3070 and was written as a credit waiter at 3072, and in that cycle
B's credit replay issued and spent the one held credit (back-invalidation of
set 113 at 3077). A asked at 3074, was granted at 3083 and sent its
back-invalidation at 3091. A counts as a waiter from its stage 4 at 3071 and
is the older, so the held credit was set aside for it (specification, section
3.4), and only its replay may take it (datasheet, section 5). The cause is in
the RTL.

Coverage left the second entry of the back-invalidate merge unwritten
(``sf_binv_merge.v`` lines 56 and 64), and the mutant that holds
``second_valid`` at 0 survived. No run makes a slice's second
back-invalidation reach the merge while its first still waits there, so the
merge's overwrite assertion is never challenged. The other survivor is the
one that R24 lists in ``sf_response_merge``.

The twelve runs took 33.3 s of simulation in sign-off's bench at dafe8ab,
against 27.8 s at R29, and 41.7 s in the slice's run on a loaded machine.
After a6146f7 they take 26.4 s. Not run: the runs that the review table
cites for RV-1 to RV-4 and RV-13 (``credit_back_to_back``,
``credit_return_race``, ``credit_starve`` and ``credit_replay_hit``), and
the bench on the netlists.

R31 The RTL freeze of release 2.0 and its first layouts
=======================================================

Four faults were fixed on the way to the RTL freeze at 1b9ac79, and the
bench then passed all twelve runs.

* ``binv_rate`` refused 3 request cycles in 5,000 on the RTL of dce19a0, all
  while a slice waited for response credits and the in-order steering
  stood behind it. The response merge now gives every other grant to
  queues holding three or four responses. Its first form kept the turn by
  cycles, and a reading of the change (review finding RM-1) showed that
  mesh credits at an even period then starve a queue holding one response
  for 9,612 grants. The turn now alternates on grants, with a pointer of
  its own. ``binv_rate`` refused none.
* ``credit_recall`` (R30): a credit replay now finds no credit when a slot
  older than it has started to wait for one since it was selected, and
  waits again behind it. The set 112 back-invalidation then left first.
* The slice's first full sign-off on the new RTL failed every seeded
  gate-level run in its first cycle: the merge's overwrite assertion fired
  on the random start state before the reset reached the top. The new
  assertions now wait for the first reset.

With the response merge's turn, slice 1 sent its back-invalidation before
slice 0's in the last phase of ``credit_order``, where both already held
their credits. The datasheet leaves that order free, so the check was
changed to judge each slice's own order and the held counts (1340ea5).
Sign-off's bench then passed all twelve runs:

::

   PASS  bench        16 of 16 items passed, 176 s
   figures: bench_binv_rate_per_cycle=0.641 bench_binv_rate_lookups_per_ns=1
   bench_binv_rate_answered_per_ns=0.999 bench_binv_peak_per_cycle=0.798
   bench_binv_peak_lookups_per_ns=1 bench_binv_peak_answered_per_ns=0.997

The runs that the review table cites for RV-1 to RV-4, RV-13 and RM-1
(``credit_back_to_back``, ``credit_return_race``, ``credit_starve``,
``credit_replay_hit`` and ``response_turn``) were then added to the bench,
and each was seen to fail on a copy of the RTL with its fault put back (the
turn kept by cycles, the credit check without the stage-4 spend or without
the same edge's return, the manager's age compare inverted).
``credit_starve`` also failed on the RTL itself: while new replacement
misses were written as credit waiters in every cycle, slice 0 held the
credit granted to its oldest waiter for 59 cycles, because every new credit
waiter held off credit replays for a cycle, and a younger request in slice 1
sent first (RV-3). Only a replay that comes back to a credit wait holds them
off now, since a new lookup is always the youngest. At 1b9ac79 sign-off's
bench passed all twelve runs in 46 s of simulation:

::

   PASS  bench        16 of 16 items passed, 313 s
   figures: bench_binv_rate_per_cycle=0.64 bench_binv_rate_lookups_per_ns=1
   bench_binv_rate_refused_cycles=0 bench_binv_peak_per_cycle=0.801
   bench_binv_peak_lookups_per_ns=1 bench_binv_peak_answered_per_ns=1

The replay hit of RV-4 cannot be made from the ports: while a credit waiter
waits, every other lookup to its set queues behind it, so its ways cannot
change. ``credit_replay_hit`` checks the rest of the finding (the second
credit goes to the second waiter and the third to the other slice).

``make binv-table`` then ran ``binv_rate`` over shares of 0.64 to 0.93 and
links of 8 to 24 credits at f48380b, seed 1, for the datasheet's table
(section 6.2). At 0.80 replacing, 16 credits gave 0.800 per cycle with no
refused cycle, and 24 credits 0.799 with 9 refused.

``make probe-binv-rate`` with 0.93 replacing and 32 credits at 1b9ac79
measured the loop of the datasheet's section 6.2:

::

   probe: ask to grant 2.2 cycles (2842 asks), grant to use 3.6 cycles (3436 uses), use to the next grant with waiters left 6.3 cycles (3325)
   probe: link credits in the block 28.70: pool 17.26, held by slices 6.42, in flight 5.02
   FIGURE binv_rate_per_cycle 0.825

The layouts of both levels were built on the RTL of 5fb2811 in a working
build, with the spare cells, release 1.1's pin tables and the new straps.
The slice reached +77.6 ps of setup after routing, and its sign-off passed
every layout and timing check (setup +88.0 ps, hold +9.9 ps at FF, IR drop
0.28%). The top's first sign-off failed crossings: the clk_reg reset
synchronizer's first stage came last in the register part of scan chain 8
and fed the lockup latch. The stitch now puts each second stage right
behind its first, and crossings passed on the rebuilt top (setup +99.6 ps
and hold +10.3 ps after routing). Those builds predate the freeze and are
not the release's figures.

R32 The release run of version 2.0
==================================

At commit 5bc5d01, in a fresh clone with an empty build folder, ``make
signoff`` rebuilt both levels from the RTL frozen at 1b9ac79 and ran
sign-off, the slice first. The record check of both levels was listed as
pending, because ``runs/signoff.csv`` still held release 1.1's figures. The
slice was then run with ``--release`` on the same build while the top's
sign-off ran.

The slice gave SIGNOFF OPEN, with every check passed but the listed record
check:

::

   PASS  bench        15 of 15 items passed, 1128 s
   PASS  coverage     3 of 3 items passed, 1182 s
   SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures against release 1.1's are given below.

==============================  ==================  ==================
Figure                          Slice, R28          Slice, R32
==============================  ==================  ==================
setup slack, SS                 +54.7 ps            +46.3 ps
hold slack, FF                  +9.0 ps             +6.5 ps
IR drop                         0.28%               0.28%
power, workload                 29.0 mW             29.0 mW
cells synthesized               16,950              18,690
logic cells routed              18,835              18,682
mutants caught                  30 of 30            all, all control
``binv_rate`` per cycle         0.641 (R29)         0.640, 0 refused
``binv_peak`` per cycle         0.742 (R29)         0.801 at 1.000 per ns
==============================  ==================  ==================

The router read +39.6 ps of setup and +9.7 ps of hold in the slice after
fill, and +119.6 ps and +10.2 ps at the top. The top's sign-off passed
every check up to its constraints (lock, placement, size, structure,
design, grid, macros, crossings, parasitics, electrical, slack, corners,
rtl, equiv, routing, bench, coverage, lvs, exceptions, clocks, constrained,
sdc and power), but its gate-level runs failed one run on the routed
netlist, from every start state:

::

   FAIL  gatesim      23 of 24 items passed, 1463 s
           fail final/test=stress,binv_rate,binv_peak: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 1 at cycle 37465 (stress,binv_rate,binv_peak): binv_peak: 0.994 lookups answered per ns, below 1.00

The synthesized netlist passed the same run, and the RTL answered 1.000
(R31) and 0.996 (R30), so the answered rate of ``binv_peak`` has almost no
margin over its bar of 1.00 at two decimals, and the routed netlist's start
after reset tips it. Its cause is not yet diagnosed. The top's mutants, IR
drop, DRC, levels and goals were still running at the stop. The slice's
``--release`` run on the same build failed on the record check alone,
since the release bars allow nothing open:

::

   SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The top's verdict and ``--release`` run, ``make handoff`` and the base sums
for the next ECO had not ended when the session stopped, so they are not
recorded here, and release 2.0 is not signed off. The record of both levels
must be renewed with ``--record`` from a whole run before the bars can
pass.

The slice's hold margin fell from +9.0 to +6.5 ps at FF over the 10 ps
hold uncertainty, inside the range that sign-off accepts. The starting
utilization of the slice is 57.2% on the locked outline, against 54%
within 2 points, and stands in ``signoff/pending``.
