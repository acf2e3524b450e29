.. ============================================================================
.. index.rst  Table of layout and sign-off runs
.. ============================================================================

==========
Run Table
==========

Each row is one run of a level, named by the commit whose files it built.
Slack is in ps at SS for setup and at FF for hold, from the flow's own report
unless the row says sign-off. Area is the standard-cell area without taps and
fill. A record of each run that decided something stands beside this table.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 12 8 6 10 8 6 9 15

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - R1
     - 6ff13b9
     - both
     - synthesis
     - +4
     - 0
     - not timed
     - n/a
     - n/a
     - 2,404 / 1,767
     - ``r01_first_synthesis.rst``
   * - R2
     - 95fe82d
     - sf_slice
     - placement
     - +77.1
     - 0
     - -11.7 ideal
     - n/a
     - n/a
     - 2,387.5
     - ``r02_slice_route.rst``
   * - R3
     - 2669569
     - sf_slice
     - GDS, 16 entries
     - +62.4 sign-off
     - 0
     - +6.5 sign-off
     - 0
     - 0
     - 2,921
     - ``r02_slice_route.rst``
   * - R4
     - 4faee77
     - sf_slice
     - GDS, full sign-off
     - +50.1 sign-off
     - 0
     - +7.0 sign-off
     - 0
     - 0
     - 2,946.5
     - ``r03_slice_signoff.rst``
   * - R5
     - 678c06e
     - snoop_filter
     - placement
     - +25.7
     - 0
     - -9.8 ideal
     - n/a
     - n/a
     - 2,199.1
     - ``r04_top_place.rst``
   * - R6
     - c15dcbf
     - sf_slice
     - GDS, full sign-off
     - +50.1 sign-off
     - 0
     - +7.0 sign-off
     - 0
     - 0
     - 2,946.5
     - ``r05_slice_signoff2.rst``
   * - R7
     - 51354e2
     - snoop_filter
     - GDS, full sign-off
     - +128.4 sign-off
     - 0
     - +10.0 sign-off
     - 0
     - 0
     - top cells 16,552
     - ``r06_top_route.rst``
   * - R8
     - b94043b
     - snoop_filter
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r07_mutants.rst``
   * - R9
     - cc8bf64
     - sf_slice
     - GDS, power, ir, slack, routing
     - +54.7 sign-off
     - 0
     - +8.9 sign-off
     - 0
     - 0
     - slice
     - ``r08_slice_ir.rst``
   * - R10
     - 00e7fe7
     - snoop_filter
     - GDS, power, ir, slack, grid
     - +106.7 sign-off
     - 0
     - +10.0 sign-off
     - 0
     - 0
     - 2,408.5
     - ``r09_top_grid.rst``
   * - R11
     - 7dd0da8
     - sf_slice
     - full sign-off, record missing
     - +54.7 sign-off
     - 0
     - +8.9 sign-off
     - 0
     - 0
     - 2,925.2
     - ``r10_full_signoff.rst``
   * - R12
     - 1672f4d
     - snoop_filter
     - full sign-off, FAIL
     - +106.7 sign-off
     - 0
     - +10.0 sign-off
     - 0
     - 0
     - 2,408.5
     - ``r10_full_signoff.rst``
   * - R13
     - 5aa1699
     - snoop_filter
     - GDS, electrical, slack, ir
     - +112.4 sign-off
     - 0
     - +9.8 sign-off
     - 0
     - 0
     - 2,404.3
     - ``r10_full_signoff.rst``
   * - R14
     - 54a16c3
     - sf_slice
     - full sign-off, PASS
     - +54.7 sign-off
     - 0
     - +8.9 sign-off
     - 0
     - 0
     - 2,925.2
     - ``r10_full_signoff.rst``
   * - R15
     - e6c8711
     - snoop_filter
     - full sign-off, PASS
     - +112.4 sign-off
     - 0
     - +9.8 sign-off
     - 0
     - 0
     - 2,404.3
     - ``r10_full_signoff.rst``
   * - R16
     - e6c8711
     - both, flat
     - flat timing
     - +54.7
     - 0
     - +8.9
     - n/a
     - n/a
     - n/a
     - ``r10_full_signoff.rst``
   * - R17
     - a316c86
     - both
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r10_full_signoff.rst``
   * - R18
     - e5dafbb
     - both
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r11_mutant_tests.rst``
   * - R19
     - 1eb08bf
     - both
     - ``make signoff`` from empty, SIGNOFF PASS both
     - +54.7 / +112.4 sign-off
     - 0
     - +8.9 / +9.8 sign-off
     - 0
     - 0
     - 2,925.2 / 2,404.3
     - ``r12_rebuild_and_eco.rst``
   * - R20
     - 5fe7cfb
     - both
     - ECO stage on the routed layouts of R19
     - +44.0 / +101.2
     - 0
     - +9.2 / +10.2
     - n/a
     - 0
     - unchanged
     - ``r12_rebuild_and_eco.rst``
   * - R21
     - 627b9b7
     - snoop_filter
     - bench ``binv_rate``, 8 to 64 link credits
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r13_binv_rate.rst``
   * - R22
     - d8174bd
     - both
     - ``make signoff`` with the ECO stage, SIGNOFF PASS both
     - +54.7 / +112.4 sign-off
     - 0
     - +8.9 / +9.8 sign-off
     - 0
     - 0
     - 2,925.2 / 2,404.3
     - ``r14_closure_release.rst``
   * - R23
     - 1d4d70c
     - sf_slice
     - ``make signoff`` from empty, slice FAIL on the record check
     - +54.7 sign-off
     - 0
     - +8.9 sign-off
     - 0
     - 0
     - 2,925.2
     - ``r14_closure_release.rst``
   * - R24
     - 56c4de6
     - both
     - release 1.0: ``make signoff`` from empty and ``--release``, SIGNOFF PASS both
     - +54.7 / +112.4 sign-off
     - 0
     - +8.9 / +9.8 sign-off
     - 0
     - 0
     - 2,925.2 / 2,404.3
     - ``r14_closure_release.rst``
   * - R25
     - 4041971
     - both
     - bench ``poison_second_fault`` on release 1.0's RTL, FAIL at bits 24 to 29 and 31
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r15_release_1_1.rst``
   * - R26
     - 75bafee
     - sf_slice
     - first functional ECO, sign-off without function, FAIL on ``frozen``
     - +51.9 sign-off
     - 0
     - +9.0 sign-off
     - 0
     - 0
     - 2,935.9
     - ``r15_release_1_1.rst``
   * - R27
     - afd05a5, 54679f8
     - both
     - patched slice whole run, SIGNOFF PASS; top without the decks, all 28 pass
     - +54.7 / +112.4 sign-off
     - 0
     - +9.0 / +9.8 sign-off
     - 0
     - 0
     - 2,935.9 / 2,404.3
     - ``r15_release_1_1.rst``
   * - R28
     - 8100e24
     - both
     - release 1.1: ``make signoff`` from empty and ``--release``, SIGNOFF PASS both
     - +54.7 / +112.4 sign-off
     - 0
     - +9.0 / +9.8 sign-off
     - 0
     - 0
     - 2,935.9 / 2,404.3
     - ``r15_release_1_1.rst``
   * - R29
     - 713964b
     - both
     - bench ``binv_rate`` (exact acceptance) and ``binv_peak`` on release 1.1's RTL, FAIL at 0.999 and 0.742
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r16_release_2_0.rst``
   * - R30
     - dafe8ab, a6146f7
     - both
     - release 2.0 bench on release 1.1's RTL (FAIL where a slice holds two) and on release 2.0's RTL of dce19a0 (all pass but ``credit_recall``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r16_release_2_0.rst``
   * - R31
     - f48380b, 1b9ac79
     - both
     - RTL freeze of release 2.0 (response merge turn, RM-1, credit replay order, RV-3), bench all pass, rate table; first layouts of both levels in a working build
     - +88.0 slice
     - 0
     - +9.9 slice
     - 0
     - 0
     - 7,699.4 / 71,317.9
     - ``r16_release_2_0.rst``
   * - R32
     - 5bc5d01
     - both
     - release run of 2.0 from an empty build: slice SIGNOFF OPEN (record listed); top gatesim FAIL on the routed netlist (binv_peak answered 0.994); release bars and hand-off not reached
     - +46.3 slice
     - 0
     - +6.5 slice
     - 0
     - 0
     - 7,699.4 / 71,317.9
     - ``r16_release_2_0.rst``
   * - R33
     - b34f09d
     - both
     - spare cells, release 1.1 pins and aligned slice straps on the folded RTL; GDS both, ``--only`` sign-off runs pass
     - +41.4 / +131.9 sign-off
     - 0
     - +9.7 / +11.0 sign-off
     - 0
     - 0
     - 2,955.4 / 2,494.1
     - ``r16_spares_pins_straps.rst``
   * - R34
     - b6e2565, d2df4fd
     - both
     - ``binv_peak`` over 12 seeds (10 of 12 pass at 5,000 cycles, 9 of 12 at 20,000); top routed with a strap over every slice VDD pin, no marker
     - +118.7 top
     - 0
     - +10.3 top
     - 0
     - 0
     - 2,779.0 top
     - ``r17_release_2_0_close.rst``
   * - R35
     - f14a2cf
     - both
     - whole runs with ``--record``: slice SIGNOFF PASS; top 28 passed, gatesim ``binv_peak`` on the routed netlist FAIL (answered 0.994); flat timing failed on the spare flops' clocks (fixed in c1cf1be)
     - +46.3 / +125.3 sign-off
     - 0
     - +6.5 / +10.2 sign-off
     - 0
     - 0
     - 3,201.8 / 2,809.3
     - ``r17_release_2_0_close.rst``
   * - R36
     - c1cf1be
     - both
     - release run of 2.0 from an empty build: slice SIGNOFF PASS and release bars PASS; top SIGNOFF OPEN (29 passed, gatesim ``binv_peak`` listed), release bars FAIL on that row; own checks pass; hand-off after 28daa85
     - +46.3 / +125.3 sign-off
     - 0
     - +6.5 / +10.2 sign-off
     - 0
     - 0
     - 3,201.8 / 2,809.3
     - ``r17_release_2_0_close.rst``
   * - R37
     - 456d092
     - both
     - bench runs ``credit_flags`` and ``binv_merge_pair`` on R36's build: top mutants 29 of 30 and 20 of 20, gate-level runs as in R36
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r17_release_2_0_close.rst``
   * - R38
     - d26cb24 to cacdfd9
     - slice, both
     - release 2.1's trials at placement (grouped age searches, gated word registers, high synthesis effort), the equivalence proof with release 2.0, and whole runs with ``--record`` at cacdfd9: slice SIGNOFF PASS; top SIGNOFF OPEN on the listed gatesim ``binv_peak`` row; own checks pass
     - +38.5 / +138.6 sign-off
     - 0
     - +7.2 / +11.0 sign-off
     - 0
     - 0
     - 2,976.6 / 2,785.3
     - ``r18_release_2_1.rst``
   * - R39
     - 7dd9bc0
     - both
     - release run of 2.1 from an empty build: slice SIGNOFF PASS and release bars PASS; top SIGNOFF OPEN (28 passed, gatesim ``binv_peak`` listed), release bars FAIL on that row; own checks pass; hand-off and ECO base sums
     - +38.5 / +138.6 sign-off
     - 0
     - +7.2 / +11.0 sign-off
     - 0
     - 0
     - 2,976.6 / 2,785.3
     - ``r18_release_2_1.rst``
   * - R40
     - 8523c39 to 1901b17
     - both
     - release 2.2's bench: split, survivors' tests with both levels' mutants and coverage at 1467c75 (slice 30 of 30, top 29 of 30, 20 of 20 each), own reset, own streams, race fixed, chains and three-netlist comparisons pass, peak seed table and probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r19_release_2_2.rst``
   * - R41
     - 922dba4
     - both
     - release run of 2.2 from an empty build with the lock beside it: both levels SIGNOFF OPEN, 23 passed each, open only on the listed binv_peak rows (bench, gatesim, goals) and the coverage and mutant checks it stops, and the top's levels check; three-netlist and chain comparisons pass
     - +38.5 / +138.6 sign-off
     - 0
     - +7.2 / +11.0 sign-off
     - 0
     - 0
     - 2,976.6 / 2,785.3
     - ``r19_release_2_2.rst``
   * - R42
     - 92e20b6 to 6147ec9
     - both
     - release 2.3's changes: injection mended in the slice and the register file (inject_rewrite and inject_rearm fail on the earlier RTL), protocol case older_replay_needs_credit for k = -4 to 4, binv_rate over four windows (38 of 40 seeds pass), peak over 48 seeds (35 pass), link depths measured; working layout at cb0d85e signed off whole; coverage and mutants at 42dab38 with binv_peak out (slice 30 of 30, top 29 of 30)
     - +36.2 / +108.4 sign-off
     - 0
     - +6.6 / +8.0 sign-off
     - 0
     - 0
     - 2,977.3 / n/a
     - ``r20_release_2_3.rst``
   * - R43
     - 6147ec9
     - both
     - release run of 2.3 from an empty build with the lock beside it: both levels SIGNOFF OPEN, 23 passed each, open only on the listed binv_peak rows and the coverage and mutant checks it stops, and the top's levels check; release bars fail on those rows (24 passed each); own checks, hand-off, three-netlist comparison pass; ECO base sums of 2.3
     - +36.2 / +105.0 sign-off
     - 0
     - +6.6 / +10.7 sign-off
     - 0
     - 0
     - 2,977.3 / 2,739.8
     - ``r20_release_2_3.rst``
   * - R44
     - 0eaf5d9
     - both
     - measuring chains again on the RTL (8 of 8 equal) and CI of a clean clone (10 of 10), after R43's build was lost; design files those of 6147ec9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r20_release_2_3.rst``
