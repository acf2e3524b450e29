.. ============================================================================
.. r20_release_2_3.rst  Parity injection mended and rates held, release 2.3
.. ============================================================================

===============================================
R42 and R43 Release 2.3 Injection and Rates
===============================================

Release 2.3 mends parity injection in the slice and the register file,
holds the ``binv_rate`` bar over four windows and many stimulus seeds, runs
the last protocol counterexample that had no test, and corrects the rate
statements of the interface datasheet. Both levels are laid out anew with
the constraints, flow and settings of release 2.2. R42 holds the changes
and their runs, R43 the release run.

R42 Injection, rates and the protocol case
==========================================

Injection
---------

A slice loaded its armed kind only when ``cfg_inject`` rose from 0 and
cleared it only on a tag write. A write of ``INJECT`` that disarmed the
slice, armed another slice or changed the kind therefore left the old arm in
force: the slice corrupted its next tag write while ``INJECT`` read not
armed, or made a tag error where a state error was asked. The kind now
follows every change of the level and a tag write still clears it (92e20b6).

The register file cleared [8] on the armed slice's injected pulse. A slice
can apply an arm up to three cycles after the ``INJECT`` write that
replaces it, and the pulse reaches the register file two cycles later, so
a write made around an injection was cleared by the earlier arm's pulse and
armed nothing. Pulses are now ignored for five cycles after each ``INJECT``
write (cb0d85e). A write that repeats the arm in force leaves the level
unchanged, so a slice that applied that arm in those cycles would not see
the new one. The first mend dropped every level for one cycle after each
write (cb0d85e), which left one cycle in which a slice held neither the
old arm nor the new one. The second (ce34080) drops the level only after a
repeated arm was applied in the ignored cycles, when the slice holds no arm.

Two directed tests were written from the datasheet's sections 5 and 7.

===================  =================================================  ==========================================
Test                 Cases                                              Seen to fail
===================  =================================================  ==========================================
``inject_rewrite``   disarm by 0, by [8] clear and by arming slice 4;   on 92e20b6^'s slice, 26 errors: the
                     change of kind from 1 to 2 on slice 2; each        disarmed slice's write was corrupted,
                     followed by a writing lookup and a probe of its    the changed kind gave a tag error
                     set; one write per arm
