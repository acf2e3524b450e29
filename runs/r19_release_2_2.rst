.. ============================================================================
.. r19_release_2_2.rst  Bench mended with the design frozen, release 2.2
.. ============================================================================

=========================================
R40 and R41 Release 2.2 Mended Bench
=========================================

Release 2.1 traced the routed top's listed ``binv_peak`` row to the bench
(R38): it dropped ``reg_req`` with a non-blocking write on the ``clk_reg``
edge that samples it, and the simulator ordered that race one way on the
RTL and the synthesized netlist and the other on the routed netlist. Release
2.2 mends the bench with every design file of release 2.1 unchanged, as the
Snoop Filter Architecture Plan, section 15, lays out, and measures which
bound the peak meets. R40 holds the bench's changes and their checks, R41
the release run.

R40 The bench mended
====================

Split of the bench
------------------

``tb/snoop_filter_tb.sv`` keeps the clocks, the drivers, the mesh stop and
link models, the reference model and scoreboard, the checks and the four
measuring runs (``latency``, ``workload``, ``binv_rate``, ``binv_peak``)
with their bars. The directed tests moved unchanged into seven files
(``sf_tb_order``, ``sf_tb_faults``, ``sf_tb_flow``, ``sf_tb_protocol``,
``sf_tb_corners``, ``sf_tb_credits`` and ``sf_tb_credit_races``, all
``.svh``), which ``tb/sf_tb_directed.svh`` includes. That file also holds
the one hook, ``directed_test(name, run, watchdog)``, through which the
measuring part runs every test it does not measure and reads its watchdog.
A directed test is therefore added or changed without an edit of the
measuring part.

The first split left ``stress`` out of the hook, because the hook's list was
taken from the watchdog table, where ``stress`` had no entry. Its run failed
as an unknown test, which the comparison below showed, and ff0ba0b added
it. With that, all twelve run logs of the split bench (8523c39 with
ff0ba0b) equal those of the R39 bench line for line, but for the
simulator's time lines and the line of its ``$finish``.

Survivors of release 2.1, and the mutant figures (BR-2)
-------------------------------------------------------

Three directed tests (``tb/sf_tb_waiters.svh``, 1467c75) answer release
2.1's survivors. Each checks a rule of the specification and was run
against the mutant benches of R39 rebuilt with the new tests, over
stimulus seeds 1 to 4.

=====================  ====================================================  ==================================================
Test                   Rule                                                  Survivor and how it fails
=====================  ====================================================  ==================================================
``tracker_wait_own``   a retry slot's tracker wait ends only on its own      slice 24 (``stage3_freed`` set by any response):
                       entry's response, so four lookups waiting on their    ``RETRIES`` reads 10, expected 4
                       sets beside eight other responses retry once each
``lone_waiter``        one waiting request never draws two credits           slice 23 (group-10 waiter input stuck at 1):
                                                                             slice 0 takes both credits
``wrapped_waiters``    credits go to the oldest asker across slices, with    top 5 (group-28 waiter input stuck at 0): slice
                       slice 7's queue wrapped                               7's first credit goes to slice 3
=====================  ====================================================  ==================================================

Sign-off judges mutants only while every run passes, so both levels' mutant
and coverage figures were taken at 1467c75, before any commit moved a
measuring run's history (``signoff run ... --only
lock,design,bench,coverage,mutants``, each level with its own output):

=========================  =============================  =============================
Check                      Slice                          Top
=========================  =============================  =============================
mutants, all               30 of 30                       29 of 30 (survivor 9)
mutants, control logic     20 of 20                       20 of 20
coverage, lines            98.9% (363 of 367)             98.7% (772 of 782)
coverage, branches         100% (147 of 147)              100% (319 of 319)
=========================  =============================  =============================

Survivor 9 of the top (``credits_owed`` of one slice in the response merge)
stays argued in the README. These are the figures that the mutant and
coverage rows of ``signoff/pending`` cite.

The three changes that move a measuring run's history
-----------------------------------------------------

Each landed as a commit of its own. The table gives the RTL bench's figures
of the top's run list at each commit against R39's bench, all at stimulus
seed 1. The slice's configuration runs the same bench on the same RTL.

====================================  =========  ===========  =============  =============
Figure                                R39        own reset    own streams    race fixed
                                                 (36709cc)    (af781d4)      (4b7781b)
