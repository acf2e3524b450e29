.. ============================================================================
.. r13_binv_rate.rst  Back-invalidation rate at one lookup per cycle
.. ============================================================================

==================================================
R21 Back-Invalidation Rate at One Lookup per Cycle
==================================================

The bench run ``binv_rate`` offers a lookup in every cycle over all 256 sets
of every slice, with 0.64 of them replacing a valid way and a 200-cycle link
round trip, and measures 5,000 cycles after a warm-up of 2,000. With the 8
credits that the bench's link gives by default it failed on every bar:

::

   binv_rate: window of 5000 cycles: 3663 lookups accepted, 3597 answered, 2320 back-invalidations, 353 open at start and 419 at end
   binv_rate: credits on average: link 1.86 returning, block 6.14 (pool 0.39, slices 4.32, in flight 1.44 from 31 register samples)
   binv_rate: credit pulse sampled to back-invalidation sampled, in order: mean 12.2, least 12 cycles; whole loop 17.2 cycles
   ERROR 1 at cycle 15715 (binv_rate): binv_rate: 0.733 lookups accepted per ns, below 1.0
   ERROR 2 at cycle 15715 (binv_rate): binv_rate: 0.719 lookups answered per ns, below 1.0
   ERROR 3 at cycle 15715 (binv_rate): binv_rate: 0.464 back-invalidations per cycle left the block, 0.64 were demanded

The counters that ``make probe-binv-rate`` binds into the slices put nearly
all the waiting on link credits. On average 214 lookups waited as credit
waiters in slices that held no credit, and 92 in slices whose credit was on
its way to the oldest waiter, against 25 on a set pending on a tracker
entry, 47 behind an older lookup to their set and none waiting for a free
tracker entry. The manager's pool held 0.46 credits on average, so every
credit went round as soon as it came back. A round takes 17.2 cycles, 12.2
of them in the block and 5 in the link, which limits 8 credits to
8 / 17.2 = 0.46 back-invalidations per cycle. The link's depth is the limit.

No change was made to the block. The interface datasheet (section 6.3) now
gives the depth that a rate needs, R x (t + 13.5) for a link that launches
each credit pulse t cycles after it samples a back-invalidation, and
``binv_rate`` sets its link to 12 credits with a mesh reset at its start. It
runs in the sign-off bench after ``stress``.

A link deep enough for the pool never to run empty shows the block's own
limit. With 0.93 of the lookups replacing a way, 32 and 64 credits both gave
0.744 back-invalidations per cycle, with 20 credits idle in the pool. A
slice holds one credit at a time, and the counters measured 5.3 cycles from
a grant to the back-invalidation that spends it and 5.3 from there to the
next grant, so eight slices reach at most 8 / 10.6 = 0.75 per cycle. At
0.64 the block keeps up, but with 12 credits it still loses about 0.2% of
the request cycles, when the steering waits on a slice whose issue is held
for a response credit or by a tag write.

The bench figures are from its sign-off build with ``+verilator+seed+1``.
The counters come from the simulator of ``make probe-binv-rate``, whose
random sequence differs, so its rates differ from the bench's in the third
digit.

=========================================  ===========  ===========  ============
Figure                                     8 credits    12 credits   32 credits,
                                                                     0.93 share
=========================================  ===========  ===========  ============
back-invalidations per cycle               0.464        0.639        0.744
lookups accepted per ns                    0.733        1.000        0.795
lookups answered per ns                    0.719        0.999        0.800
credits in the pool                        0.39         1.32         19.84
credits held by slices                     4.32         6.16         6.61
credit pulse to back-invalidation, cycles  12.2         13.8         38.0
credit waiters, slice without a credit     214          12.7         97
lookups waiting on a pending set           25           10.1         24
back-invalidations from a replay           2,318 of     3,176 of     3,693 of
                                           2,318        3,193        3,693
verdict                                    FAIL         PASS         FAIL
=========================================  ===========  ===========  ============

The last three rows before the verdict are the counters' averages per cycle
and totals over the window. Over 20,000 cycles, 12 credits gave 0.639
back-invalidations, 0.998 lookups accepted and 0.997 answered per ns, and 11
credits gave 0.629, 0.994 and 0.982. The run judges its rates to two
decimals, so 0.998 lookups per ns passes. Gate-level runs of ``binv_rate``
were not made here.
