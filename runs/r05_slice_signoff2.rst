.. ============================================================================
.. r05_slice_signoff2.rst  Second full sign-off run of the slice
.. ============================================================================

====================================
R6 Second Full Sign-off of the Slice
====================================

The slice layout of R4 was signed off again once the testbench passed (commit
c15dcbf, ``signoff run signoff/sf_slice.toml -j 4``, 32 minutes). Every
function, logic, timing and layout check passed, including gate-level
simulation of the synthesized and final netlists from random starts, coverage,
power and DRC. Three checks failed.

==========  ====================================================================
Check       Result
==========  ====================================================================
ir          VDD 0.743% (5.2 mV) and VSS 0.706% against 0.5%, both at the retry
            macro ``u_retry_queue.u_store.u_ram`` (4.72, 21.384 um)
mutants     20 of 30 caught in all modules (66.7%, at least 85% needed); the
            slice's configuration ran the workload run alone
record      no row in ``runs/signoff.csv`` yet
==========  ====================================================================

The figures of the run are given below.

======================  ==============
Figure                  Value
======================  ==============
setup slack             +50.1 ps
hold slack              +7.0 ps
power, workload         28.9 mW
cell area               2,946.5 um2
wire length             117,330 um
synthesized cells       16,838
======================  ==============

The IR drop sits at the macros because each 8.36 um macro is crossed by only
one or two M5 straps of each net at the 5.4 um pitch, so its current enters
through a few vias and runs along the macro's thin M4 supply bars. The
measured 28.9 mW per slice is nearly twice the 15 mW that the top's first IR
estimate assumed.

The mutant miss was answered in two ways: the slice now runs all twelve bench
runs (commit after c15dcbf), and the bench's directed runs were extended to
every slice (R8).
