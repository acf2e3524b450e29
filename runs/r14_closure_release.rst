.. ============================================================================
.. r14_closure_release.rst  Whole runs after the closure fixes, release run
.. ============================================================================

======================================
R22 Whole Run and R23 Release Run, 1.0
======================================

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
