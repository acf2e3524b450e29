.. ============================================================================
.. specification.rst  Design specification of the snoop filter
.. ============================================================================

=================================
Snoop Filter Design Specification
=================================

The snoop filter tracks which of four coherent accelerator agents may hold each
cache line behind one accelerator port of the mesh. Eight slices hold the
directory, each one hardened partition (``sf_slice``) placed eight times. The
top level (``snoop_filter``) hashes mesh requests to the slices, shares the
accelerator link's back-invalidation credits among them, merges their responses
and back-invalidations into output queues, and carries the link's 272-bit
read-data bus across the block in two register stages. The block is built on
ASAP7 and signed off at SS, 0.63 V, 100 C, with hold also at FF, on the SRAM
release that withdraws the 256x128 single-port macro.

The ports, message formats, registers and ordering rules are given in the
interface datasheet. This document gives the internal design.

Release 1.0's RTL is frozen at commit de345aa, the last change to ``rtl/``,
which delays the initial credit pulses after reset (review finding DR-10).
Release 1.1 changes the slice by a functional ECO: its RTL change is the
patch ``eco/second_fault/rtl.patch``, frozen at commit 3126bcd for the
failing case DR-16. That patch is folded into ``rtl/`` at commit 8e06ccd,
and releases 1.0 and 1.1 build from commits 56c4de6 and 8100e24. Release 2.0
changes the sharing of link credits, so that a slice holds up to two (sections
2.4, 2.5, 3.3 and 3.4), and gives full response queues every other grant of
the response merge (section 2.3). Its RTL is frozen at commit 1b9ac79.
Release 2.1 brings the slice back to its starting utilization at equal
function. Its age searches run in groups of four (section 3.4), and its
word registers that share one load enable are loaded through clock gates
(section 7). No register is removed or re-encoded, and the slice is proven
equal to release 2.0's from the mesh reset (R38). Its RTL is frozen at
commit f0de130. Every later change to the RTL must name, in its commit
message, the report, review finding or failing test that calls for it.

1. Levels, clocks and resets
============================

The names in the table are used by the constraints and the sign-off limits.

======================  =====================================================
Item                    Name
======================  =====================================================
top level               ``snoop_filter``
partition               ``sf_slice``, instances ``u_slice_0`` to ``u_slice_7``
mesh clock              ``clk_mesh``, 1.0 ns in ``func``, 10 ns in ``shift``
register clock          ``clk_reg``, 10 ns, asynchronous to ``clk_mesh``
modes                   ``func`` (main), ``shift``
top resets              ``rst_mesh_n``, ``rst_reg_n``, asynchronous, active low
partition reset         ``rst_mesh``, synchronous, active high
sizing parameter        ``TRACKER_ENTRIES`` in ``sf_slice``, 8 to 24
======================  =====================================================

Each raw reset reaches only a two-register reset synchronizer (``sf_sync``) in
its own domain, so the logic enters and leaves reset on the fourth clock edge
after the raw reset changes, counting the slice's own reset register. Every other register resets synchronously, because no ASAP7
scan register has an asynchronous reset. The top registers the synchronized
mesh reset once more for each slice and drives it, active high, as
``rst_mesh``. Clock gates (``sf_clock_gate``, an ``ICGx1_ASAP7_75t_R``) take
``scan_en`` as their test enable.

2. Top level
============

2.1 Units
---------

Each unit is one module in its own file.

========================  ==========================================================
Module                    Function
========================  ==========================================================
``sf_request_input``      input register, slice hash, 8-entry request buffer,
                          request credits
``sf_steering``           arrival stamp, per-slice lookup credits, one
                          broadcast register for each row of slices
``sf_credit_manager``     link credit pool, held counts, reserve and
                          age-ordered grants
``sf_response_merge``     4-entry queue per slice, round-robin merge, 4-entry
                          output queue, response credits
``sf_binv_merge``         two entries per slice, round-robin merge, output register
``sf_binv_router``        back-invalidation responses to slices, response credits
``sf_register_block``     ``clk_reg`` handshake, crossing, registers and counters
``sf_pass_through``       two 272-bit register stages
``sf_reset_sync``         reset synchronizer built on ``sf_sync``
========================  ==========================================================

2.2 Request path
----------------

Edge 0 samples ``mesh_req_valid`` and ``mesh_req_data`` into the input register.
The slice number is computed from the input register and kept in the buffer
in place of LA[2:0], which the slice does not need, so the hash is off the
steering path. The request then enters an 8-entry buffer, which a request
bypasses when it is empty. Between edges 0 and 1 the steering unit checks
the lookup credit of the head's slice and, if there is one, pops the head into
the broadcast register of the slice's row at edge 1, with its arrival stamp. The stamp is an
11-bit count of ``clk_mesh`` cycles. The request buffer is strictly in order,
so a request whose slice has no credit holds back the requests behind it.

A request credit is returned on ``mesh_req_credit`` in the cycle after a
request leaves the buffer, and 8 credits are returned, one per cycle, from
16 cycles after reset. The delay lets a mesh stop that leaves reset up to 12
cycles after the block still count them (a 5-bit count in
``sf_request_input``).

Each slice returns 8 lookup credits on ``lkp_credit`` after its
initialization walk, and one more whenever a lookup leaves its input queue.
The steering unit keeps a counter for each slice.

2.3 Response path
-----------------

The slice launches its response at edge 5. The response merge keeps a 4-entry
queue for each slice, which is written at edge 6, and returns one
``rsp_credit`` pulse to the slice when an entry leaves it. A round-robin
arbiter moves one head per cycle into the merge register (edge 7) while the
4-entry output queue has room. The output register launches
``mesh_rsp_valid`` at edge 8 when a ``mesh_rsp_credit`` is available. An
empty queue is bypassed at each step, so an uncontended response takes
exactly these three edges.

