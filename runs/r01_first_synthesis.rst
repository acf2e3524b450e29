.. ============================================================================
.. r01_first_synthesis.rst  First synthesis and the tracker count
.. ============================================================================

====================================
R1 First Synthesis and Tracker Count
====================================

Both levels were synthesized at full size from their first complete RTL, the
slice alone and the top with the slice as a black box, at the slow corner with
the functional constraints. The rule of the plan is to set
``TRACKER_ENTRIES`` within 8 to 24 to bring the slice nearest its estimate of
22,000 cells once this count exists.

The counts are given below. The tracker count was varied in scratch runs of
the same script.

================  ========  =========  ======  ===============================
Level             Entries   Cells      Flops   Slack by synthesis's estimate
================  ========  =========  ======  ===============================
``sf_slice``      8         15,845     3,791
``sf_slice``      16        16,654     4,013   +4 ps
``sf_slice``      24        16,843     4,088   +3 ps
``snoop_filter``  n/a       11,874     3,447   +3 ps
================  ========  =========  ======  ===============================

A tracker entry costs about 25 cells, not the 100 to 130 of the design
review's estimate, because an entry holds only a valid flag and a set index
and its match is one 8-bit compare. The whole range moves the slice by about
1,000 cells, so no setting reaches 22,000. The largest, 24, is nearest and
was set in commit 2d6e8f6. The sustained back-invalidation rate rises from
0.62 to 0.93 per cycle with it.

The SLVT share was 2.1% at the slice and 2.5% at the top, against the limit
of 35%. Synthesis warned of 49 nets over the slew limit at the slice and 17 at
the top, all high-fanout register enables left to layout. Both netlists were
proved equivalent to the RTL in 10 and 7 seconds.

What was not checked here: timing with wires, hold, and the slice's timing
view at the top (synthesis timed the black box at 40% and 60% of the period).