====================================  =========  ===========  =============  =============
``latency``, cycles                   8          8            8              8
``workload`` accepted / answered      1.000 /    1.000 /      1.000 /        1.000 /
per ns                                0.998      0.997        0.997          0.997
``workload`` back-invalidations per   0.202      0.219        0.211          0.211
cycle
``binv_rate`` per cycle               0.640      0.642        0.641          0.641
``binv_rate`` accepted / answered     1.000 /    1.000 /      1.000 /        1.000 /
                                      0.999      1.000        1.000          1.000
``binv_rate`` refused cycles          0          0            0              0
``binv_peak`` per cycle               0.801      0.799        0.800          0.800
``binv_peak`` accepted / answered     1.000 /    1.000 /      0.996 /        0.996 /
                                      1.000      0.998        0.995          0.995
``binv_peak`` refused cycles          0          0            18             18
runs that fail                        none       none         ``binv_peak``  ``binv_peak``
====================================  =========  ===========  =============  =============

* Own reset (36709cc). Each measuring run starts with a reset of both
  domains, taken at the bench's own offset from the register clock so that
  the two clocks' phase is that of time 0, with the partners' and the
  traffic's settings at their defaults. ``binv_peak`` fills the directory
  itself instead of starting from what ``binv_rate`` left, and has a run
  entry of its own, so ``coherence`` and the three new tests join the
  ``mesh_reset`` entry and both levels keep twelve entries.
* Own streams (af781d4). Stimulus, don't-care input bits, the link's
  jitter, the agents' delivery delays, register write data and the
  pass-through words each draw from a stream of their own in the bench
  package (splitmix64, seeded by an FNV-1a hash of +seed, the test's name
  and the purpose). Each test reseeds them, and a measuring run again at
  its reset. The pass-through source alone had drawn nine numbers in every
  cycle, so before this any shift in time moved every later stimulus.
  On this history ``binv_peak`` answers 0.995 lookups per ns with 18
  refused request cycles, below its bar, and stays in as a listed miss.
* Race fixed (4b7781b). ``reg_req`` now falls 1 ns after the ``clk_reg``
  edge, as it already rose, and the mesh-side inputs take their values off
  the mesh edge from copies that the partners set on it. The RTL's history
  moved here as well: every register access now ends one ``clk_reg`` cycle
  later on the RTL too, the late way that R38 saw on the routed netlist,
  and the register samples inside the measuring windows fall elsewhere. No
  measured figure moved, and ``latency`` prints exactly 8 cycles.

The search for other writes on a sampling edge covered every assignment to
the block's inputs in the bench (``grep`` for ``mesh_req_valid``,
``mesh_req_data``, ``mesh_rsp_credit``, ``bi_req_credit``,
``bi_rsp_valid``, ``bi_rsp_data``, ``reg_req``, ``reg_write``,
``reg_addr``, ``reg_wdata``, ``pt_in_data``, ``rst_mesh_n``,
``rst_reg_n``, ``scan_en`` and ``scan_in``). It found the three ``reg_req``
drops and nineteen non-blocking writes on the mesh edge in the mesh stop,
the link and the pass-through source, all now moved. The reset writes
(0.3 of a period after the edge, 1.3 or 2.1 ns after the register edge),
the raising of ``reg_req`` and its fields (1 ns after the edge) were off
the edge already, and the scan inputs are never written.

A window of no cycles and the start-up poll
-------------------------------------------

``workload`` and the back-invalidation runs now fail before any traffic
when their window is zero or fewer cycles; ``+binv_window=0`` and
``+binv_window=-5`` print ``binv_peak: a window of 0 cycles measures
nothing`` (and ``-5``) and BENCH FAIL, as does ``+window=0`` for
``workload``. ``+poll_reads=N`` adds N reads after the start-up poll. In a
scratch copy of the bench of 922dba4 whose register reads drew their
write data from the stimulus stream again, one more poll read moved the
figures of ``workload``, ``binv_rate`` and ``binv_peak``, and ``make
bench-chains`` failed 3 of 8; with the register stream it passes.

Each measuring run alone and after others (BR-1)
------------------------------------------------

``make bench-chains`` runs each measuring run alone, after other tests and
with one more poll read, on the RTL, and compares its figures and errors.

