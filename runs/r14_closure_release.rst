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
