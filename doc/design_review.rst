.. ============================================================================
.. design_review.rst  Review findings of the plan and their cover
.. ============================================================================

=====================
Design Review Results
=====================

The plan of the block was reviewed once before design work, against the
requirements alone, by reviewers with no part in it. Each finding was worked
through a concrete failing case. The table below keeps each finding with its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their ``+test=`` plusarg.

1. Findings
===========

The findings are listed in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A replacement miss in a warm filter with every credit free waits for a credit over the registered loop and is answered at edge 12 or 13, over the limit of 10.
     - high
     - Each slice holds one reserve credit while no slice asks, recalled while any slice asks, so the miss sends its back-invalidation on its first pass and is answered at edge 8.
     - bench ``latency``; message model
   * - DR-2
     - With replay from the queue head only, one lookup in 16 meets a pending set and blocks the head for a round trip, which caps the block near 0.37 back-invalidations per cycle.
     - high
     - Each retry slot keeps its set and wait flags in registers, and the oldest ready slot replays first.
     - bench ``retry_order,credit_burst`` and ``workload``; pipeline model
   * - DR-3
     - The manager sees a stale ask for three cycles and grants one slice several credits, which are stranded, and the block can deadlock.
     - high
     - A slice holds at most one credit, counted from grant until its back-invalidation reaches the merge or it is returned. Reserves are recalled while any slice asks.
     - bench ``retry_order,credit_burst``; message model
   * - DR-4
     - With responses withheld the slice keeps issuing lookups that have nowhere to put their response. A full retry queue fails the same way.
     - medium
     - A lookup issues only with a response credit and a reserved retry slot (resource hold).
     - bench ``backpressure``; pipeline model
   * - DR-5
     - The tag arrays are unknown after reset, about three entries in four fail parity, and the kit's RAM model ORs writes.
     - high
     - After every mesh reset each slice writes an invalid entry with good parity into all ways of all sets before it returns credits. The project's macro models overwrite.
     - bench ``mesh_reset``; four-state run (``make check-xstate``); gate-level runs from random starts (sign-off gatesim)
   * - DR-6
     - A tag parity error sends the back-invalidation to the wrong line, and two agents end up holding one line.
     - high
     - A tag error poisons the way until reset, and every response for the set carries ERROR with SNOOP = 1111. State errors are still repaired by a back-invalidation to all agents.
     - bench ``parity``; message model
   * - DR-7
     - A mesh reset of the block alone loses link credits and accepts stale responses.
     - medium
     - ``rst_mesh_n`` is shared with the mesh stop and the link, the register domain survives it, and the register handshake crosses as levels.
     - bench ``mesh_reset`` and ``registers,register_reset``
   * - DR-8
     - The tracker count sets the back-invalidation rate, and the figure of 0.64 left out the block's own cycles.
     - medium
     - No change to the rule. The rate is stated as 8 x entries / (200 + 6). The first synthesis put the slice 5,400 cells under its estimate, so 24 entries were chosen, for 0.93 per cycle. The bench measured 0.74 at most, because a slice holds one link credit at a time, and 0.64 with a link of 12 credits.
     - bench ``stress,binv_rate`` (measured rate)
   * - Minor
     - Lines 31 and 32 fold to the same slice, so consecutive lines do not always go to different slices.
     - low
     - The documents say that each aligned group of eight lines covers all eight slices.
     - bench ``workload`` (hash checked by the reference model)

2. Second review
================