Every other grant is made only among queues that hold three or four
entries, if there are any, in a round-robin order with a pointer of its
own. At one lookup per cycle the plain round-robin could leave a slice with
a full queue and no response credit while the steering, which keeps the
arrival order, refused requests behind it. The other grants are a plain
round-robin over every queue that holds an entry, so a waiting queue is
passed by at most 7 plain and 8 full-queue grants, 15 in all. The turn
alternates on grants rather than cycles, because with mesh credits at an
even period a turn kept by cycles gave every grant to the full queues. An
uncontended response is never delayed by this rule.

2.4 Back-invalidation path
--------------------------

A slice sends a back-invalidation only while it holds a link credit, so the
merge never stalls. The slice launches it at edge 5, the merge writes it into
the slice's two-entry queue at edge 6, and a round-robin arbiter moves one
queue head per cycle into the output register, which launches
``bi_req_valid`` at edge 7.

A slice that holds two credits can send its second back-invalidation about 6
cycles after its first, while the first can still wait up to 7 cycles behind
the other slices' entries. The credit manager therefore grants a slice a
credit only while the credits it holds and its entries in the merge are
fewer than two together, so every held credit has a free entry waiting for
its back-invalidation. An assertion in the merge checks that no entry is
written while both are full.

Responses from the link are sampled into an input register, decoded by SLICE
and sent to the slice's ``bresp_`` port from one register per row. They are
never held, so ``bi_rsp_credit`` returns each credit in the cycle after the
response is forwarded, and 4 credits after reset. Those initial credits wait
16 cycles after reset, as the request credits do.

2.5 Credit manager
------------------

The manager counts the free link credits (``bi_req_credit`` pulses in, grants
out, returns in), and for each slice the credits it holds, 0, 1 or 2. A
slice's credit is held from the grant until its back-invalidation is written
into the merge or the slice returns it. A slice is eligible for a grant while
its held credits and its entries in the merge are fewer than two together
(section 2.4). Each cycle the manager makes at most one grant:

* A slice asks (``crd_req``) with the stamp of its oldest waiting request that
  needs a credit, has a free tracker entry and has no held credit set aside
  for it (section 3.4).
* While any slice asks, the manager raises ``crd_recall`` to every slice, which
  then returns any held credit that no waiting request can spend. It grants a
  free credit to the eligible slice whose live ask has the largest age,
  ``(now - stamp) mod 2048``. Ties go to the lower slice.
* While no slice asks, it grants a free credit, as a reserve, to the
  lowest-numbered eligible slice that holds none. It gives one reserve per
  cycle while free credits last, so with fewer free credits than slices the
  higher-numbered slices get none.

A slice asks, for the recall and the reserves, whenever the manager's input
register holds its ``crd_req``, whether or not that ask is live. An ask that
the manager ignores after a grant (below) therefore keeps ``crd_recall`` high
and holds the reserves back.

The age order is exact between requests that have both waited at most 2047
cycles. A request that has waited 2048 cycles or more appears younger by a
multiple of 2048, so its order against the others is free. This happens only
with very few link credits and full retry queues.

Ask, stamp, grant, recall and return are registered at both ends, so a slice's
ask is seen three cycles late. The ask that a slice sends in the cycles after
a grant was formed before the slice saw it, and still carries the stamp of the
request that the grant is for. An ask is therefore not live from the grant
until an ask formed after the slice received the grant reaches the manager.
The grant register, the slice's input pin register, its held count, its
output pin register and the manager's input register make five edges, so the
manager ignores a slice's ask in the four cycles after each grant to it, and
one waiting request never draws two credits.

Assertions in the manager check that no held count goes below 0 or above 2
and that no grant is made from an empty pool.

In release 1.x a slice held at most one credit, and a slice that held one was
never granted another, which alone kept a stale ask from winning a second
credit. The merge kept one register for each slice.

2.6 Register block
------------------

The ``clk_reg`` side captures address, data and direction when it accepts
``reg_req`` and raises a request level. The level crosses to ``clk_mesh``
through ``sf_sync``. The mesh side performs the access in one cycle, captures
the read data and raises an acknowledge level, which crosses back through
``sf_sync``. The ``clk_reg`` side then raises ``reg_ack``. Address, data and
read data are held stable while the levels that qualify them are high, so
they cross without synchronizers. Either side recovers from a reset of the
other, because the handshake crosses as levels: the mesh side drops its
acknowledge when the request level falls, and a request that is high after a
mesh reset is performed again.

The counters add the event pulses of all eight slices each cycle, which the
top registers once before counting.

2.7 Pass-through
----------------

``pt_in_data`` is registered at the west end (stage 1) and again at the east
end (stage 2), which drives ``pt_out_data``. The registers have no reset and
no enable.

3. Slice
========

3.1 Ports
---------

All slice inputs and outputs are registered at the pins, apart from the clock,
the reset, the static slice number and the scan ports. The port groups are
listed below.

==================  ====  =====  ===================================================
Port                Dir   Width  Function
==================  ====  =====  ===================================================
``clk_mesh``        in    1      mesh clock
``rst_mesh``        in    1      synchronous reset, active high
``cfg_slice_id``    in    3      slice number, tied at the top
``cfg_inject``      in    2      armed injection kind for this slice (1 tag, 2 state)
``lkp_valid``       in    1      lookup valid
``lkp_opcode``      in    3      OP
``lkp_agent``       in    2      AGENT
``lkp_txn``         in    16     TXN
``lkp_tag``         in    24     LA[34:11]
``lkp_set``         in    8      LA[10:3]
``lkp_stamp``       in    11     arrival stamp
``lkp_credit``      out   1      lookup credit, 8 after the walk
``rsp_valid``       out   1      response valid
``rsp_data``        out   32     response word of the interface datasheet
``rsp_credit``      in    1      response queue credit, 4 after reset, one per cycle from
                                   the first cycle after ``rst_mesh`` falls
