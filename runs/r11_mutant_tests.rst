.. ============================================================================
.. r11_mutant_tests.rst  Directed tests for the mutant survivors
.. ============================================================================

===========================================
R18 Directed Tests for the Mutant Survivors
===========================================

The mutant draws of R17 left six survivors in the slice and two in the top.
Read against the RTL, three of the slice's add tag writes that change
nothing: a ``SNOOP_SHARED`` hit on a shared way 3 (``change_way``), a
``RD_OWN`` hit by the owner on way 2 (``change_way``), and a write intent
for every lookup that is not held (``write_intent``). Each only holds later
lookups of the slice back by a cycle. The other three needed states that no
run reached: retry slot 62 compares its set with set bit 5 of a new lookup
forced to 0, slot 23 never writes its credit-wait flag, and tracker entry 23
never loads its set. In the top, slot 15 of slice 4 clears its tracker wait
in a cycle without a response to its entry, which adds replays, and slice
5's count of initial response credits steps 4, 7, 2, 5, 0.

Five directed tests now catch seven of them. Each is chained onto an
existing run in ``design.json`` and ``designs/sf_slice.json``, so the bench
keeps twelve runs. The figures they check are stated in sections 6.1, 6.2
and 7 of the interface datasheet. The last column gives the mutants'
numbers in each draw's ``mutants/mutants.csv``.

================  ============  ============================================  ==============
Test              Chained onto  Checked at the ports                          Catches
================  ============  ============================================  ==============
``quiet_hits``    backpressure  96 bursts of four lookups that write no tag,  slice 22, 29,
                                to one slice in consecutive cycles, each      105
                                answered in exactly 8 cycles
``near_sets``     mesh_reset    waiters on sets 74 and 181 in every retry     slice 27
                                slot in turn, while lookups to the sixteen
                                sets one bit away are answered in 8 cycles
``tracker_sets``  parity        all 24 tracker entries of every slice         slice 103
                                pending, lookups to their sets wait, lookups
                                to sets 0 and 255 take 8 cycles
``credit_slots``  reset_skew    after a mesh reset, slot 23 holds a tracker   slice 102
                                waiter (a replacement still finds the held
                                credit) or a credit waiter (four credits go
                                by age)
``wake_slots``    reset_skew    a lone waiter in each of the 64 slots of      top 105
                                every slice is answered 11 cycles after its
                                response and counts once in ``RETRIES``
================  ============  ============================================  ==============

Each mutant was also applied by hand to a copy of the RTL outside the
repository and run with the chained test, with registers starting at all
ones as the mutant runs do: every one failed, and the real RTL passed from
zeros, all ones and two random starts. ``credit_slots`` covers both starting
values of slot 23's flag, the even slices catching it at one and the odd
slices at zero.

Build time
==========

Verilator inlines every task and function of the bench into its one test
process, and unrolls every loop whose bound is a constant, a local variable
or an argument, so each iteration gets its own copy of the inlined calls.
A first draft of these tests looped over slices and ways with constant
bounds and doubled the generated C++ (93.3 MB, verilation 44.9 s). Built
outside sign-off with every file unoptimised, its compile took 357 s
against 90 s for the bench before. The new tests therefore bound such loops
by module variables, and so do the existing loops over slices and ways,
which leaves every unchanged run's output line for line as it was.

The table compares the slice's runs before (commit 1eb08bf, out
``build/signoff/mut_slice_before``), with the tests alone (85b2fef,
``mut_slice_after2``) and final (e5dafbb, ``mut_slice_final``). The compile
times come from copies of the three runs' ``obj`` folders rebuilt side by
side with the bench's own make command, the verilation times from its
Verilator command run side by side.

===============================  ==========  ==========  ==========
Figure                           1eb08bf     85b2fef     e5dafbb
===============================  ==========  ==========  ==========
generated C++                    48.7 MB     50.7 MB     31.3 MB
verilation                       24.4 s      25.7 s      17.9 s
compile, side by side            162.6 s     165.5 s     105.1 s
bench build in the sign-off run  168 s       204 s       83 s
twelve runs, CPU summed          19.7 s      22.5 s      20.6 s
simulated time, twelve runs      136 us      148 us      148 us
mutants caught, slice, all       27 of 30    30 of 30    30 of 30
mutants caught, slice, control   17 of 20    20 of 20    20 of 20
===============================  ==========  ==========  ==========

The sign-off build of 85b2fef ran under a load of about 30 on 15 cores, so
its 204 s is not comparable with the other two.

The top's draw (``mut_top_before`` at 1eb08bf, ``mut_top`` at 85b2fef and
``mut_top_final`` at e5dafbb) went from 29 of 30 and 19 of 20 to 29 of 30
and 20 of 20, with lines and branches still 715 of 715 and 303 of 303
covered.

Survivor left
=============

One mutant of the top survives and no test can catch it. It inverts bit 2
of the operand in ``credits_owed - 3'd1`` for slice 5 in
``sf_response_merge``, so after reset loads 4 the count steps 4, 7, 2, 5, 0
where the design steps 4, 3, 2, 1, 0. The count holds while an entry leaves
the slice's queue, otherwise steps until it reaches 0, and only its test
against 0 reaches an output (``rsp_credit``). The mutant's states pair one
to one with the design's, with the same number of steps left to 0, so from
every reset both send the same credit pulses in the same cycles under any
input sequence. Before the first reset the count is unknown in both, and no
port accepts a transfer then.

Not run: gate-level runs, coverage of the slice's draw and whole sign-off
of either level. R14 and R15 stay the levels' sign-off.