A second reading of the plan against the requirements raised five more
cases. Each was turned into a directed test and run on the design as it
stood. The last column says what that run found.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-9
     - A response waits at the top for response credits while a later replacement back-invalidates its line. The agent has no copy yet, answers, and then caches the late grant with no presence bit. The plan's rule, that the link answers only after the grant arrives, cannot be kept by an agent that does not know which was sent first, and deadlocks when the back-invalidation came first.
     - high
     - Responses and back-invalidations are unordered at the ports. An agent back-invalidated while its own request for the line is outstanding answers at once, discards the grant and requests again (datasheet section 3.3). The message model was changed to this rule. No RTL change.
     - bench ``coherence`` (agent caches, invariant checked every cycle) and ``protocol``; message model
   * - DR-10
     - The block returned its initial credits in the first cycle after its own reset. A partner that left reset a few cycles later lost them all, and no back-invalidation could ever leave.
     - high
     - The block's first credit pulses come 16 cycles after it leaves reset, so a partner may leave reset up to 12 cycles later (datasheet section 1). Partners still wait for the block's first pulse. RTL changed in ``sf_request_input`` and ``sf_binv_router``.
     - bench ``reset_skew`` (partners 40 cycles early and 12 late); it loses every initial credit on the earlier RTL
   * - DR-11
     - A state parity error on the request's own line might complete the request as a miss before the owner's modified data is back.
     - high
     - The design already makes the request wait on the pending set until the repair's back-invalidation is answered. The datasheet (section 4.5) now states it.
     - bench ``parity`` (directed case on an exclusively held line)
   * - DR-12
     - A younger lookup already in the pipeline takes the credit or the tracker entry granted for an older waiter, which can then starve.
     - high
     - The design already reserves both for the oldest waiter's replay while any waiter exists. The datasheet (section 5) now states it.
     - bench ``retry_order,credit_burst`` (credit and tracker variants)
   * - DR-13
     - A mesh reset empties the directory while the agents may still hold lines, so a later miss reads stale memory.
     - high
     - An integration rule: every mesh reset must invalidate all four agents' caches before the first request after it (datasheet section 1).
     - bench ``coherence`` (mesh reset in mid-traffic, agents flush)

3. Closure findings
===================

A reading of the signed-off design against the requirements raised two
more cases that change the datasheet. Each was run on the design as it
stood before the change, and the last column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - One lookup offered every cycle, replacement misses over all 256 sets of all eight slices at 0.64 back-invalidations per cycle, a 200-cycle round trip and a link of 8 credits. Only 0.464 back-invalidations per cycle left, and 0.733 lookups per ns were accepted. One round of a link credit takes 17.2 cycles, 12.2 of them in the block, so 8 credits carry at most 0.46 per cycle. The derived 0.93 was never measured.
     - high
     - No RTL change. The datasheet (sections 6.2 and 6.3) states the link depth that a rate R needs, R x (t + 13.5) credits for a link that returns a credit t cycles after a back-invalidation, so 12 for 0.64 at t = 4. It states the measured ceiling of 0.74 per cycle, set by one held credit a slice, in place of 0.93.
     - bench ``stress,binv_rate`` (fails with 8 credits, passes with 12); ``make probe-binv-rate`` for the wait counts
   * - DR-15
     - Three mutants that add tag writes which change nothing, and three on one retry slot, one tracker entry and one set bit, survived every run. The datasheet did not say which lookups write a tag, so the lost issue cycles were not a fault that a test could name.
     - medium
     - The datasheet (section 6.2) states that a lookup writes its set's tag entry only when the entry changes under section 4.2, or for a parity repair, and gives the issue rate of lookups that write none. Section 6.1 gives the wake-up of a waiting lookup, 11 cycles after its response.
     - bench ``backpressure,quiet_hits``, ``mesh_reset,near_sets``, ``parity,tracker_sets``, ``reset_skew,credit_slots,wake_slots``

4. Release 1.1 findings
=======================