``binv_valid``      out   1      back-invalidation valid
``binv_addr``       out   35     LA of the line
``binv_agents``     out   4      AGENTS
``binv_entry``      out   5      tracker entry
``bresp_valid``     in    1      back-invalidation response valid
``bresp_entry``     in    5      tracker entry answered
``crd_req``         out   1      asks for a link credit
``crd_stamp``       out   11     stamp of the oldest waiter without a credit
``crd_return``      out   1      returns one held credit
``crd_grant``       in    1      one credit granted
``crd_recall``      in    1      return held credits that no waiter can spend
``evt_ready``       out   1      initialization walk done, high from the end of the walk
                                   until reset
``evt_lookup``      out   1      a lookup completed
``evt_binv``        out   1      a back-invalidation was sent
``evt_retry``       out   1      a lookup was written to the retry queue
``evt_error``       out   1      a parity repair was made
``evt_error_tag``   out   1      1 for a tag error, 0 for state
``evt_error_set``   out   8      set of the repair
``evt_error_way``   out   2      way of the repair
``evt_injected``    out   1      the armed injection was applied
``scan_en``         in    1      scan shift enable
``scan_in``         in    1      scan chain input
``scan_out``        out   1      scan chain output, tied low in the RTL
==================  ====  =====  ===================================================

3.2 Units
---------

Each unit is one module in its own file.

=====================  ===========================================================
Module                 Function
=====================  ===========================================================
``sf_slice``           partition top, pin registers
``sf_input_queue``     8-entry lookup queue, lookup credits
``sf_issue``           arbiter and the three holds, stage-3 register
``sf_tag_ram``         four ``fakeram7_256x32``, one per way
``sf_way_compare``     tag compare, parity, hit way, victim, stage-4 register
``sf_plru``            3 bits per set in registers
``sf_update``          new entry, response, tag write, retry and tracker decision
``sf_tracker``         ``TRACKER_ENTRIES`` entries, set match, free on response
``sf_retry_queue``     slot flags, replay select, credit ask and use
``sf_retry_ram``       one ``fakeregfile_64x64``
``sf_init_walk``       256-set invalidation after reset
=====================  ===========================================================

3.3 Pipeline
------------

A lookup without contention is answered within 10 mesh cycles, counted from
the edge that samples ``mesh_req_valid`` to the edge that launches
``mesh_rsp_valid``. The design uses eight, as the table shows, and keeps two
in reserve.

======  =======  ===========================================================
Edge    Level    Work
======  =======  ===========================================================
0       top      input register
1       top      hash, arrival stamp, broadcast register for the row
2       slice    input register at the pins
3       slice    issue: tracker and retry-set match, arbitration, set index
                 sampled by the four tag macros, stage-3 register
4       slice    compare register: hit way, victim, parity results, pLRU bits
5       slice    update: tag write sampled by one macro, tracker write, retry
                 write, response and back-invalidation registers at the pins
6       top      response queue of the slice
7       top      merge register
8       top      mesh response output register
======  =======  ===========================================================

Between edges 2 and 3 the arbiter chooses between the replay register and the
head of the input queue. A replay has priority. The input queue is bypassed
when it is empty. The chosen lookup issues at edge 3 unless one of three holds
applies, and then it stays where it is:

Write-port stall
   The stage-4 lookup intends a tag write, which the macro of one way samples
   at this edge. The four macros are read together, so the issue waits. The
   intent is registered at edge 4 together with the credit check, so a
   replacement miss or state repair that finds no credit registers no intent
   and does not hold the issue.

Set-conflict stall
   The set equals that of a valid lookup in stage 3 or stage 4. The issue
   waits until that lookup's write has been sampled, so every lookup reads
   the tag, pLRU, tracker and retry state that the previous lookup to its set
   left.

Resource hold
   The slice has no free response credit, or, for a new lookup, no free retry
   slot. The issue takes one response credit and, for a new lookup, reserves
   one retry slot. Both are released at edge 5 if not used.

There is no bypass from stage 4 or 5 to an issuing lookup.

At issue the set is compared with every valid tracker entry and every valid
retry slot. Between edges 3 and 4 the four ways and the pLRU bits of the set
are read and compared, and the results are registered at edge 4. The credit
check is made in the same cycle, before the lookup is known to need a
credit. It counts the slice as it will stand after edge 4:

* the held credits, less the one that the stage-4 lookup spends at that
  edge and the one that the slice returns at that edge (section 3.4)
* the free tracker entries, less the one that the stage-4 lookup allocates
  at that edge

A lookup finds a credit when at least one of each remains and it may use the
credit (section 3.4). The held count and the tracker change at the edge of
the spend, so no lookup beyond stage 4 needs to be taken off. The result is
registered at edge 4 with the write intent, and the update follows it, so
the credit is spent at edge 5 only by a lookup that needs it. A credit that
reaches the held count at edge 4 or later is left for a later lookup. The stage-4
lookup's spend comes from its update decision, so that decision feeds the
check of the stage-3 lookup within the same cycle.

Two lookups therefore never spend one credit or one tracker entry, and the
slice never sends more back-invalidations than it has been granted credits.
Assertions in the slice check that the held count never goes below 0 and
that no tracker entry is allocated while none is free.

Between edges 4 and 5 the update unit decides the outcome, in this order of
priority:

1. Tracker pending on the set: the lookup goes to the retry queue, waiting on
   that tracker entry.
2. Older lookup to the set in the retry queue (new lookups only): retry queue,
   waiting on the older entry.
3. Parity error in the set: repair the lowest way in error, then retry queue,
   ready at once. A tag error rewrites the way poisoned. A state error needs
   the credit check to have found a credit, and without one the lookup waits
   for a credit. A state repair sends its back-invalidation and allocates a
   tracker entry on the lookup's own set, and its slot is still written
   without a tracker wait, as in release 1.x. Its replay meets that entry at
   issue and goes back waiting on it, so the lookup passes the retry queue
   twice for the repair. A word one bit from the poisoned word is repaired as
   a tag error, whichever of its bits differs (section 3.6).
4. Miss that replaces a valid way: when the credit check found a credit,
   send the back-invalidation, allocate the tracker entry and complete.
   Otherwise, retry queue, waiting for a credit.
5. Otherwise complete: write the entry if it changed, update the pLRU bits,
   and send the response.

