.. ============================================================================
.. r06_top_route.rst  Top to GDS and its first full sign-off
.. ============================================================================

==========================================
R7 Top to GDS and its First Full Sign-off
==========================================

The top was taken from placement through scan stitching, clock trees,
routing, fill and the GDS merge with the slice (commit 51354e2), on the
routed 24-entry slice views. A full sign-off run was then made on a copy of
that layout, with the bump model of the flow as power sources and the
slice's own measured power (``build/top_snapshot``, 16 minutes).

Faults met on the way to GDS and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Fault
     - Cause and fix
     - Before
     - After
   * - Setup at the scan stitch
     - Repair had strung ``scan_en`` along the spine as a chain of buffers
       nine deep. It is now a three-level tree built by location.
     - -57 ps
     - +12 to +31 ps
   * - Hold in shift between the clocks
     - The flow's constraints were the functional ones, which cut hold
       between ``clk_reg`` and ``clk_mesh``. The flow SDC now checks hold
       between them as the shift mode does.
     - -133 ps
     - +10 ps
   * - IR drop at the first grid
     - M6 straps at a 5.4 um pitch missed the slices' middle rows, where
       sign-off draws each slice's current. A 5.36 um pitch puts a strap of
       each net beside every middle row.
     - 2.6%
     - 2.08%

The sign-off run passed placement, grid, routing, macros, DRC, LVS, slack
(+128.4 ps setup, +10.0 ps hold), clocks, electrical, equivalence, rtl,
bench, coverage and power. It failed three checks.

=========  ======================================================================
Check      Result
=========  ======================================================================
ir         VDD 4.00% (28 mV) at ``u_slice_3`` and VSS 3.80% at ``u_slice_7``
           against 1.5%, with the slices at their measured 28.9 mW each
crossings  the reset entry for shift matched nothing, because sign-off does not
           search crossings in shift; the entry was removed
gatesim    the final netlist fails ``register_reset`` from every start
           (``reg_ack`` high in the third register cycle of the reset); the
           synthesized netlist and the RTL pass it
=========  ======================================================================

The IR drop is open. At 0.0713 mm2 the block draws about 3.4 W/mm2 at the
slices' measured power, and the drop is mostly in the slices' thin M5
straps. The gate-level miss is open and not yet diagnosed.