=============  ===============================  ===================  =======
Run            after                            one more poll read   result
=============  ===============================  ===================  =======
``latency``    ``coherence``                    equal                equal
``workload``   ``credit_order``                 equal                equal
``binv_rate``  ``stress``                       equal                equal
``binv_peak``  ``stress``, ``binv_rate``        equal                equal
=============  ===============================  ===================  =======

At 59ffd83 it passed, 8 of 8 equal. On the bench of 1467c75, before the
history moved, it failed 2 of 8: ``workload`` after ``credit_order``
answered 0.997 per ns against 0.998 alone, and ``binv_peak`` after
``stress,binv_rate`` gave 0.801 per cycle against 0.798 alone.

RTL, synthesized and routed top (BR-3, BR-4)
--------------------------------------------

``make bench-netlists`` builds the bench in the simulator on the RTL and on
the top's synthesized and routed netlists, each with the slice as RTL and
the cells' functions from the kit's Liberty, runs every entry of
``design.json`` on each from one random start, and compares the logs but
for the simulator's time lines. For the runs that hold ``latency`` and
``binv_peak`` it also compares dumps of the functional outputs
(``+dump_ports``: credits, mesh responses, back-invalidations, ``reg_ack``
with its data and the pass-through word, each in its valid cycles from the
end of the first mesh reset; no scan output).

On R39's bench and netlists it failed all 14 comparisons: both netlists
started 60 cycles after the RTL. The synthesized netlist differed as well,
unlike in sign-off's gate-level runs, because its models keep the reset
gate before ``request_seen`` as a cell of its own. After the race fix, one
more difference remained in ten runs: the note of how long outputs stayed
active into a mesh reset counted the start-up reset, which meets registers
in whatever state the simulator gave them, and printed 0 or 1 by start
state. The note now leaves out the start-up reset (ceee3e9), while such
outputs still fail the run past the limit of six cycles.

At 59ffd83, on release 2.1's netlists (equal to R41's by the ECO base
sums), all 14 comparisons were equal: twelve run logs and the dumps of
``latency`` (6,271 lines) and ``binv_peak`` (58,164 lines). ``latency``
prints 8 cycles on all three.

``binv_merge_pair``
-------------------

The case's order check passed in the same way whether slice 5's second
back-invalidation was written into the merge's second entry or reached an
empty head in the cycle in which the first left, so a stimulus two cycles
early passed without the case. The test now times a ``CREDITS`` read from
the same register edge as the release and the stream, and slice 5's held
count must read 0 no later than one cycle after its first
back-invalidation leaves, which holds only when the second arrived while
the first still waited (e4a8109). With ``+pair_shift`` of -1 the case is
made; with -3, -2 and +1 to +3 the run fails as not reached; mutant 11 of
the top's draw (second entry never written) fails it with 8
back-invalidations for 9 credits.

The plan asked for a margin of several cycles. The ports cannot give it:
the merge grants one entry a cycle whenever one is pending and does not
wait for link credits, so slice 5's first entry waits at most for the
other seven slices, and a slice's second back-invalidation follows its
first by six cycles (specification, section 2.4). The second thus arrives
two cycles before the first leaves, and the margin stays at two cycles.

Bench time
----------

Most of a cycle's simulation is the design's own evaluation (about 54 to
65%, by ``perf`` on the Verilator build), with 10 to 15% in the evaluation
of its gated clocks' triggers, so the runs' processor time follows their
simulated cycles. The mended bench needs more cycles than R39's, because
``binv_peak`` fills the directory itself (about 9,000 cycles), the three
survivors' tests add about 7,000, and each register access now ends one
``clk_reg`` cycle later. Two commits take it down again without touching a
measuring window or a check:

* dfc52d2: the inputs take their copies on the falling mesh edge, which
  saves a time step in every cycle, and a count of open lookups per line
  lets ``discard_grants`` skip its search over every open lookup, which was
  12 to 15% of the ``full_trackers`` entry. Every run log of the top stayed
  the same but for time lines.