A lookup that completes frees its retry slot, if it had one.

Release 1.x registered the write intent of a replacement miss as if it had a
credit, so a miss that then went to the retry queue still held the issue for
one cycle. Under load nearly every replacement miss did so, and those cycles
were the ones in which the steering waited on the slice.

3.4 Retry queue
---------------

The retry queue holds up to 64 lookups in a ``fakeregfile_64x64`` (the 64-bit
lookup: opcode, agent, transaction ID, tag, set and stamp). Slots are used as
a circular buffer in arrival order, from a head pointer to a tail pointer. A
slot that completes is marked free, and the head moves past free slots, so
the order of the slots is the arrival order of the lookups in them. Beside the
macro each slot keeps in registers: valid, set, stamp, the tracker entry it
waits on (if any), a flag for an older lookup to its set, a flag for a credit
wait, and an in-flight flag.

A slot is ready when it waits on no tracker entry, has no older lookup to its
set, is not in flight, and, if it waits for a credit, the slice holds a credit,
has a free tracker entry, no other credit replay is in flight and it is the
oldest slot that waits for a credit. The oldest ready slot, searched from the
head, is read from the macro and held in the replay register until it issues.

The flags are updated by events:

* A tracker entry that frees clears the tracker wait of every slot waiting on
  it. A slot written in the same cycle that names a tracker entry already
  freed, or freed at that edge, is written without the wait.
* A slot that completes clears the older-lookup flag of the oldest remaining
  slot with the same set.
* A replay that goes back to the queue keeps its slot and gets new flags.

The slice holds up to two link credits and counts them. A lookup waits for a
credit, for every rule of this section and of section 3.3, from the cycle in
which it is in stage 4 and will be written with a credit wait at edge 5
until edge 5 of the credit replay that ends the wait. A slot whose credit
replay is in flight therefore still waits. Held credits are set aside for the
waiting slots in age order, the first for the oldest, the second for the
next, but only as far as free tracker entries reach. The number of credits
that the slice can spend is the smallest of the waiting slots, the free
tracker entries, and two. Like the credit check, the rules below count the
slice after the spend of the stage-4 lookup.

While any slot waits for a credit, held credits are used only by credit
replays, one at a time, oldest waiter first, so a slice's second
back-invalidation leaves about 6 cycles after its first. While no slot
waits, a new lookup can use a held credit. A new lookup that is checked while
the stage-4 lookup is about to be written as a credit waiter therefore finds
no credit, and the credit stays with that waiter.

The slice asks while it holds fewer credits than it can spend. The stamp is
that of the oldest waiting slot that no held credit is set aside for, so with
one credit held the second-oldest waiter asks. The ask and its stamp are
formed from the waiting slots and free tracker entries as registered at the
previous edge, and from the held count as it stands. A credit replay that
ended at the previous edge still shows in the registered slots, so its
credit is counted as still held for that cycle. A credit wait written at an
edge joins the ask one cycle later, and the slice keeps asking for its other
waiters meanwhile. The manager first decides on a new waiter's ask in the
cycle that starts at the third edge after the one that writes its wait. A
younger request in another slice can pass it only by grants decided in those
three cycles, in the four cycles after each grant to its slice (section
2.5), and while the slice is not eligible because of its merge entries
(section 2.4).

The slice returns at most one credit per cycle. The return is registered at
the edge that takes the credit off the held count, and is decided before the
credit check of section 3.3, which does not count it. A credit is returned
in these cases, the first going ahead of the others, which depend only on
the counts and follow in later cycles:

* A credit replay whose check found a credit ends at its edge 5 without
  spending it, because its replay hit or went back to the retry queue for
  another cause. Its credit is returned whatever ``crd_recall`` is, and is
  never passed to the next waiter, whose ask stays up.
* ``crd_recall`` is high and the slice holds more credits than it can spend.
  A reserve is returned in this way.
* ``crd_recall`` is low, and the slice holds two credits and can spend fewer
  than two.

A credit that the stage-4 lookup spends is never returned. A slice therefore
keeps at most one credit that no waiter can spend, its reserve.

In release 1.x the slice held at most one credit, asked only while it held
none, paused its ask in the cycle after it wrote a credit wait, and returned
its credit on ``crd_recall`` unless a slot waited for a credit while a
tracker entry was free.

A new lookup that finds both a pending tracker entry and an older slot for its
set is written with both waits, so it cannot overtake the older slot once the
tracker entry frees.

Three searches run in age order: the oldest ready slot, the two oldest
credit waiters, and the oldest slot of a completed replay's set. Each lays
the 64 slots out twice, the first copy holding only the slots at or after
the head, so that a search from the lowest position wraps at the head. The
128 positions are searched in 32 groups of four. A prefix over the group
flags in log depth finds the groups before each position that hold a
candidate, and a short prefix inside each group does the rest. The waiter
search counts up to two in each group and over the groups before it, which
marks the first and the second waiter in one pass. The head is kept as a
mask of the slots at or after it, a register beside the head pointer.

3.5 Tracker
-----------

Each tracker entry holds a valid flag and the set index. An entry is allocated
at edge 5 by a lookup that sends a back-invalidation, lowest free entry first,
and freed by ``bresp_valid`` for its number. Responses are applied on their
own path and are never held.

3.6 Tag array and entry format
------------------------------

Each way is one ``fakeram7_256x32``, addressed by the set. A word holds the
entry below. Both parity bits are even parity over their fields.

=======  ==================================
Bits     Field
=======  ==================================
23:0     tag
25:24    state (0 I, 1 S, 2 E, 3 poisoned)
29:26    presence
30       parity over bits 23:0
31       parity over bits 29:24
=======  ==================================

An invalid entry with good parity is the all-zero word. After every reset the
walk writes it into all four ways of every set, one set per cycle, and the
slice returns its lookup credits only when the walk ends. The pLRU bits reset
to 0 in their registers.

A valid entry (S or E) always has at least one presence bit set, and E
exactly one. An entry made invalid by ``EVICT`` or ``SNOOP_INV`` keeps its
tag, with state and presence 0.