Release 1.0 listed a second fault in a poisoned way as a known limit. It is
fixed in release 1.1 as an ECO on the routed slice. The changed rule
(specification, sections 3.3 and 3.6, and datasheet, section 4.5) was read
once before the RTL change by a reviewer with no part in it, given only the
requirements and the changed sections. DR-16 is the fault itself, and DR-17 to
DR-20 are that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - A poisoned way held ``0x0300_0000``. A flip of any of its 7 state, presence or state-parity bits made a state error with a good tag of 0, so the repair back-invalidated line tag 0 of the set at all four agents and left the way invalid. ERROR responses for the set then stopped while an agent could still hold the line whose tag had been lost.
     - high
     - The poisoned word is ``0x03FF_FFFF``, 26 bits from the all-zero word, and a word one bit from it is repaired as a tag error, so any single flip leaves the way poisoned. RTL changed in ``sf_way_compare`` and ``sf_update`` by the ECO patch.
     - bench ``parity,tracker_sets,poison_second_fault`` (all 32 bits, several slices and ways); fails on release 1.0's RTL
   * - DR-17
     - A valid entry of tag ``0xFF_FFFF`` held by one agent (``0x05FF_FFFF``) loses its presence bit and reads ``0x01FF_FFFF``, which is also the poisoned word with bit 25 flipped. An invalid entry that kept tag ``0xFF_FFFF`` (``0x00FF_FFFF``, after ``EVICT`` or ``SNOOP_INV``) reaches the same words by a flip of bit 24 or 25. Release 1.0 back-invalidated such a line and reused the way. Release 1.1 poisons it, so its set answers with ERROR until the next reset.
     - medium
     - Accepted and stated (specification, section 3.6, and datasheet, section 4.5). Any rule on the word alone has the case, because a valid entry with the poisoned word's tag lies two bits from any poisoned word. No line is lost, since a poisoned set asks for a snoop of every agent. A poison flag per way in registers (1,024 in each slice) would remove the case but is no small patch to a routed slice.
     - reasoning in the specification, section 3.6; from release 2.0, bench ``poison_neighbours`` (each entry flipped once)
   * - DR-18
     - The changed sections did not say that a valid entry always has a presence bit, nor that an invalid entry can keep its tag, and described the new case by the way's history, which neither the hardware nor a testbench can see. They also promised an answer on the lookup's next pass, which another error, a pending tracker entry or a missing credit can delay.
     - low
     - The specification, section 3.6, classifies each way by the word read, with the repair, log kind and cost of each class, and states both entry rules. Both documents say that the lookup goes on by the priority list.
     - specification, section 3.6
   * - DR-19
     - A stuck bit that disagrees with the poisoned word makes the lookup repair the way on every pass and never complete, and holds newer lookups to the set behind it. Release 1.0 had the same loop, with a back-invalidation and a credit each pass.
     - low
     - Left as it is. A permanent fault in a tag macro is outside the single-upset model of the parity scheme.
     - listed in the integration notes' known limits
   * - DR-20
     - The detect of a word one bit from the poisoned word lies in the cycle from edge 3 to edge 4, which already holds the four-way compare. A lookup to the same set one cycle behind a repair might read the word before the rewrite.
     - note
     - The detect is a 24-input AND of the tag and a 7-bit one-hot test, beside the tag parity tree, and the ECO's timing shows its cost. The set-conflict stall of section 3.3 already holds the second lookup until the rewrite has been sampled.
     - ECO timing report; bench ``parity,tracker_sets,poison_second_fault``


5. Release 2.0 findings
=======================

Release 2.0 lets a slice hold up to two link credits, so that the block can
send back-invalidations up to the tracker bound, and lays both levels out
anew with spare cells. Its plan was read once, by reading only, against the
requirements, the plan and the released datasheet. The reading found no
deadlock, lost credit or coherence hole in the credit rule.

5.1 Plan
--------

