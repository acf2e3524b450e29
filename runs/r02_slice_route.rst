.. ============================================================================
.. r02_slice_route.rst  Slice from placement to GDS
.. ============================================================================

================================
R2 and R3 Slice Placement to GDS
================================

The slice was placed on its designed floorplan (R2) and then taken through
scan stitching, clock tree, routing, fill, GDS and views (R3), both on the
16-entry netlist. Placed timing met the issue's target of -50 ps with +77.1 ps
to spare. The worst path was logic depth in the issue stage, the input queue's
count fanning out to about 65 loads before the retry set compare.

Four faults were found on the way to GDS and fixed in the stages.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Fault
     - Cause and fix
     - Before
     - After
   * - ``electrical`` failed on port buffers
     - 11 ports met logic directly. The stitch stage now buffers every port.
     - 11 ports
     - 0
   * - Hold at FF after detailed route
     - Repair at global route ran only on negative slack. It now always runs
       with a 10 ps margin.
     - -4.4 ps
     - +7.6 ps
   * - Retry RAM clocked late
     - Its clock pin hung on a register leaf with 44 loads. Each SRAM now has
       its own leaf buffer (``BUFx16f``) fed from the nearest leaf's parent.
     - 235 ps, 114 ps slew
     - 185 to 190 ps
   * - Chain trace stopped at register 2,398
     - Repair moved a scan input behind an inverter pair. The trace now passes
       inverters and checks the polarity of each hop.
     - broken
     - 4,013 registers

Setup after the tree fell from +72.9 ps to +34.2 ps and recovered to +53 ps
after extraction. The run reached 0 overflow at global route (M4 at 30% use)
and 0 router markers after routing and after fill. Sign-off's slack and
electrical checks passed on it (+62.4 ps setup, +6.5 ps hold).

The RTL then moved to 24 tracker entries, so this layout was rebuilt as R4.