A poisoned entry is the word ``0x03FF_FFFF``: tag ``0xFF_FFFF``, state 3,
presence 0 and both parity bits 0. A poisoned way never hits, whatever its
tag, so the tag field only sets the word's distance from other entries. With
all ones it stands 26 bits from the all-zero word that reset writes. Release
1.0 wrote ``0x0300_0000``, two bits from the all-zero word, so that one flip of
bit 24 or 25 of an empty way and one flip of bit 25 or 24 of a poisoned way
gave the same word, and no rule on the word could serve both.

The repair classifies each way by the word it reads:

==============================================  ===========================================  ========  ==================
Word read                                       Repair                                       ERR_LOG   Credit, tracker
==============================================  ===========================================  ========  ==================
good parity in both fields                      none                                         -         -
one bit from ``0x03FF_FFFF``                    written poisoned                             kind 0    none
otherwise, tag parity odd                       written poisoned                             kind 0    none
otherwise, state parity odd                     back-invalidation of the stored tag to all   kind 1    one each
                                                agents, written invalid (all zero)
==============================================  ===========================================  ========  ==================

Every repair counts one error, and the lookup then goes on by the priority
list of section 3.3. A single flip of a poisoned word therefore always leaves
the way poisoned. A flip in each of its fields now does this:

==============================  ============  ==================================  ==================================
Flipped bit of a poisoned way   Parity        Release 1.0                         Release 1.1
==============================  ============  ==================================  ==================================
tag, 23:0                       tag error     rewritten poisoned                  rewritten poisoned, unchanged
tag parity, 30                  tag error     rewritten poisoned                  rewritten poisoned, unchanged
state, 25:24                    state error   back-invalidation of the stored     rewritten poisoned, logged as a
                                              tag to all agents, way invalid      tag error
presence, 29:26                 state error   as for state                        as for state
state parity, 31                state error   as for state                        as for state
==============================  ============  ==================================  ==================================

One flip of another entry gives a word one bit from the poisoned word only
where that entry has tag ``0xFF_FFFF`` and is either valid with one agent
present, when the flip sets its other state bit or clears its presence bit, or
invalid, when the flip sets bit 24 or 25. Such a way is now poisoned instead
of back-invalidated and made invalid. No line is lost, because every response
for a poisoned set asks the requester to snoop every agent, but the way stays
out of use until the next reset of ``clk_mesh``. This is forced: for any
poisoned word, some valid entry with the same tag lies two bits from it. Every
other single flip of any entry is repaired as in release 1.0. Two flips in one
word can still turn a poisoned way into an invalid or a valid one, as in
release 1.0.

3.7 Back-invalidation address
-----------------------------

The slice rebuilds the replaced line's address from the stored tag, the set
and its own number. LA[34:3] is the tag and set, and LA[2:0] is the slice
number XOR-ed with the eleven upper 3-bit groups of LA.

4. Memories
===========

Each slice holds four ``fakeram7_256x32`` and one ``fakeregfile_64x64``, so the
block has 40 macros. The retry macro's two clocks both take ``clk_mesh``. The
kit's model of ``fakeregfile_64x64`` has the wrong ports and that of
``fakeram7_256x32`` ORs each write into the old word, so the project has its
own models of both, with plain overwrite. A build-time script writes the list
of macros from the installed kit without ``fakeram_256x128``, and synthesis
and layout link only against it. Both macros have typical timing only, so
figures that rest on them are estimates.

5. Size
=======

The first synthesis counted the cells of each level against the
requirements' estimates. The counts are of standard cells and macros, before
scan, clock tree and repair.

=====================  ===========  ==========  ==============================
Level                  Estimate     Counted     Note
=====================  ===========  ==========  ==============================
``sf_slice``           22,000       16,843      24 tracker entries, 4,088 registers
``snoop_filter`` own   15,000       11,874      3,447 registers
unique                 37,000       28,717
placed (8 slices)      191,000      146,618
=====================  ===========  ==========  ==============================

``TRACKER_ENTRIES`` moves the slice by about 1,000 cells over its range
(15,845 cells at 8 entries and 16,843 at 24, R1), so the cell estimate
cannot choose it. It is set to 24 by the back-invalidation rate. A tracker
entry is held from edge 5 of the lookup that allocates it until the edge
that frees it, which is 207 cycles at a 200-cycle link round trip (interface
datasheet, section 6.2), and under load about 10 more pass before a freed
entry is seen, asked for and spent again. An entry's round is therefore
about 217 cycles, and the eight slices send at most 8 x 24 / 217 = 0.885
back-invalidations per cycle. The ``binv_peak`` run offers 0.80 per cycle,
which needs at least 22 entries in each slice (0.80 x 217 / 8 = 21.7), so
24 is used. The rate that a link allows below the bound is given in the
interface datasheet, sections 6.2 and 6.3.

Release 1.x stated the bound as 8 x 24 / (200 + 6) = 0.93, without the idle
cycles of an entry, and sustained less than either, because a slice held one
link credit at a time. Its ``binv_rate`` run measured 0.74 per cycle with
0.93 of the lookups replacing a way and a link of 32 credits (R21).

Layout adds about 2,000 cells to each slice (scan enable tree, port buffers,
clock tree and hold buffers), which brings a routed slice to about 18,800
(18,835 in release 1.1, R27). Release 2.0's credit logic took the slice to
18,690 synthesized cells and 20,733 routed (R36). Release 2.1 synthesizes
it to 16,037 cells and routes it to 18,199, the 336 spare and tie cells
included (R39).

6. Slice floorplan
==================

The slice is a rectangle of 1:2, sized from its synthesized cell area at 54%
starting utilization of standard cells and macros over the core. Both
dimensions are rounded up to whole steps of the site, row and track grids
(0.432 um, 8 sites and 9 M5 tracks, across; 2.16 um, 8 rows and 45 M4
tracks, up), so every edge lies on all three grids.

