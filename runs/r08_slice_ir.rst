.. ============================================================================
.. r08_slice_ir.rst  Slice IR drop at the macros
.. ============================================================================

==============================
R9 Slice IR Drop at the Macros
==============================

The slice's second sign-off (R6) dropped 0.743% on VDD and 0.706% on VSS
against its 0.5% share, both at the retry macro. The solver's segment report
showed the cause. Sign-off draws a macro's current from the middle of each of
its M4 supply bars, and each of the retry macro's 18 VDD bars carried
0.53 mA over 2.5 to 2.9 um of 0.096 um M4 (5.1 ohm/um) to the only two
straps that crossed it:

::

   M4,2.2320,20.6160,M4,4.7200,20.6160,2.809e-04
   M4,4.7200,20.6160,M4,7.6320,20.6160,2.517e-04

That bar alone gave 3.5 of the 5.2 mV. The M5 strap pitch was halved from
5.4 to 2.7 um (commit cc8bf64), so three straps of each net cross every
macro and one of each passes within 0.4 um of the left column's middle.

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
IR drop VDD                        0.743%        0.280%
IR drop VSS                        0.706%        0.265%
supply pins per net                13            24
setup slack, sign-off              +50.1 ps      +54.7 ps
hold slack, sign-off               +7.0 ps       +8.9 ps
routing, electrical, grid          pass          pass
=================================  ============  ============

The check ran as ``--only power,ir`` and ``--only
slack,electrical,routing,grid``. DRC was not rerun on the new grid.
