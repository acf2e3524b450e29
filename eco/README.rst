.. ============================================================================
.. README.rst  Functional ECOs on a released layout
.. ============================================================================

===============
Functional ECOs
===============

A functional ECO changes the logic of a released slice without laying the
block out anew. The release's RTL and flow stay as they are, so that make
rebuilds its database exactly. The change is a set of patches in a folder
``eco/NAME``, which make applies to a copy of the sources in
``build/eco/src``. The patch stage copies the changed cones from the copy's
synthesis into the release's routed slice, with every released cell in
place, and the equivalence checker proves the result equal to that
synthesis. The top keeps its own netlist and layout, and only its GDS and
timing views are made again on the patched slice. Release 1.1 was built in
this way on release 1.0 (commit 8100e24, run R28). The stages and tools are
described in ``tools/README.rst``, section 7.

1. Base
=======

The base is the release that ``ECO_BASE`` in the Makefile names, now 2.3.
``make check-eco-base`` rebuilds it and holds 28 files against
``eco/release_2.3.sums``, which are listed below. A GDS is summed without
the dates that it carries.

================  ===========================================================
Level             Files held
================  ===========================================================
``sf_slice``      routed database before fill (``layout/10_eco.def``), final
                  DEF and netlist, GDS, and the views: LEF, netlist, both
                  modes' SDC, Liberty and SPEF at SS, TT and FF
``snoop_filter``  final DEF and netlist, bump table, GDS, and the same views
================  ===========================================================

The sums are generated once for each release from the build folder of its
release run, by ``make eco-base-sums BASE_BUILD=FOLDER BASE_RUN=RUN``, and
committed. Release 1.0's sums are ``eco/second_fault/release_1.0.sums`` at
commit 8100e24, and release 2.0's are ``eco/release_2.0.sums`` at commit
7dd9bc0. Release 2.1's, which release 2.2 rebuilds, are
``eco/release_2.1.sums``, held by ``make check-eco-base`` at commit dfb8e0b
with ``ECO_BASE`` 2.1. They stay in the tree and are not read by a build of
a later release.

2. Adding an ECO
================

An ECO is added in the following steps:

1. Generate and commit the base's sums, unless they are already there.
2. Write the change as patches against the release, taken from the
   checkout's root (``patch -p1``) and applied in the order of their names.
   They may change ``rtl/``, ``models/``, ``tb/``, ``design.json`` and
   ``designs/``. The testbench's patch comes first, and its new test must be
   seen to fail on the release's RTL.
3. Name the ECO as ``ECO_NAME`` in the Makefile. ``make signoff`` and ``make
   handoff`` then build it, and the ``eco-*`` targets build its steps.
4. Write the two sign-off configurations of section 3.
5. Run ``make signoff``. It rebuilds the base, runs ``check-eco-base``,
   builds the ECO, signs off the patched slice and then the top on it, and
   runs the own checks on the ECO (``checks-eco``).

A patch changes only logic between the slice's registers, macros and ports.
The patch stage stops at a changed output port or a register that the
release lacks. It places new cells on free sites next to the logic that they
connect to and routes them on every layer, and it takes no spare cells.

3. Sign-off configurations
==========================

The patched slice is signed off by ``signoff/sf_slice_eco.toml`` and the top
on it by ``signoff/snoop_filter_eco.toml``. Each includes its level's limits
file, so the limits are the release's, and holds a ``[frozen]`` table and its
own goals. Release 1.1's two files at commit 8100e24 are the example. Their
settings are listed below.

=====================  ============================================  ============================================
Setting                ``sf_slice_eco.toml``                         ``snoop_filter_eco.toml``
=====================  ============================================  ============================================
``design``             ``build/eco/src/designs/sf_slice.json``       ``build/eco/src/design.json``
``files``              the patched slice's synthesis, DEF and GDS,   the release's synthesis and DEF, the GDS
                       all in ``build/eco/sf_slice``                 ``build/eco/snoop_filter/final.gds``
``frozen.start``       ``build/sf_slice/layout/10_eco.def``          ``build/snoop_filter/layout/10_eco.def``
``frozen.keep``        ports, pins, pin order, outline, placement,   ports, netlist, clock tree, logic,
                       clock tree                                    placement, pins, pin order, outline
``frozen.except``      the swept cells, with a reason (the           none
                       ``removed`` lines of the patch record)
goals                  ``cells_moved`` at most 0, ``cells_added``    none
                       at most the ECO's bound
macros                 models of ``build/eco/src/models``            the same, and ``sf_slice`` with the views of
                                                                     ``build/eco/sf_slice/views`` and the report
                                                                     of ``build/signoff/sf_slice_eco``
=====================  ============================================  ============================================

The start is the routed database before fill, because fill is redone after
the patch and sign-off refuses a start equal to the final layout. The
release's filled top is held by ``check-eco-base`` instead.