==========================================  ====================
Quantity                                    Value
==========================================  ====================
standard cells, as synthesized              2,387.5 um2
4 x ``fakeram7_256x32`` (8.36 x 42 um)      1,404.5 um2
1 x ``fakeregfile_64x64`` (8.36 x 28 um)    234.1 um2
core area at 54%                            7,455.8 um2
core                                        60.912 x 123.120 um
starting utilization                        53.7%
die, 0.54 um margin                         61.992 x 124.200 um
==========================================  ====================

All 193 signal pins lie on M5 along the top edge, between the two tag
columns, with ``clk_mesh`` near the middle. The top edge faces the spine.
Chip integration holds release 1.1's abstract, so the pin stage places every
pin that release 1.1's pin table (``signoff/sf_slice.pins.csv``) lists at
its listed place and size. Only ``crd_`` ports that the table lacks are
placed anew, above the compare region, and any other new port stops the
stage. ``make check-pins`` holds the outline and every other pin to the
table exactly.

The four tag macros stand in two columns against the sides and the top of
the core. Their pins are on their long edge, and each column is turned so
that its pins face the compare region between the columns. The lower macro
of each column is also flipped top to bottom, so the read-data pins of the
two macros face each other across the middle of the column. The retry macro
stands under the left column, pins inward, beside the input arbiter. Every
macro has a 1.08 um keep-out without rows.

Signals route on M2 to M5. M1 carries the cell pins and rails. The supply
grid has M1 and M2 rails, M5 straps of 0.12 um at a 2.7 um pitch, which are
the slice's supply pins, a ring of M4 and M5 in the die margin, and M4 to M5
vias where the straps cross the macros' supply bars. Taps are at most 25 um
apart along every row.

6.1 Top floorplan
-----------------

The top places the routed slice eight times in two rows of four about an
east-west spine. The north row (``u_slice_0`` to ``u_slice_3``) is mirrored
top to bottom, so every slice's pin edge faces the spine. Each slice is moved
by at most a track to put its pins on the top's M5 tracks, which leaves plain
channels of 4.25 to 4.34 um between slices, with no rows or cells. The spine
is 72 rows (19.44 um) high, sized from the top's synthesized cells plus the
scan swap (2,018 um2) at 40% over its 260.9 um length, and the die is
263.088 x 271.08 um.

Three regions of the spine keep their cells together: pass-through stage 1 in
the west 13 um, stage 2 in the east 13 um, and the register block in 21.6 um
at the centre, under the north pins. The register region is filled to only
40%, because the repairs' hold buffers gather at its east edge. The other units are left to
timing-driven placement, which puts each slice's response queue beside its
slice. Fencing them at the centre, as first planned, doubled the wire length
and raised the horizontal routing demand from 1.45 to 4.1 times the
estimate's target. Mesh, register and scan pins are on the north edge,
back-invalidate pins on the south edge, ``pt_in_data`` on the west edge and
``pt_out_data`` on the east edge, each bus near the spine.

Signals route on M2 to M7. The top's grid has M1 and M2 rails in the spine,
M5 straps, M6 straps of 0.288 um at a 5.36 um pitch that join each slice's M5
pins, M7 straps, and M8 and M9 straps of 1.6 um for power only. Supplies
enter from bumps on M9, modelled as a 40 um grid of 16 um pads with VDD and
VSS on alternate sites. Sign-off draws each slice's current at the middle row
of its supply pins, so over a band of 8 um either side of that row M7 has
extra straps of 0.544 um, each VDD strap centred over a VDD pin of the
slice (2.7 um apart), so that each pin's current climbs from the slice's M5
pins to M8 in its own stack of vias. They take 40% of M7 in the band. Over
every second pin (20% of M7) they gave 1.47% VDD drop, and release 1.1's
straps (30%) 1.40%, against 1.18% over every pin (run R33). Before the
register region was widened to 21.6 um, the grid over every pin left slew
misses in the register block whose repair shorted; with the wider region
it routed with no marker (run R34).
The pins, pin order and outline are release 1.1's, placed from its pin table
(``signoff/snoop_filter.pins.csv``) and held to it by ``make check-pins``.

6.2 Spare cells
---------------

Both levels hold spare cells for metal-only ECOs. A group is the six cells
below with a tie cell of its own, abutted on one row. Every input is on the
tie cell's output and every output is open. The groups are placed, FIRM and
dont_touch, before global placement, so the placer works around them and
repair leaves them alone. The spare flop stays plain and is never on a scan
chain. Each group takes the free place nearest to the centre of its field in
a regular grid over the rows, at least the level's spare halo away from
macros, slice pin edges and regions.

============  ============================  ===========================
Cell          Kit cell                      Use
============  ============================  ===========================
tie           ``TIELOx1``                   holds the group's inputs low
NAND2         ``NAND2x1``
NOR2          ``NOR2x1``
inverter      ``INVx1``                     also the select of the AO22
buffer        ``BUFx2``
multiplexer   ``AO22x1``                    2:1 with complementary selects
flip-flop     ``DFFHQNx1``                  no scan
============  ============================  ===========================

The grids and their cost are given in the table below, from run R33.

================  =======  ======  ===========  ===================  ===================
Level             Grid     Groups  Spare cells  Share, routed cells  Utilization, routed
================  =======  ======  ===========  ===================  ===================
``sf_slice``      6 x 8    48      288          1.51%                62.2% (61.7%)
``snoop_filter``  20 x 2   40      240          1.41%                50.1% (49.5%)
================  =======  ======  ===========  ===================  ===================

Utilization in brackets leaves the spare cells out. The slice's is over its
core, with the macros, and the top's over its spine rows. The spare halo is
1.08 um in the slice and 4.32 um at the top.

``make handoff`` lists every spare cell with its group, type and place in
``spares/LEVEL_spares.csv``.

7. Clocking
===========