``inject_rearm``     ``INJECT`` written again while a writing lookup    on 92e20b6's register file at 11 offsets
                     is sampled 9 cycles before to 8 after the          (second write cleared, repeated write
                     write's mesh edge: kind 1 then 2, kind 1 twice,    not seen); on cb0d85e's at offset -1 of
                     slice 5 then slice 2                               two passes (the write took neither arm)
===================  =================================================  ==========================================

With ce34080 every offset passes: the lookups at -9 to -2 take the first
arm and those from -1 on the second in both passes on slice 5, and the
next write carries the second arm and clears [8]. The twelve bench entries
of ``design.json``, built in Verilator from the RTL, passed but for
``binv_peak`` (listed), with 41.6 s of summed wall time at -O1.

Protocol case ``older_replay_needs_credit``
-------------------------------------------

The case file placed request 1's response at cycle t + k, where t is the
grant's cycle. Request 2's replay reaches its stage 4 eight edges after the
response is sampled, so it started to wait from t + 4 on and never before
or in the grant's cycle, and from k = -1 request 3's credit replay spent its
credit first, which the specification's section 3.4 allows. The response
now comes at t + k - 8 (bbd90b5). The new case task (8b58517) times the
grant from a credit pulse and a ``CREDITS`` read and fails as not reached
off its timing. It failed at k = 2 to 4 with a credit replay that never
yields, and at every k with the younger waiter replayed first, and passes
at every k on the design.

Sustained back-invalidation rate
--------------------------------

``binv_rate`` now counts four 5,000-cycle windows in a row after its
warm-up and holds each to its bars (7252f16). Its figures are the worst
window's. ``make binv-rate-seeds`` (3995418) runs it over stimulus seeds;
it failed once on a window of 0 and once on two windows against four.

==================  =========  ======  =============  ==========  =========
Run                 Seeds      Pass    Per cycle      Lowest      Refused,
                                                      accepted    worst
==================  =========  ======  =============  ==========  =========
0.64, 12 credits    1 to 40    38      0.637-0.643    0.998       8
0.72, 13 credits    1 to 12    0       0.708-0.715    0.979       103
0.72, 14 credits    1 to 12    7       0.716-0.722    0.994       30
0.72, 16 credits    1 to 12    5       0.715-0.721    0.994       32
0.80, 14 credits    1 to 12    0       0.760-0.768    0.907       467
0.80, 16 credits    1 to 12    1       0.775-0.804    0.963       186
==================  =========  ======  =============  ==========  =========

Seeds 37 and 40 at 0.64 refuse 6 request cycles in window 4 and 8 in window
1. A scratch probe of the response merge (not committed) and the peak probe
found in both one slice at the head of the in-order request port with 0 or
1 lookup credits, its issue held for response credits in 26 of 36 and 39 of
61 traced cycles, its merge queue holding 2 to 4 responses while the merge
carried 10 to 16, 11 mesh credits free, and at most 5 valid retry slots, so
the retry queue's span did not bind. The miss is listed under
``binv-rate-seeds`` in ``signoff/pending``. Sign-off's seed 1 refuses none.

The peak run alone over stimulus seeds 1 to 48 (``make binv-peak-seeds``,
5,000 cycles) passes 35. Seeds 1 to 12 give R40's figures. The lowest is
seed 44 with 0.783 back-invalidations per cycle, 0.974 lookups accepted and
0.976 answered per ns (130 refused cycles), below R40's worst of seed 2.

Layout and coverage on the new RTL
----------------------------------

Both levels were laid out at cb0d85e and signed off whole in the working
build (the bench before the two new tests joined it).

======================  ================  ================
Figure                  Slice             Top
======================  ================  ================
setup, SS               +36.2 ps          +108.4 ps
hold, FF                +6.6 ps           +8.0 ps
IR drop, VDD            0.28%             1.14%
power                   27.9 mW           231.6 mW
======================  ================  ================

The top's record check failed against release 2.1's record on setup slack
(+108.4 against +138.6 ps), wire length and excepted endpoints (512
against 506), which the release run records anew.

With ``binv_peak`` taken out of a scratch copy of the run lists at 42dab38,
sign-off's coverage and mutant checks gave: slice 30 of 30 and 20 of 20,
lines 98.9% (363 of 367), branches 100% (147 of 147); top 29 of 30
(survivor 9) and 20 of 20, lines 98.7% (779 of 789), branches 100% (323
of 323). These are the figures that the pending rows cite.

R43 Release run
===============

The release run was made from a clean clone of main at 6147ec9, with an
empty build folder and the locked limits beside it: ``make signoff
SIGNOFF_FLAGS=--record`` (exit 0, 2,075 s), then each level with
``--release`` on the same build, each with its own output folder, ``make
handoff``, ``make bench-netlists`` and ``make bench-chains``. The CI run of
6147ec9 on another clean clone ran beside it for its first 11 minutes.

Both whole runs are SIGNOFF OPEN with 23 checks passed, every open item a
row of ``signoff/pending``, and the top's ``levels`` check open because the
slice's run is:

=============  ===========================================================
Level          Open items
=============  ===========================================================
``sf_slice``   ``bench`` (``binv_peak``), ``gatesim`` (``binv_peak`` on the
               synthesized and routed netlist), ``coverage``, ``mutants``,
               ``goals`` (two ``binv_peak`` figures)
top            the same, and ``levels`` (the slice's run is open)
=============  ===========================================================

``binv_peak`` fails as in R41: 0.995 lookups answered per ns at seed 1 on
the RTL and on every gate-level start of both netlists. ``binv_rate``
passes all four windows at seed 1 (0.640 per cycle, 0 refused, 0.999
answered in its worst window).

=================================  ===============  ===============
Figure                             R43              R41
=================================  ===============  ===============
slice setup / hold, sign-off       +36.2 / +6.6 ps  +38.5 / +7.2 ps
top setup / hold, sign-off         +105.0 /         +138.6 /
                                   +10.7 ps         +11.0 ps
flat, inside a slice               +36.2 / +8.1 ps  +38.5 / +9.1 ps
flat, across a slice edge          +161.5 /         +196.6 /
                                   +25.7 ps         +31.1 ps
slice IR drop, VDD / VSS           0.28% / 0.27%    the same
top IR drop, VDD / VSS             1.14% / 0.93%    1.14% / 0.94%
slice / top power, workload        27.9 / 231.7 mW  27.9 / 232.0 mW
slice / top synthesized cells      15,937 / 13,215  16,037 / 13,177
slice / top cell area              2,977.3 /        2,976.6 /
                                   2,739.8 um2      2,785.3 um2
DRC, router violations             0 / 0            the same
bench time, slice / top            45.0 / 51.3 s    57.6 / 50.9 s
=================================  ===============  ===============

The top's worst setup path now runs from the register file's request
synchronizer into ``scratch`` (+105.0 ps), and its worst hold path at FF
into the scan input of a register-file flop (+10.7 ps). The slice's
hold at FF (+6.6 ps) is its input ``bresp_entry[4]`` into its pin
register. Both stay above zero with the 10 ps hold uncertainty included.

The release bars allow no listed row, so both levels fail them on these
rows alone: the slice with 24 checks passed and bench, coverage, mutants,
gatesim and goals failed, the top with 24 passed and the same failed with
``levels``. ``make checks`` passed all eight steps inside ``make signoff``:
four-state, Vt share (1.0% SLVT in the routed slice, 3.1% at the top),
withdrawn macro, floorplan (54.2% start, 60.3% placed, 62.0% routed;
channels 4.25 to 4.34 um), scan shift of the slice's chain of 4,228 and
the top's ten chains, flat timing in both modes at SS and FF, and pins
against both pin tables. ``make handoff`` wrote 25 files of both levels
(308.9 MB). ``make bench-netlists`` found all 12 run logs and the port
dumps of ``latency`` and ``binv_peak`` equal on the RTL, the synthesized
and the routed top (14 of 14).

``make eco-base-sums`` wrote ``eco/release_2.3.sums`` from this build, and
the working build, rebuilt from the same commit's design files with the
slice laid out at 92e20b6 and the top at ce34080, equals all 28 files
(``make check-eco-base``).

Not run in R43: sign-off's coverage and mutant checks, which it judges only
while every run passes (R42 gives their figures on the bench of 42dab38
with ``binv_peak`` taken out), and the seed tables, which R42 ran on the
RTL of cb0d85e. That RTL differs from the release only in the register
file's injection logic, which the rate and peak runs do not use.

R44 Measuring chains and CI at 0eaf5d9
======================================

R43's build folder did not survive, so the measuring chains were run again
on the RTL of 0eaf5d9, whose design files are those of 6147ec9: ``make
bench-chains CHECK_THREADS=4`` found each of the 8 measuring runs equal
after other tests and with one more start-up poll read to the run alone
(PASS, 234 s). ``.ci/run`` on a clean clone of 0eaf5d9 with an empty HOME
passed 10 of 10 steps in about 620 s, its bench step showing the listed
``binv_peak`` rows open at both levels.
