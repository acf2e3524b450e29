.. ============================================================================
.. r03_slice_signoff.rst  First full sign-off run of the slice
.. ============================================================================

===================================
R4 First Full Sign-off of the Slice
===================================

The 24-entry slice was rebuilt from synthesis to GDS and views
(``make synth-slice slice-handoff``, 2 min 44 s on 8 threads) and given a
whole ``signoff run signoff/sf_slice.toml`` in 19 minutes. The layout and
timing groups passed on the first run. The verdict was FAIL, on the checks
that need a passing bench and on two configuration items.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
placement, grid, macros     pass
routing, drc, lvs           pass (11,123 markers of 9 rules that stock blocks break
                            too are not judged)
slack, clocks, electrical   pass, setup +50.1 ps, hold +7.0 ps
corners, parasitics, sdc    pass
equiv, rtl, crossings       pass
structure                   fail: 5 reserved response bits are constant
bench, coverage, mutants    fail: the workload run did not pass at this commit
gatesim                     fail: the bench judged an output in cycle 3, inside the
                            reset window, from random starts
power, ir                   error: need a passing workload run
record                      error: ``runs/signoff.csv`` has no row yet
==========================  ==========================================================

The structure miss is answered by an ``[[allow]]`` entry with the datasheet's
reason (commit 4faee77). The bench misses belong to the testbench, which was
still being completed, and to its reset-window judging, which must wait for
the fourth clock edge of the reset as the datasheet now says. Power and IR
drop were therefore not measured on this run.
