.. ============================================================================
.. r04_top_place.rst  Top floorplan and placement
.. ============================================================================

==============================
R5 Top Floorplan and Placement
==============================

The top was floorplanned with the routed slice's abstract (61.992 x 124.2 um)
placed eight times in two rows about the spine, the north row mirrored, and
placed with the slice's slow and fast timing views. The spine was sized from
the synthesized cells plus the scan swap (2,018 um2) at 40% over its 260.9 um
length, which gives 19.44 um (72 rows). The die is 263.088 x 271.08 um. The
channels are 4.25 to 4.34 um wide, because each slice is moved to put its pins
on the top's M5 tracks, and hold no rows or cells.

Placed timing at the slow corner is +25.7 ps with no negative slack. Spine
utilization is 43.6%. The worst path is the credit manager's age compare, 27
cells with almost no wire.

The plan puts steering, the credit manager and both merges at the centre of
the spine. A first run fenced them into the middle 91 um. Slack was about the
same, but the placer's horizontal routing estimate rose from 1.45 to 4.1 times
its target and wire length doubled, because the per-slice queues of the merges
belong beside their slices. The fence was removed, so these units are spread
along the spine by timing-driven placement. Only the register block (17.3 um
at the centre, under the north pins) and the two pass-through stages (13 um at
each end) keep regions, each sized from its own cells.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS
     - Routing estimate, horizontal
   * - units fenced at the centre
     - about the same as without the fence
     - 4.1 x target
   * - timing-driven, three regions
     - +39.9 ps (placed slice views), +25.7 ps (routed slice views)
     - 1.45 x target

Not done in this run: clock tree, routing, hold repair, the top's scan chains
and IR drop.
