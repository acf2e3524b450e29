.. ============================================================================
.. r12_rebuild_and_eco.rst  Clean rebuild under the locked outline, ECO stage
.. ============================================================================

==================================================
R19 Clean Rebuild and R20 ECO on the Routed Layout
==================================================

R19 Clean rebuild at 1eb08bf
============================

The locked limits gained the frozen outline of each level as a goal on
``die_area_um2``: at most 7,700 um2 for the slice and 71,400 um2 for the top.
Commit 1eb08bf brings both limit files to the lock and changes nothing else.
``make signoff`` then ran in a fresh checkout with an empty build folder.
The checkout started at a40b7d9 and was moved to 1eb08bf two minutes in,
while the slice was in synthesis; the two commits differ only in the limit
files, which no build stage reads.

Both levels gave SIGNOFF PASS, and every own check passed. Each figure
equals that of R14, R15 and R16, which confirms that the flow repeats
exactly from a clean build. The run took 85 minutes of wall time, with
other work sharing the machine (load average up to 33 on 15 cores).

The table gives the sign-off figures of both levels.

===============================  ====================  ====================
Figure                           ``sf_slice``          ``snoop_filter``
===============================  ====================  ====================
verdict                          PASS, 29 checks       PASS, 30 checks
die area                         7,699.4 um2           71,317.9 um2
setup, SS                        +54.7 ps              +112.4 ps
hold, FF                         +8.9 ps               +9.8 ps
static IR drop, VDD / VSS        0.28% / 0.27%         1.41% / 1.07%
power, workload                  29.0 mW               239.6 mW
cells placed, routed             18,730                16,077
clock latency, skew              169.3 ps, 16.4 ps     318.2 ps, 13.4 ps
DRC markers judged               0                     0
DRC time                         14 min                38 min
===============================  ====================  ====================

The own checks of ``make checks`` gave these results.

=====================  ======  ====================================================
Check                  Time    Result
=====================  ======  ====================================================
``check-xstate``       6 s     no unknown control output after reset
``check-vt``           1 s     SLVT at most 35% at every level
``check-withdrawn``    18 s    no 256x128 macro in any list, netlist, DEF, LEF or GDS
``check-floorplan``    31 s    placed and routed slice and top pass
``check-scan-slice``   81 s    one chain of 4,088 registers, 0 wrong bits
``check-scan-top``     267 s   ten chains shifted without a wrong bit
``check-flat-timing``  445 s   +54.7/+8.9 ps inside a slice, +203.7/+41.8 ps across
=====================  ======  ====================================================

R20 ECO stage
=============

The flow had no stage that repairs what detailed routing leaves. Stage
``10_eco`` (``flow/LEVEL/eco.tcl``) now runs at both levels between
detailed routing and fill. It extracts the routed layout and times both
sign-off modes, each on its own sign-off constraints, at the slow and fast
corners. It repairs only the classes that violate (setup, hold, slew,
capacitance, fanout), moves only added and resized cells, routes the
changed nets incrementally, stops on any router marker and times again.
``reports/10_eco.txt`` lists the figures before and after and each change.

On the frozen design (commit 5fe7cfb, with the routed layouts of R19) it
found nothing to repair and left both databases unchanged. Both final DEFs
equal those of R19.

=================  ========  ===============================  ==========  =======
Level              Time      Setup SS / hold FF, flow's own   Violations  Changes
=================  ========  ===============================  ==========  =======
``sf_slice``       19 s      +44.0 ps / +9.2 ps               0           none
``snoop_filter``   18 s      +101.2 ps / +10.2 ps             0           none
=================  ========  ===============================  ==========  =======

A case with work to do
----------------------

To show a repair on a real miss, the top's ``8_grt`` and ``9_route`` were
rebuilt from the ``7_cts`` database of R19 with the global-route repair's
slew and capacitance margins set back to 0, as they were at R12, in a copy
of the flow outside the repository. The R12 miss returned: the fan-out of
the register file's ``inject_armed`` flop read up to 377 ps against the
320 ps limit. The ECO added one buffer, moved one inverter to SLVT and
rerouted four nets in 75 seconds, 44 of them in detailed routing. Fill then
gave 0 markers and no slew miss.

===============================  ====================  ====================
Figure, flow's own extraction    ``9_route``           after ``10_eco``
===============================  ====================  ====================
setup, SS (func)                 +97.3 ps              +98.6 ps
hold, FF (func and shift)        +10.3 ps              +10.3 ps
slew violations                  9, worst -56.9 ps     0
worst slew slack, of limit       -17.8%                +7.4%
router markers                   0                     0
===============================  ====================  ====================

This case was not taken through sign-off, because the configuration reads
the build's fixed paths. The slice after the stage passed ``signoff run
--only lock,timing,layout`` (15 checks, 15 minutes) with the figures of R19.

Setup and hold repair were exercised only on a scratch copy of the slice's
shift constraints with tightened uncertainty (14 setup and 359 hold
misses), which two rounds cleared with 602 added and 55 resized cells.
Hold repair aims at -0.01 ps, because at exactly 0 it also padded ends that
already met (353 buffers for three failing ends). An end that misses by
less than 0.01 ps is therefore reported by the stage but not repaired.
