.. ============================================================================
.. r14_closure_release.rst  Whole runs after the closure fixes, release run
.. ============================================================================

=============================================
R22 to R24 Whole Runs and the 1.0 Release Run
=============================================

R22 Whole run with the ECO stage and the directed tests
=======================================================

Commit d8174bd adds the ECO stage (R20) and the directed mutant tests (R18)
to the state of R19. ``make signoff`` ran on the build folder of R19. A
changed router check reran both layouts from the floorplan, and both
whole sign-off runs ran afresh. Both levels gave SIGNOFF PASS, every own
check passed, and the run took 66 minutes. The ECO stage found nothing to
repair at either level, and every layout figure equals that of R19.

The table gives what changed against R19. Every other figure is the same.

===============================  ====================  ====================
Figure                           ``sf_slice``          ``snoop_filter``
===============================  ====================  ====================
verdict                          PASS, 29 checks       PASS, 30 checks
mutants, all                     30 of 30              29 of 30, 1 set aside
mutants, control                 20 of 20              20 of 20
coverage, lines and branches     335 of 335, 144/144   715 of 715, 303/303
===============================  ====================  ====================

R23 Clean run at 1d4d70c, failed on the record
==============================================

Commit 1d4d70c adds the bench run ``binv_rate`` (R21) to the state of R22.
``make signoff`` ran in a fresh checkout with an empty build folder. Both
layouts were rebuilt and the slice's whole run passed every check but one:

::

   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_binv_rate_answered_per_ns, bench_binv_rate_lookups_per_ns, bench_binv_rate_per_cycle
   SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The new run prints three figures that the sign-off record did not hold,
because its bench had been run only with ``--only lock,design,bench``,
which leaves the record check out. ``make signoff`` stopped at the slice,
so the top was not judged. Every other figure equals that of R22. Commit
56c4de6 adds the three figures of both levels to ``runs/signoff.csv``,
written by ``signoff run --only lock,design,bench --record`` at each level.

R24 Release run of version 1.0 at 56c4de6
=========================================

Commit 56c4de6 is release 1.0. ``make signoff`` ran in a fresh checkout with
an empty build folder, from 15:07:57 to 16:20:52 UTC (73 minutes). It built
both levels through the ECO stage, fill, GDS and views, gave SIGNOFF PASS
for the slice and then for the top, and ran every own check. The release
bars (``signoff run --release``) were then applied on the same build, each
level with its own output folder: the slice's run
(``build/signoff/release_slice``, 20 minutes) started once the slice's plain
run had passed and overlapped the top's plain run, and the top's run
(``build/signoff/release_top``, 23 minutes) started once the top's plain run
had passed. ``make handoff`` then collected both levels' 23 views with their
manifest in 4 seconds. Both release runs gave SIGNOFF PASS with nothing
open, and ``signoff/pending`` is empty. From the start of ``make signoff``
to the end of the top's release run took 80 minutes.

The ECO stage found no violation at either level and left both routed
databases unchanged. Every figure equals that of R19 and R22. The table
gives the release figures of both levels.

===============================  ======================  ======================
Figure                           ``sf_slice``            ``snoop_filter``
===============================  ======================  ======================
plain run, release run           PASS, PASS (29 checks)  PASS, PASS (30 checks)
die area, locked goal            7,699.4 of 7,700 um2    71,317.9 of 71,400 um2
setup, SS                        +54.7 ps                +112.4 ps
hold, FF                         +8.9 ps                 +9.8 ps
TNS, setup and hold              0                       0
static IR drop, VDD / VSS        0.28% / 0.27%           1.41% / 1.07%
power, workload                  29.0 mW                 239.6 mW
cells synthesized, routed        16,838, 18,730          11,853, 16,077
clock latency, skew              169.3 ps, 16.4 ps       318.2 ps, 13.4 ps
global route overflow            0                       0
DRC markers judged               0                       0
mutants, all and control         30 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines and branches     100%, 100%              100%, 100%
latency, workload                8 cycles, 1.000/0.997   8 cycles, 1.000/0.997
binv_rate                        0.641, 0.999/0.996      0.641, 0.999/0.996
===============================  ======================  ======================

The bench rows give lookups accepted and answered per ns, and for
``binv_rate`` the back-invalidations per cycle first. The layout stages
took 2 minutes for the slice and 10 for the top, 7.4 of them in the top's
detailed routing. The own checks of ``make checks`` gave these results.

=====================  ======  ====================================================
Check                  Time    Result
=====================  ======  ====================================================
``check-xstate``       6 s     no unknown control output after reset
``check-vt``           1 s     SLVT at most 35% at every level
``check-withdrawn``    23 s    no 256x128 macro in any list, netlist, DEF, LEF or GDS
``check-floorplan``    34 s    placed and routed slice and top pass
``check-scan-slice``   79 s    one chain of 4,088 registers, 0 wrong bits
``check-scan-top``     225 s   ten chains shifted without a wrong bit
``check-flat-timing``  578 s   +54.7/+8.9 ps inside a slice, +203.7/+41.8 ps across
=====================  ======  ====================================================

Nothing was skipped. The run's records are not committed (logs and
reports stay in the build folder), and the figures above are typed in
from ``report.json`` of each run and from the checks' summaries.
