.. ============================================================================
.. r16_spares_pins_straps.rst  Spare cells, frozen pins and slice straps
.. ============================================================================

==================================================
R33 Spare Cells, Release 1.1 Pins and Slice Straps
==================================================

Release 2.0 lays both levels out anew. R33 is the layout of the RTL folded
from release 1.1 (commit 8e06ccd) with the floorplan changes of the release:
spare cells at both levels, the pins of release 1.1 at both levels, and new
M7 straps over the slices' supply pins at the top. The new credit rule was
not in its RTL, so its figures are those of the layout flow, not of release
2.0. Both levels reached GDS and their views.

Pins
====

The pin placer makes a trial placement of the netlist before it assigns
pins, so on the folded RTL it moved 174 of the slice's 193 signal pins from
where release 1.1 has them. Both levels now place their pins from tables
written from release 1.1's abstracts (commit 8100e24) by
``scripts/pin_table.py``. ``make check-pins`` compares a new abstract with
its table exactly: the top's outline and all 944 pin shapes, and the
slice's outline and its 226 pin shapes outside the ``crd_`` group. Both
abstracts of R33 pass.

A first top drawn with ``place_pin`` put the 208 north pins half a database
unit past the die, because their centres lie at 271.0455 um, and the global
router refused them (GRT-0036). The pin shapes are now drawn from the
table's edges. A copy of release 1.1's top abstract with ``bi_req_credit``
moved by 64 nm failed the check:

::

   FAIL  missing or changed: bi_req_credit,INPUT,SIGNAL,M7,south,150.2880,0.0345,0.0320,0.0690
   FAIL  new or changed:     bi_req_credit,INPUT,SIGNAL,M7,south,150.3520,0.0345,0.0320,0.0690
   pin_table: /tmp/pinfail/moved_pin.lef differs from signoff/snoop_filter.pins.csv in 2 ways; 944 pin shapes held

A slice abstract with ``binv_addr[0]`` moved failed the same way, and one
with ``crd_grant`` moved passed.

Spare cells and the register region
===================================

The spare groups made the top's spine harder to route at one place, the
east edge of the register region, which was already the global router's
tightest area in release 1.1 (123% at 137.9 to 140.2 um). The repairs' hold
buffers gather there. Three tops failed before the fix:

=============================================  ==========  =========================================
Top                                            Route       Result
=============================================  ==========  =========================================
two spare groups inside the register region    1,444 s     repair stage left 9 shorts at x = 139 um
groups 4.32 um from regions and pin edges      1,718 s     repair of 21 slew misses left 7 shorts
and the slew repair run again at global route  1,098 s     route left 65 markers at x = 138 to 140 um
and the register region 21.6 um wide           566 s       clean, repair stage unchanged
=============================================  ==========  =========================================

The column at the region's east edge (4 um wide) held cells over 86% of its
rows' area at global route, against 82% in release 1.1. With the region at
40% of its own cells instead of 50%, the first global route had 48,145
tracks of overflow against 53,838, and 2.9% of the die above capacity
against 4.2%.

Slice straps
============

In release 1.1 the top's VDD drop was 1.41% against the specification's
1.5%, at ``u_slice_1``. Sign-off draws each slice's current at the middle
row of its supply pins. R28's current file shows where it goes: 33 of the
42.5 mA of ``u_slice_1`` climbs from its M5 pins to the M6 straps at the
middle row, and the via beside the one M7 strap that lies 0.3 um from a pin
carries 3.7 mA, against 0.8 to 1.0 mA where the nearest M7 strap is 1.5 um
away along M6 (1.3 ohm/um). The release 1.1 straps, at a 3.6 um pitch, are
not aligned to the slice's 2.7 um pin pitch, so most of the current runs
along M6 first.

Each grid below was measured on the same routed top with ``signoff run
signoff/snoop_filter.toml --only power,ir,grid``, at 239.2 mW (each slice at
the 28.96 mW of its own whole run). For the grids other than the one built,
the grid of the routed database was removed and built again by that grid's
script, and the DEF was signed off in place of the final one, in a copy of
the project whose other files are links. The signal wires are left as they
were, which the drop does not see.