``clk_mesh`` enters each slice at the middle of its pin edge. The slice tree
is built after scan stitching with the clock wires estimated on M5. The
SRAMs' clock pins are taken off before the tree is built and given their own
leaf buffers afterwards, fed from the parent of the nearest register leaf, so
they are clocked with the registers and not on a separate early tree. The
routed slice of release 2.1 has 123 tree buffers, clocks its port
registers at a mean of 178.7 ps at SS and 107.4 ps at FF, and has a skew
of 14.9 ps over its registers (R39). Its 166 clock gates are balanced into
the tree. The 70 gates that release 2.1 adds load the banks below, each
enabled by the bank's load condition, where release 2.0 had a multiplexer
on each bit.

===========================  ==========================  =======
Bank                         Load enable                 Gates
===========================  ==========================  =======
stage-3 bank (``sf_issue``)  issue                       1
stage-4 bank                 stage 3 valid               1
(``sf_way_compare``)
replay register              retry read pending          1
tracker entry of each slot   slot written                64
response output word         lookup complete             1
back-invalidation output     back-invalidation sent      1
error-event output           repair                      1
===========================  ==========================  =======

None of these registers has a reset, so no gate needs its enable held
during the mesh reset. Every gate's test enable is ``scan_en``, so the
gated registers shift.

The slice is stitched into one scan chain of 4,227 registers by location
after the first global placement. ``SDFH`` has only an inverted output, so
every hop inverts, and with an odd count ``scan_out`` gives the inverse of
``scan_in`` after 4,227 shift cycles. ``scan_en`` is buffered by a tree of
197 buffers and inverters in 7 levels to 4,393 scan and clock-gate enable
pins (R39).

The top's two clock trees are built after its scan chains, with the clock
latency that the slice's timing view carries, so that the slices' registers
switch near the mean arrival at the top's port registers (356.3 ps at SS,
R39). Top chains 0 to 7 pass through ``u_slice_0`` to ``u_slice_7``. Chains
8 and 9 hold the top's own 3,866 registers, 1,933 each, stitched by location
along the spine. Chain 8 starts on the ``clk_reg`` registers and passes a
lockup latch (``scan_lockup_8``,
transparent while ``clk_reg`` is low) before its ``clk_mesh`` registers. No
chain ends on a synchronizer's first stage.

8. Budgets
==========

Every slice port is registered at the pin, so the slice needs only a
clock-to-output delay or a setup time and a short wire on its side of the
boundary. The top needs the rest, for the broadcast across a row of four
slices and the wires along the spine. The slice's budget file gives each
port group an arrival at inputs, a required time at outputs and a load, as
the per-module delay budget of the SH-4 design methodology paper (section
6.1) does for its modules. The budgets count from the mean clock arrival at
the slice's registers.

=====================  ===============================  =============  ======
Port group             Arrival                          Required       Load
=====================  ===============================  =============  ======
every input            60% (600 ps)                                    8 fF
every output                                            40% (400 ps)   8 fF
``rst_mesh``           30% (300 ps)
``cfg_slice_id``       static, bounded to one period
=====================  ===============================  =============  ======

``rst_mesh`` arrives at 30%, because the top registers it beside each slice
and the slice keeps 700 ps for the tree that takes it to about 4,000
registers. The 8 fF load is about 40 um of wire at the platform's estimate
of 0.17 fF/um, plus one input pin.

The top's port budgets are the requirements' (mesh 400 ps, back-invalidate
link 550 ps, pass-through 500 ps, register port 4.0 ns), in and out, with a
minimum of 0, counted from the mean clock arrival. Scan ports take 40% of
their clock's period (4.0 ns in shift). Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs loaded with 4 fF.

The register handshake's data and levels are bounded to 1,500 ps between the
two clocks. The data are loaded with the level that qualifies them and used
two receiving cycles after the level's first synchronizer stage at the
earliest, so the data must arrive within two mesh periods, and 1,500 ps
leaves 500 ps of that for setup, skew and uncertainty. The raw resets are
bounded to one mesh period from the pin to their synchronizers.

Derates are 5% early and late on cells and nets, and 10% on the two SRAM
macros, whose Liberty is typical only. Clock uncertainty is 30 ps for setup
and 10 ps for hold on both clocks in both modes.

The static IR-drop limit of 2% per rail is shared out as 0.5% inside the
slice and 1.5% at the top, because the drops add.

9. Protocol models
==================

Two Murphi models check the slice protocol and the credit rule. Both run
with ``make model`` (rumur, four threads) outside CI, and each must finish
within five minutes. The figures below are from ``make model`` on the release
2.0 models (message model at commit 9bf4961).

=============  ==========  ===========  =====
Model          States      Rules fired  Time
=============  ==========  ===========  =====
sf_message      4,606,286   20,132,199  177 s
sf_pipeline    11,242,216   95,058,000  271 s
=============  ==========  ===========  =====

9.1 Message model
-----------------

The message model has two slices, each with two tracker entries and a retry
queue of three, and three link credits shared by the credit manager of
section 2.5 with held counts of 0 to 2, live asks, the reserve and the
recall. Slice 0 has two sets and slice 1 one, each of one way with two
lines, so that slice 0 can hold two credits for waiters in different sets.
Two agents make requests, agent 0 from two request ports. The ask, its stamp
and the grant are registered samples that may lag by any number of steps,
which covers the three-cycle loop. The link gives its three credits one at a
time after reset, answers back-invalidations in any order and returns each
credit with the answer. Grants travel to the agents unordered against
back-invalidations, and the agents follow the discard rule of interface
section 3.3. The filter starts warm, each set holding a line that both
agents share. A message that a state does not expect is an error.

The model checks the following:

* ownership: every agent copy, and every grant on its way that the agent
  will keep, is covered by a presence bit, a back-invalidation not yet
  applied or a snoop still to be applied
* no grant while a back-invalidation of its line is unanswered
* per-set order
* credit conservation: the credits given equal those the link still owes,
  those free in the manager, those held by slices and those on the link with
  a back-invalidation, and the manager's count for each slice equals its
  grant on the loop plus the credits it holds
* credit age order, below
* stuck states: every state can take a step until all requests have
  completed