* c21f6b8: multi-set fills go out at once with the same lines, agents and
  order in each set; ``full_trackers`` starts on a 24-credit link, so that
  credits no longer pace its sweep (every slice still holds all 24 entries,
  ``plru`` still checks 8,192 victims, and ``RETRIES`` now reads exactly its
  bound of 32); the ``SCRATCH`` walk of 44 accesses becomes two alternating
  words beside all ones and all zeros; ``stress`` offers 3,000 lookups in
  place of 6,000, with its 30 back-pressure stretches still inside its
  traffic; two protocol cases wait on a 40-cycle round trip or 20 cycles
  where 200 or 40 served no check. A shorter ``mesh_reset`` traffic was
  tried and dropped, because it lost top mutant 108.

The mutants that release 2.1's draws listed against the changed entries
(top 0, 11, 13, 17, 25, 28, 93, 100, 101, 108; slice 0, 1, 14, 18, 96) were
re-run on rebuilt mutant benches and are caught as before.

=====================================  ===========  ===========
Twelve runs, cycles and processor s    Top          Slice
=====================================  ===========  ===========
R39 bench (sign-off, R39)              249,000 /    249,000 /
                                       46.5 s       58.7 s
mended bench before dfc52d2            261,120      261,120
mended bench at c21f6b8                233,585      233,585
summed processor time, R41 sign-off    50.9 s       57.6 s
=====================================  ===========  ===========

Measured one run at a time on the shared machine, the two commits took
the twelve runs' processor time to 76% of the mended bench's at both
levels (66.9 to 50.9 s at the top and 67.6 to 51.6 s in the slice's
configuration, under a load of 2 to 13). R41's whole runs, on a machine
that also ran the three-netlist comparison, summed 50.9 s at the top and
57.6 s in the slice's configuration. The bench time stays over
sign-off's 40 s, and the README lists it as open.

The peak's cause, measured (BR-5)
---------------------------------

``make binv-peak-seeds`` now runs ``binv_peak`` alone in Verilator, from one
build with the sign-off bench's options and the peak probe bound in, and
``make probe-binv-peak`` prints the probe's counts for chosen seeds. Both
fail on a log without figures or counts (seen with a window of 0). On the
mended bench at 59ffd83, on the RTL:

=======  =====  =========  ========  ========  =======  =====
Window   Seed   Per cycle  Accepted  Answered  Refused  Bench
=======  =====  =========  ========  ========  =======  =====
5,000    1      0.800      0.996     0.995     18       FAIL
5,000    2      0.787      0.982     0.985     89       FAIL
5,000    7      0.793      0.994     0.992     31       FAIL
20,000   2      0.797      0.996     0.995     89       FAIL
20,000   6      0.796      0.995     0.994     109      FAIL
=======  =====  =========  ========  ========  =======  =====

The other runs pass: 9 of 12 seeds at 5,000 cycles and 10 of 12 at 20,000,
where R34's old bench passed 10 and 9. At 20,000 cycles most passing seeds
also refuse some request cycles (13 to 60). Seed 2's two windows share one
history. For each failing run the probe gives the slice that refuses first
and its state in the 1,000 cycles before and while it refuses:

====================================  ==========  ==========  ==========  ===========
Count                                 Seed 1      Seed 2      Seed 7      Seed 6,
                                      (5,000)     (both)      (5,000)     20,000
====================================  ==========  ==========  ==========  ===========
first refusal, cycle of the window    3,786       4,447       4,665       7,697
refusing slice, and why               5, no       0, no       0, no       4, no
                                      response    retry       retry       response
                                      credit      slot        slot        credit
retry slots valid / span at refusal   10 / 23     9 / 64      21 / 64     10 / 25
busy tracker entries, mean before     22.6        21.0        22.8        19.3
all 24 busy, share of cycles before   8.9%        4.5%        12.2%       0.7%
slots waiting for an entry, before    17.6        3.8         11.2        0.6
both credits held, share before       8.5%        2.9%        2.4%        7.7%
ask to grant, mean before             3.9         4.6         3.9         6.5
grant to spend, mean before           7.2         6.1         5.9         7.5
entry idle from free to allocation    13.5        29.9        11.6        74.0
replacing lookups per cycle before    0.085       0.111       0.119       0.099
span while refusing, mean             27.1        63.9        63.7        57.1
====================================  ==========  ==========  ==========  ===========