The findings on the plan are listed below with the fix that the
specification and the datasheet now carry.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The ``binv_rate`` run marks exactly 0.64 of its lookups as replacing, so a perfect block prints 0.640. A 5,000-cycle window counts what leaves it, which differs from what entered by what is open at its edges (0.639 in R21 and 0.641 in R24 for the same block). Bars of 0.64, or 0.999 answered, at three decimals fail on the seed alone. A peak run at 0.85 replacing with 0.99 of the lookups accepted allows 0.842 and fails its own bar.
     - high
     - Rates are judged at two decimals. Acceptance is counted exactly, as lookups accepted over lookups offered in the window, and its bar of 1.000 at three decimals allows at most 2 refused request cycles in 5,000. The peak run's acceptance bar is 1.00 at two decimals.
     - bench ``binv_rate`` (refused cycles counted), ``binv_peak``
   * - CR-2
     - A peak run at 0.85 replacing loads the trackers to 95% of their bound of 8 x 24 / 215 = 0.89, which counts the about 10 cycles in which a freed entry sits idle before it is spent again. Each slice gets 0.106 replacing lookups per cycle at random, and the line of lookups waiting for an entry then reaches the 64 retry slots in its longer runs, a full retry queue stops new lookups to that slice, and the in-order steering stops every slice.
     - high
     - The peak run offers 0.80 replacing, 90% of the bound, and the documents state the bound as 0.89 (specification, section 5, and datasheet, section 6.2).
     - bench ``binv_peak``
   * - CR-3
     - At 0.64 with 12 link credits, reserves go out only while no slice asks, so under load every replacement miss still finds no credit, holds the issue for a second cycle and replays. Those are the cycles that the steering waits on: release 1.1 refused 5 request cycles in 5,000 (R24). Two held credits alone do not remove them.
     - medium
     - The write intent is registered together with the credit check at edge 4, so a replacement miss that finds no credit does not hold the issue (specification, section 3.3). The bar stays 1.000 at three decimals.
     - bench ``binv_rate`` at 0.64 (refused cycles counted)
   * - CR-4
     - The message model had one tracker entry in each slice and one link credit, so no slice could hold two credits. Slice 0 waits with stamps 10 and 12 and slice 1 with 11, and three credits arrive while the grant for stamp 10 is still on the registered loop. Stamp 10 must get exactly one credit and stamp 11 must be served before stamp 12, and nothing checked the live-ask rule and the held count before their RTL.
     - medium
     - The message model grows to two tracker entries in each slice, three link credits, a retry queue of three and the registered ask delay, and is run before the RTL. The case is stated in the datasheet, section 5.
     - message model (``make model``); bench ``credit_order``
   * - Minor
     - A slice's second back-invalidation can follow its first by about 6 cycles, while the merge kept one register for each slice and its first entry can wait up to 7 cycles behind the other slices'.
     - low
     - The merge keeps two entries for each slice, and the manager grants a slice a credit only while its held credits and merge entries are fewer than two together (specification, section 2.4). An assertion in the merge checks that no entry is overwritten.
     - merge assertion in every bench run, among them ``binv_peak`` and ``credit_bursts``

The rest of the changed rule is covered by the directed bench runs
``credit_two_held`` (a slice holds two credits while an older request in
another slice asks), ``credit_recall`` (the recall of a second credit),
``credit_reset`` (a mesh reset with two credits held), ``credit_depths``
(links of fewer than 8 and of 8 to 16 credits) and ``credit_bursts``
(bursts of credits from the link).

5.2 Reading of the changed sections
-----------------------------------