================================================  =========  ==========  =========  ==============
M7 straps in the 8 um band of each slice          Run        VDD drop    VSS drop   M7 in the band
================================================  =========  ==========  =========  ==============
17 pairs at 3.6 um beside the pins (release 1.1)  flow_ir_0  1.405%      1.069%     30%
the same in a band of 16 um                       flow_ir_5  1.326%      1.041%     30%
12 pairs at 5.4 um, over every second VDD pin     flow_ir_3  1.465%      1.325%     20%
23 pairs at 2.7 um, over every VDD pin            flow_ir_4  1.183%      0.970%     40%
================================================  =========  ==========  =========  ==============

The worst point stays a slice's middle row (``u_slice_1`` or ``u_slice_2``
for VDD, ``u_slice_3`` for VSS). Fewer straps lose more than the stacked
vias gain, and the VSS straps, which stand 0.544 um from the VSS pins, lose
most. A strap over every pin gains 0.22 points on VDD and 0.10 on VSS, which
leaves 0.32 and 0.53 points of the top's 1.5%.

Four tops were built with the band straps, all with the spare cells. A
strap over every pin, before the register region was widened, still had 281
route markers after eight rounds, most of them shorts on M6, and was
stopped. On the widened region it routed clean in 1,812 s, but its routed
database had 45 slew misses of up to 141 ps in the register block, and their
repair left 17 to 23 markers at the register region's east edge (x = 141.4
um) after 30 minutes, when it was stopped. A first try of that repair was
ended from outside the flow at 39 minutes. Release 1.1's straps left 75
markers after eleven rounds of detailed routing. Only the 12 pairs over
every second pin routed clean (566 s) with nothing for the repair stage, so
the layout keeps them, at a VDD drop 0.06 points above release 1.1's. The
straps over every pin would give 0.22 points on VDD and 0.10 on VSS, once
the slew misses that they bring into the register block are mended before
routing.

Results
=======

The flow's and sign-off's figures are compared with release 1.1 below.
Sign-off figures come from the slice's whole run (``build/signoff/sf_slice``)
and the top's ``--only`` runs (``flow_top``, ``flow_ir_3``) on the top with
12 strap pairs a slice.

==================================  ==============  ===============  ==============  ===============
Figure                              Slice, R28      Slice, R33       Top, R28        Top, R33
==================================  ==============  ===============  ==============  ===============
setup, placed (flow)                +77.1 (R2)      +52.6 ps         n/a             +37.9 ps
setup, routed (flow)                n/a             +31.4 ps         n/a             +119.7 ps
hold, routed (flow, FF)             n/a             +7.3 ps          n/a             +11.3 ps
setup, sign-off SS                  +54.7 ps        +41.4 ps         +112.4 ps       +131.9 ps
hold, sign-off FF                   +9.0 ps         +9.7 ps          +9.8 ps         +11.0 ps
spare cells                         0               288 in 48        0               240 in 40
share of routed logic cells         n/a             1.51%            n/a             1.41%
utilization, placed                 n/a             60.1% (59.6%)    n/a             44.3% (43.7%)
utilization, routed                 n/a             62.2% (61.7%)    n/a             50.1% (49.5%)
==================================  ==============  ===============  ==============  ===============

Utilization in brackets leaves the spare cells out. The slice's is over its
core, macros included, and the top's over its spine rows.

The drop at sign-off is 0.28% (VDD) and 0.27% (VSS) in the slice, as in
release 1.1, and 1.465% and 1.325% at the top, against 1.41% and 1.07%.
The slice's whole run passed 28 checks and failed ``record``: cell area
2,992.5 against 2,925.2 um2 (the spare cells and repair) and wire length
119,260 against 116,290 um, both over 2% of ``runs/signoff.csv``, which was
not renewed. The top passed structure, placement, routing, drc, lvs, equiv,
slack, grid, power and ir in ``--only`` runs. Its drc judged 152 of 756
windows, as sign-off does by default, and 143,082 markers in 14 rules that
stock blocks break too. Neither level's whole run has passed on this
layout, and flat timing across the levels was not run.

The stages took the times below, in seconds, on a machine shared with other
runs.

==========  =====  ====  ===  ====  =====  ======  ===  ===  =====  ===  ====
Level       floor  scan  pdn  pins  place  stitch  cts  grt  route  eco  fill
==========  =====  ====  ===  ====  =====  ======  ===  ===  =====  ===  ====
sf_slice    6      3     4    4     24     11      21   17   22     13   10
top         4      4     4    4     18     9       18   27   566    12   12
==========  =====  ====  ===  ====  =====  ======  ===  ===  =====  ===  ====
