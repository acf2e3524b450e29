.. ============================================================================
.. r16_release_2_0.rst  Credit rule of two held credits, release 2.0
.. ============================================================================

==========================================
R29 Release 2.0 Credit Rule and Its Bars
==========================================

Release 2.0 lets a slice hold up to two link credits, so that the block
sends back-invalidations up to the bound of its tracker entries (Snoop
Filter Architecture Plan, section 13). The testbench got its new bars
first, and they were run on release 1.1's RTL as folded into ``rtl/``.

R29 The release 2.0 bars on release 1.1's RTL
=============================================

Two bench changes came first, at 713964b:

* ``binv_rate`` now counts the request cycles in its window in which a
  lookup waited at the port and the block held no request credit. Its
  acceptance is lookups accepted over lookups offered, judged at three
  decimals, so it passes at 1.000 with at most 2 refused cycles in 5,000.
  The rates stay judged at two decimals (0.64 per cycle, 1.00 answered per
  ns).
* The new run ``binv_peak`` offers a lookup in every cycle, 0.80 of them
  replacing a valid way, with a 200-cycle link round trip and the slice's
  24 tracker entries. It fails below 0.80 back-invalidations per cycle or
  1.00 lookups accepted per ns, at two decimals. The link depth follows the
  datasheet's rule, R x (t + 13.5) credits, which gives 14 for R = 0.80 and
  t = 4. The plusarg ``+peak_credits`` sets another depth, as
  ``+binv_credits`` does for ``binv_rate``.

``binv_peak`` is chained after ``binv_rate`` in the sign-off run
``+test=stress,binv_rate,binv_peak``, so the bench keeps its twelve runs.
The twelve runs took 27.8 s of simulation together, against 21.3 s
before, on a loaded machine.

``signoff run signoff/snoop_filter.toml --only lock,design,bench`` failed
on that run alone, and the other eleven passed:

::

   FAIL  bench        15 of 16 items passed, 121 s
           fail run/test=stress,binv_rate,binv_peak: BENCH FAIL, after: ERROR 1 at cycle 29225 (stress,binv_rate,binv_peak): binv_rate: 4994 of 5000 lookups accepted (0.999 per ns), 6 request cycles refused

The run's own lines:

::

   binv_rate: window of 5000 cycles: 5000 lookups offered, 4994 accepted, 6 refused, 4982 answered, 3203 back-invalidations, 60 open at start and 72 at end
   FIGURE binv_rate_per_cycle 0.641
   FIGURE binv_rate_lookups_per_ns 0.999
   FIGURE binv_rate_answered_per_ns 0.996
   FIGURE binv_rate_refused_cycles 6
   binv_peak: link depth 14, round trip 200 cycles, 0.80 of the lookups and 0.748 per cycle replace a valid way
   binv_peak: window of 5000 cycles: 5000 lookups offered, 4676 accepted, 324 refused, 4625 answered, 3709 back-invalidations, 166 open at start and 217 at end
   binv_peak: credit pulse sampled to back-invalidation sampled, in order: mean 13.9, least 12 cycles; whole loop 18.9 cycles
   FIGURE binv_peak_per_cycle 0.742
   FIGURE binv_peak_lookups_per_ns 0.935
   FIGURE binv_peak_answered_per_ns 0.925
   FIGURE binv_peak_refused_cycles 324
   ERROR 2 at cycle 45475 (stress,binv_rate,binv_peak): binv_peak: 0.935 lookups accepted per ns, below 1.00
   ERROR 3 at cycle 45475 (stress,binv_rate,binv_peak): binv_peak: 0.742 back-invalidations per cycle left the block, 0.80 were demanded

The release 1.1 block sends at most about 0.74 back-invalidations per
cycle, because each slice holds one credit at a time. At 0.80 demanded the
replacing lookups then fill the retry queues, and the steering refuses one
request cycle in fifteen. At 0.64 the rate is met, and the refused cycles
are those of a replacement miss that finds no credit and holds the issue
for a second cycle.

The table gives the figures against the bars of release 2.0.

===============================  ==========  ====================  =======
Figure                           Bar         R29, release 1.1 RTL  Verdict
===============================  ==========  ====================  =======
``binv_rate_per_cycle``          0.64        0.641                 pass
``binv_rate_lookups_per_ns``     1.000       0.999 (6 refused)     FAIL
``binv_rate_answered_per_ns``    1.00        0.996                 pass
``binv_peak_per_cycle``          0.80        0.742                 FAIL
``binv_peak_lookups_per_ns``     1.00        0.935 (324 refused)   FAIL
``binv_peak_answered_per_ns``    none        0.925
===============================  ==========  ====================  =======

The refused count of ``binv_rate`` depends on the traffic. Run alone
(``+test=binv_rate``), seeds 1 to 8 refused 0, 7, 1, 6, 15, 10, 23 and 25
cycles, so two of the eight passed. ``binv_peak`` alone gave 0.733 per
cycle and 0.923 lookups per ns. The sign-off run, with ``stress`` before
it and seed 1, is the one that counts.