The changed sections (specification, sections 2.4, 2.5, 3.3, 3.4 and 5, and
datasheet, sections 5, 6.2, 6.3 and 7) were read once before the RTL change
by a reviewer with no part in them, given only the requirements and those
sections. Each finding below was worked through a concrete case, and all
fifteen are accepted. RV-1 and RV-2 would have let the link be overrun.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - A slice holds one credit and one free tracker entry, no slot waits, and two replacement misses issue in consecutive cycles. The second is checked while the first is in stage 4 and has not yet spent, so both find the credit and the entry: two back-invalidations on one link credit, two allocations of one entry and a held count of -1.
     - high
     - The check counts the slice as it will stand after the edge that registers it, without the credit and entry that the stage-4 lookup spends there (specification, section 3.3). A slot whose credit replay is in flight waits for every rule (section 3.4). The datasheet (section 6.3) states that back-invalidations sent never exceed the credits given.
     - bench ``credit_back_to_back`` (a new lookup or a credit replay in stage 4, the last credit and the last entry); the link model's overrun check in every run; assertions on the held count and on allocation
   * - RV-2
     - A slice holds a reserve, no slot waits and another slice asks. A replacement miss in stage 3 finds the reserve in the cycle in which the recall returns it, and then sends its back-invalidation on a credit that is already back in the pool.
     - high
     - The return is decided first, and the check does not count a credit returned at its edge, so the lookup waits and its slice asks (specification, sections 3.3 and 3.4, and datasheet, section 5).
     - bench ``credit_return_race`` (reserve, recall and replacement miss in one cycle, at each offset of the recall)
   * - RV-3
     - The slice dropped its ask in the cycle after each new credit wait. Replacement misses without a credit, written in 64 consecutive cycles, kept slice 0's ask down, and every credit went to younger requests in slice 1 while slice 0's oldest waiter stayed unserved.
     - medium
     - The pause is removed. The ask is formed from the waiting slots as registered one edge earlier, so a new waiter joins it one cycle late while the others keep asking. A new waiter can be passed only by grants in the three cycles before the manager sees it and in the four after each grant to its slice (specification, section 3.4, and datasheet, section 5).
     - bench ``credit_starve`` (a waiter in slice 0, younger waiters in slice 1, then 64 new credit waiters in slice 0)
   * - RV-4
     - A waiter with a credit set aside hits on its replay, the credit moves to the next waiter, and that waiter's asks already on the way win it a second credit ahead of an older request in another slice. Two such hits while no slice asks leave a slice with two reserves.
     - medium
     - A credit replay that does not spend its credit returns it at once, and the next waiter keeps asking. While no slice asks, a slice that holds two credits and can spend fewer returns one, so it never holds a second reserve (specification, section 3.4, and datasheet, section 5).
     - bench ``credit_replay_hit`` (stamps 10 and 12 in slice 0, 13 in slice 1, the replay of 10 hits); ``CREDITS`` reads in ``credit_two_held``
   * - RV-5
     - With slices 2 to 7 holding no credit, reading "no slice asks" as no live ask makes the third credit of the datasheet's example a reserve for slice 2 instead of stamp 12's credit. The datasheet also promised a reserve to every slice, which fewer free credits than slices cannot give.
     - medium
     - Recall and reserves follow the registered ``crd_req``, live or not. Reserves go one per cycle to the lowest-numbered eligible slice that holds none, while free credits last (specification, section 2.5, and datasheet, section 5).
     - bench ``credit_order`` with slices 2 to 7 holding no credit
   * - RV-6
     - The datasheet promised the link depth that release 2.0 needs but gave only release 1.x's R x (t + 13.5), and ``+binv_credits`` had no default for ``binv_peak``. The text supports both 14 and 19 credits.
     - medium
     - The rule is R x (t + 1 + H), with H the mean time a credit spends in the block while credits are short, which a named run measures. The defaults are 12 credits for ``binv_rate`` and 16 for ``binv_peak``, which allow H up to 13.75 and 15 cycles against release 1.x's 12.5, and a window of 5,000 cycles (datasheet, sections 6.2 and 6.3).
     - ``binv_rate`` with ``+binv_credits=8`` (measures H); ``binv_rate`` and ``binv_peak`` at their defaults
   * - RV-7
     - The runs did not say what the measured rate is compared with or what acceptance must reach. A share of replacing lookups drawn at random at 0.80 rounds to 0.80 in only about 62% of windows.
     - medium
     - The bench draws the share by an accumulator, so every window holds it to one lookup. The rate must round to the demand at two decimals, acceptance (lookups accepted over offered) must be at least 0.9995 in ``binv_rate`` and 1.00 at two decimals in ``binv_peak``, and lookups answered per ns must round to 1.00 (datasheet, section 6.2).
     - ``binv_rate``, ``binv_peak``
   * - RV-8
     - A mesh reset with credits held, back-invalidations in the merge and others on the link left the link's credits undefined in the changed sections, and with them every later replacement miss.
     - medium
     - Already a rule: the link shares ``rst_mesh_n``, restarts its credits with it and keeps no back-invalidation outstanding (datasheet, section 1). Section 6.3 now says what the reset does to the pool, the held counts and the link's depth.
     - bench ``credit_reset``, extended to back-invalidations in the merge and on the link, and a replacement miss as the first lookup after the walk
   * - RV-9
     - The tracker bound added 206 and about 10 to 215 instead of 216, and the 24 entries were chosen by the cell estimate, not by the rate that they carry.
     - low
     - The sum is corrected, and with the round trip counted by edges (RV-15) an entry is held about 217 cycles, for a bound of 8 x 24 / 217 = 0.885. The 24 entries are chosen because ``binv_peak`` at 0.80 needs at least 22 (specification, section 5, and datasheet, section 6.2).
     - ``binv_peak`` (0.80 with 24 entries)
   * - RV-10
     - The size section gave the slice 16,843 cells in its table and 16,238 at 24 entries in its text, and 16,843 and about 2,000 do not make the stated 18,847.
     - low
     - The text takes R1's counts (15,845 at 8 entries, 16,843 at 24), from which the unique and placed totals already follow, and gives a routed slice as about 18,800 (18,835 in release 1.1, R27).
     - runs R1 and R27
   * - RV-11
     - With the age taken as (now - stamp) mod 2048, the order is exact up to 2047 cycles of waiting, not 1024, and nothing was said of longer waits, which a link of 2 credits and full retry queues can reach.
     - low
     - Both documents state 2047, and that the order of a request that has waited 2048 cycles or more is free (specification, section 2.5, and datasheet, section 5).
     - bench ``credit_order`` (age checked under 2048 cycles); ``credit_depths`` at 2 credits (completion only)
   * - RV-12
     - ``CREDITS`` had no sampling edge and no edge at which each event moves its counts, and balanced only at a quiet point, which a sustained run never has.
     - low
     - The datasheet (section 7) names the sampling edge and the edge of each change, and gives a balance with the link's pulses and back-invalidations that holds at every read.
     - every ``CREDITS`` read in the windows of ``binv_rate`` and ``binv_peak``; ``credit_two_held``
   * - RV-13
     - A lookup that found no credit is still in stage 4 when a reserve arrives, and the next new lookup takes the reserve ahead of it, against the datasheet's rule that the waiter takes the credit.
     - low
     - A lookup in stage 4 that will be written with a credit wait already counts as a waiter, so the new lookup leaves the credit to it (specification, section 3.4).
     - bench ``credit_back_to_back`` (a reserve arriving as the first lookup is written)
   * - RV-14
     - A state repair spends a credit and allocates a tracker entry on its own set, then goes back ready at once. The text did not say whether its replay meets that entry and retries again, which changes ``RETRIES``.
     - low
     - Stated as release 1.x does it: the slot is written ready, its replay meets the entry and waits on it, and ``RETRIES`` counts both passes (specification, section 3.3, and datasheet, section 7).
     - bench ``parity`` (``RETRIES`` read after one state repair)
   * - RV-15
     - The 200-cycle round trip and the block's own 6 cycles were not given by edges, and the largest link depth that the 8-bit free count can hold was not stated.
     - low
     - The round trip counts from the edge at which the link samples ``bi_req_valid`` to the edge at which it launches the response. The block adds 3 cycles out and 4 back, 207 in all, and the link may give at most 255 credits (datasheet, sections 6.2 and 6.3).
     - the link model of ``binv_rate`` and ``binv_peak``