An entry is held 207.5 cycles from allocation to free, not the plan's
T + 17 = 217, so a slice sends at most 24 / 207.5 = 0.116 per cycle. The
derivation's two candidates were tested on these counts, and neither binds
alone. All 24 entries were busy in only 0.7 to 12.2% of the cycles before a
refusal, and a slice held both credits in at most 8.5% of them, with a
grant 3.9 to 6.5 cycles after its ask. What binds is the retry queue's
ring. Its head moves on only past finished slots, so a head slot that
waits about 207 cycles for its set's pending back-invalidation lets new
retries use up the 64-slot span behind it while only 9 to 21 slots are
valid. The issue then holds for want of a retry slot, the slice's eight
lookup credits run out, and the in-order request port refuses for every
slice (seeds 2 and 7). At seeds 1 and 6 the slice first lacks response
credits, and its span fills while it refuses. At seeds 1 and 7 the
refusing slice had drawn more than its share of replacing lookups and
carried 11 to 18 of them waiting for an entry, as the derivation expects,
but the port stopped on the ring, not on the entries.

Seeds 13 to 36 were run once and are recorded only as counts, so that
release 2.3's final figures on them stay held out: 18 of 24 pass at 5,000
cycles and 17 of 24 at 20,000.

R41 Release run
===============

The release run was made from a clean clone of main at 922dba4, with an
empty build folder and the locked limits beside it, so that every whole
run's lock check applied: ``make signoff SIGNOFF_FLAGS=--record``, then
each level with ``--release`` on the same build, the slice first and each
with its own output folder, then ``make checks``, ``make handoff``, ``make
check-eco-base``, ``make bench-netlists`` and ``make bench-chains``.

A first attempt at 1901b17 stopped after the slice's whole run: with
``binv_peak`` failing, sign-off takes none of its figures, so the slice's
goals on the peak's back-invalidations per cycle and lookups accepted per
ns found no figure and failed the run (SIGNOFF FAIL, 23 passed, failed:
goals). 922dba4 lists these goals at both levels with the figures that the
run prints, and the release was run again from a new clone.

Both whole runs wrote their figures with ``--record`` into
``runs/signoff.csv`` of the clone, which is committed. Both are SIGNOFF
OPEN with 23 checks passed; every open item is a row of
``signoff/pending``, and the top's ``levels`` check is open because the
slice's run is:

=============  ===========================================================
Level          Open items
=============  ===========================================================
``sf_slice``   ``bench`` (``binv_peak``), ``gatesim`` (``binv_peak`` on the
               synthesized and routed netlist), ``coverage``, ``mutants``,
               ``goals`` (two ``binv_peak`` figures)
top            the same, and ``levels`` (the slice's run is open)
=============  ===========================================================

``binv_peak`` fails in the same cycle with the same message on the RTL and
on every gate-level start of both netlists: ``ERROR 1 at cycle 15995
(binv_peak): binv_peak: 0.995 lookups answered per ns, below 1.00``.

=================================  ===============  ===============
Figure                             R41              R39
=================================  ===============  ===============
slice setup / hold, sign-off       +38.5 / +7.2 ps  the same
top setup / hold, sign-off         +138.6 /         the same
                                   +11.0 ps
slice IR drop, VDD / VSS           0.28% / 0.27%    the same
top IR drop, VDD / VSS             1.14% / 0.94%    the same
slice / top power, workload        27.9 / 232.0 mW  28.0 / 232.2 mW
slice / top cell area              2,976.6 /        the same
                                   2,785.3 um2
DRC, router violations             0 / 0            the same
=================================  ===============  ===============

The power moved with the workload's history, since its run now starts from
its own reset. ``make bench-netlists`` and ``make bench-chains`` passed on
R41's build as at 59ffd83: 14 of 14 comparisons equal, and 8 of 8 chained
runs equal to the run alone.

The release bars allow no listed row, so both levels fail them on these
rows alone: the slice with 24 checks passed and bench, coverage, mutants,
gatesim and goals failed, the top with 24 passed and the same failed with
``levels``. ``make checks`` passed all eight steps after ``make signoff``
(flat timing +38.5 / +9.1 ps inside a slice and +196.6 / +31.1 ps across
its edge, as in R39; both levels' scan chains shifted without a wrong
bit), and again after the release bars. ``make handoff`` wrote the 25
views of both levels, 310.4 MB with their manifest, and ``make
check-eco-base`` found all 28 files of the rebuilt release equal to
``eco/release_2.1.sums``, so no design file or layout moved in release
2.2.