Credit age order is an invariant over the stamps of waiting requests. In a
slice, no waiter without a credit is older than one with a credit set aside.
Across slices, each grant records the oldest live ask of another eligible
slice that it passed over, and the credit must serve a request older than
that ask for as long as that ask waits. A credit can still serve a younger
request when the older ask was not yet live at the manager, which is the
window of the ask loop that interface section 5 states.

To stay within five minutes the model leaves out the following:

* more than 4 requests a run and more than one outstanding per request
  port (a request sent again after a discarded grant counts against the 4
  while any are left)
* other traffic than exclusive reads, reads and evicts from both agents to
  set 0 of slice 0, reads from agent 1 to set 1, and reads from agent 0's
  second port to slice 1
* host snoops, parity errors, poisoned ways and the victim choice among
  ways, which the release 1.1 model covered with one credit (commit 8e06ccd)
* reset
* the merge stage: the manager stops counting a credit when the slice sends
  its back-invalidation, a cycle before the merge register takes it, and the
  merge's entry for each slice is not modelled, so only the RTL's assertion
  checks that it is never overwritten
* the delay of a returned credit and of the recall
* livelock

Each set has one way and a credit waiter is always the oldest request to its
set, so with two sets and two tracker entries a waiter never lacks a tracker
entry. The model therefore never reaches the tracker condition of the ask
and the recall, nor a slice that asks while it holds two credits, and the
bench covers both. A separate run with the property that completion stays
reachable from every state passed in 533 s on the same model and is not
part of ``make model``. It was seen to fail on a manager that never grants to
slice 1.

The case of three credits on the loop is reached. Slice 0 waits with stamps
10 and 12 (ranks 0 and 2 in the model) and slice 1 with stamp 11, the manager
has seen both asks and granted the first credit to stamp 10, and the other two
credits arrive while that grant is on the loop. A temporary invariant that
failed in this state, 12 steps from reset, showed it reachable. The age order
then holds on every path from it, so stamp 10 gets exactly one credit and
stamp 11 is served before stamp 12.

Each new check was seen to fail once with the rule broken on purpose, as the
table shows, and the rule was then restored. In the first row the manager
takes an ask as live again as soon as its grant reaches the slice, so a
stale ask draws a second credit.

===================================  ====================================================================  =======
Rule broken                          Model printed                                                         States
===================================  ====================================================================  =======
Stale ask live when its grant lands  ``credit age order: a grant that passed a live ask found no waiter``   27,346
Grant to the youngest live ask       ``invariant "credit age order" failed``                                 7,314
Credit kept by its first waiter      ``invariant "credit age order" failed``                               747,865
No stale mark at the agent           ``invariant "grant in flight tracked" failed``                         21,984
No grant ever to slice 1             ``deadlock``                                                           91,232
Answer keeps its link credit         ``invariant "credit conservation" failed``                                827
Reserve to a slice holding one       ``second grant on the loop``                                            1,510
===================================  ====================================================================  =======

The discard rule does not bound the number of discards. When more lines
contend for a set than it has usable ways, for example after tag errors have
poisoned three of its ways, two agents can evict each other's line while each
other's grant travels, and their requests can be sent again for as long as
that lasts. With every way usable the release 1.1 model saw at most two
discards in a run. Holding a back-invalidation in the slice until its
earlier responses have left the block would shorten the window but not
close it, since the mesh delays grants too. The design leaves this open.

9.2 Pipeline model
------------------

The pipeline model runs one slice cycle by cycle with two sets of two ways,
pLRU bits, one tracker entry, the retry queue of two with its ready flags,
both stage registers and two response slots, and exactly the three holds of
section 3.3. It checks that every lookup reads the state that the previous
lookup to its set left, per-set order, that no lookup is lost or duplicated,
that no waiting retry slot is left without a cause to wake it, and deadlock.
It reduces the opcodes to a read and an evict, leaves out parity, gives the
credit freely, and assumes that the oldest ready slot's data is read out
ahead, which the RTL's replay register does.

9.3 Findings
------------

The models found four faults in the rules of release 1.0 as first drafted,
and one in the credit rule of release 2.0. Each is now a rule of the design
or of its partners, and a test case in ``tests/cases``.

=============================  =================================================
Fault found                    Rule now
=============================  =================================================
A snoop reached an agent       The mesh delivers a grant before a later snoop
before its earlier grant of    of that line to that agent (interface section
the line                       3.3)
A back-invalidation was        First the same rule for the link. A second
answered before an earlier     review showed that an agent cannot keep it, so
grant of the line landed       the agent now discards such a grant and sends
                               its request again (interface section 3.3)
A tracker entry freed on the   The free also wakes the slot written at that
edge that wrote a waiting      edge, and edge 5 checks the live tracker match
slot, which then never woke
A younger lookup took a new    A lookup takes a held credit only if no older
credit ahead of an older       slot waits for one (section 3.4)
waiting slot
A replay that came back        The credits that a slice holds serve its oldest
needing a credit was older     waiters at every moment, so a credit set aside
than a waiter that already     moves to an older request that starts waiting
had one set aside              (``protocol_older_replay_needs_credit``)
=============================  =================================================

Decisions that the models' writer had to make are part of sections 3 and 4:
the order of the retry reasons, the repair of parity errors before the lookup
runs again, the victim choice with poisoned ways, and the resource hold's
release at edge 5. The release 2.0 credit rule needed these as well:

* An ask is live again only from the first sample that the manager takes
  after its grant has reached the slice. The RTL can meet this by ignoring a
  slice's ask for the length of the loop after each grant to it.
* An ask that is not live still counts as an ask for the reserve and the
  recall, so no reserve goes out while it stands. The model passes with
  either choice. This one keeps a reserve away from a slice whose younger
  lookup could spend it while the waiter behind the stale ask is not yet
  seen.
* A slice asks only while it has more free tracker entries than credits set
  aside. A held credit that is not set aside is spare, and it is returned
  while any slice asks.
* A new lookup can spend only a spare credit. A waiter spends the credit set
  aside for it, and the oldest waiter with a credit replays first.
* A reserve goes only to a slice whose count is 0, and a grant on the loop
  counts.