5.3 Response merge turn
-----------------------

The release 2.0 RTL met 0.64 back-invalidations per cycle but refused 3
request cycles in 5,000, all while a slice waited for response credits. The
response merge therefore gives every other grant to queues holding three or
four responses (specification, section 2.3). The change was read once by a
reviewer with no part in it, given the requirements, the changed text and
the RTL. Its finding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RM-1
     - The first form alternated the turn on every cycle. With the output queue full and mesh credits arriving only on odd cycles, every grant fell on a full-queue turn, so a slice with one or two queued responses was passed by 9,612 grants in 20,000 cycles and its lookup was never answered. Full-queue picks also moved the plain round-robin's pointer back below the waiting queue.
     - high
     - The turn alternates on grants, and full-queue picks keep a pointer of their own, so a waiting queue is passed by at most 15 grants (specification, section 2.3).
     - bench ``response_turn`` (mesh credits at a period of 2 and of 4 in each phase, one slice with one and then two responses while the others are loaded, its response latency against the bound)


6. Release 2.1
==============

Release 2.1 brings the slice's area back to its starting utilization of
54% on the locked outline, with the function and the bench unchanged
(specification, section 8). The plan of the release was read once by a
reviewer with no part in it, against the requirements, the plan and the
released project. Its findings are listed below with the run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - Every stage of the top's layout reads the slice's abstract and its timing views, and the top's clock tree is balanced on the slice's clock latency, so a new slice re-runs every top stage. Put through the ECO stage instead, the slice would keep every released cell in place and could not be placed anew.
     - high
     - The top is laid out anew on the new slice's views and signed off as a new layout, with release 1.1's pins and outline held by the pin check.
     - the top's sign-off on the release build of R39; ``make check-pins``
   * - AR-2
     - A computed or re-encoded register that is wrong in one retry slot would pass the locked bench, which passed a fault in one slot's credit-wait flag until a run was added for it (mutant 109).
     - high
     - The slice netlist of the changed RTL is proven equal to release 2.0's slice RTL from the mesh reset by the equivalence checker, with the options of the proof named. No register is removed or re-encoded in release 2.1.
     - ``make eq-release-slice`` (R38), with ``make eq-slice`` for the netlist against its own RTL
   * - AR-3
     - The placed and routed bars of R33 were measured on release 1.1's RTL. A slice that starts at 54.0% and places as release 2.0 does would miss a bar taken from them with nothing moved into placement.
     - medium
     - Release 2.0's placed and routed utilization are measured by the floorplan check on R36's slice, with and without spare cells, and release 2.1's must fall by at least as much as its starting figure.
     - the area table of R38 and R39 (``scripts/placed_area.py``)
   * - AR-4
     - The slice's chains are stitched by location after placement, so a new placement reorders every chain, and a chain's length decides the polarity at its scan output. The chip's scan patterns change, and the scan check passes any length.
     - medium
     - The cycle-exact rule applies in functional mode. The integration notes re-issue the scan table with lengths, order and polarity as a change for the chip.
     - ``make check-scan-slice`` and ``make check-scan-top`` on the release build, and the scan table of the integration notes
   * - AR-5
     - The mutant draw follows each expression's text, so rewritten logic is drawn anew, and with the bench locked a new survivor can only be listed.
     - medium
     - The lock stays. The proof of AR-2 guards the function, a new survivor is listed in the README's open items, and release 2.2 gives it a test.
     - sign-off's mutant check at both levels (R39); the README's open items


