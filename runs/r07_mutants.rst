.. ============================================================================
.. r07_mutants.rst  Mutant survivors of the top testbench
.. ============================================================================

============================
R8 Mutant Survivors Answered
============================

The first mutant run of the top testbench (commit c15dcbf, ``signoff run
signoff/snoop_filter.toml --only lock,design,bench,coverage,mutants``, 11
minutes for mutants on 8 cores) caught 24 of 30 mutants over all modules,
against 26 needed, and 15 of 20 in control logic. The survivors sat in pLRU
bits of sets that no run replaced in, in retry slots that no slice's queue
reached, in tracker entry 15 of slice 0, and in the parity repair of slice 0:
the directed runs had used a few slices and sets only.

Each directed scenario now runs in every slice (commit b94043b). The
``full_trackers`` run fills all 24 tracker entries of every slice and sweeps a
replacement through every set, so the reference model checks the pLRU victim
of every set. ``parity`` injects a tag and a state error into every slice,
``credit_burst`` puts a credit waiter into every retry slot of every slice, and
``backpressure`` fills and wraps every slice's retry queue.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
mutants, all modules          24 of 30    29 of 30
mutants, control logic        15 of 20    19 of 20
coverage, lines               pass        705 of 705
coverage, branches            pass        297 of 297
simulated cycles, 12 runs     80,000      107,000
bench time in sign-off        11.1 s      18.8 s
============================  ==========  ==========

Two mutants survive. A response credit counter that is loaded with 4 and
counts down steps 4, 7, 2, 5, 0 under the mutant, which gives the same four
credit pulses in the same cycles, so no output can show it. The other wakes a
waiting retry slot early, and the slot replays and waits again, which only
adds to ``RETRIES``, a count that the datasheet does not fix exactly. Both are
within the bars.