7. Release 2.2
==============

Release 2.2 mends the bench with every design file of release 2.1
unchanged: each measuring run starts from its own reset with random
streams of its own, the bench's writes to the block's inputs leave the
edge that samples them, and the bench is split into its measuring part
and the directed tests. The plan of the release was read once by a
reviewer with no part in it, against the requirements, the bench and its
make rules, with no flow run. Its findings are listed below with the run
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR-1
     - Sign-off ran ``stress,binv_rate,binv_peak`` in one simulation, and ``binv_peak`` started from the full and quiet directory that ``binv_rate`` left, with the random numbers left over, while the seed table ran it alone in another simulator. Seed 1 of the table was not sign-off's seed 1, and an edit to ``stress`` would have moved the peak figure.
     - high
     - Each measuring run starts from its own reset of both domains, with its random streams seeded from the run's seed and its own name, and ``binv_peak`` has a run entry of its own. The seed table runs in sign-off's simulator.
     - ``make bench-chains`` and the seed table of R40
   * - BR-2
     - The stream split and the race fix move every measuring history, and a failing peak run stops sign-off's mutant check at both levels, so the survivors' new runs could not be shown to catch them.
     - high
     - The survivors' runs landed first (1467c75), and both levels' mutant and coverage figures were taken there, before any measuring history moved. ``binv_peak`` runs alone, so its failure is listed by its own run, and the mutant and coverage rows cite those figures.
     - the mutant and coverage runs of R40
   * - BR-3
     - The bench counts ``cycle`` on the mesh edge, and the block that drives ``mesh_req_valid`` also dates each lookup (``sent_at``) and counts credits. Delaying that whole block would date every lookup a cycle late, and ``latency`` would print 7 on every netlist with no check failing.
     - medium
     - Only the writes to the block's inputs move off the edge, through copies that take effect a quarter period later. Samples and counts stay on the edge, and ``latency`` must print exactly 8 cycles.
     - the ``latency`` run on the RTL, the synthesized and the routed top (``make bench-netlists``, R40)
   * - BR-4
     - The routed top's scan outputs carry the chains' ends where the RTL ties them low, and the response word has no reset, so a dump of every output differs between the RTL and netlists started from random states.
     - medium
     - The dump holds the functional outputs in their valid cycles, without the scan outputs and data with no valid, from the end of the first mesh reset.
     - the dump comparison of ``make bench-netlists`` over ``latency`` and ``binv_peak`` (R40)
   * - BR-5
     - Tracing every failing seed of 1 to 36 would let seeds 13 to 36 choose the bound that release 2.3 designs for, so its final figures on them would not be held out.
     - medium
     - The bound is named from seeds 1 to 12 alone. Seeds 13 to 36 are recorded only as the count that passes at each window.
     - the seed table of R40
