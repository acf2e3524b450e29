.. ============================================================================
.. interface.rst  Ports, messages and registers of snoop_filter
.. ============================================================================

=================================
Snoop Filter Interface Datasheet
=================================

The snoop filter (``snoop_filter``) answers coherence lookups for one
accelerator port of the mesh. It keeps a directory of the lines that four
accelerator agents may hold, tells each requester which agents it must snoop,
and sends back-invalidations to the accelerator link when it evicts a tracked
line. This datasheet gives everything that can be seen at the ports and in the
registers. The internal design is in the specification.

1. Clocks, resets and modes
===========================

The block has two clocks that are asynchronous to each other.

=============  ===========  =================================================
Clock          Period       Use
=============  ===========  =================================================
``clk_mesh``   1.0 ns       every data interface, the directory, pass-through
``clk_reg``    10 ns        register port only
=============  ===========  =================================================

Each clock has its own reset, asynchronous and active low. A reset must be held
for at least 8 cycles of its own clock, and its clock must run throughout. The
logic enters and leaves reset on the fourth edge of its clock after the reset
input changes, and samples its inputs from that edge on, because the reset
passes a synchronizer.

The two ends of a credit interface leave reset in different cycles, because
each synchronizes the reset on its own. A credit pulse is a transfer too, so
a partner must not send one before the block's first credit pulse on its
interface after reset: the mesh stop waits for the first ``mesh_req_credit``
and the link for the first ``bi_rsp_credit``. Pulses sent earlier are lost.
The block sends its own first credit pulses 16 cycles after it leaves reset
(launched by the 20th edge of ``clk_mesh`` after ``rst_mesh_n`` rises), so a
partner's reset may end up to 12 cycles after the block's, and any time before
it.

``rst_mesh_n``
   Resets every ``clk_mesh`` register: the input buffer, all credit counters,
   the eight slices, the counters and the control registers. The mesh stop
   and the accelerator link layer share this reset, so their credit counters
   at the other end restart with it and no back-invalidation is outstanding
   afterwards. The register domain is not touched.

   The reset empties the directory. The system must therefore invalidate
   every line in all four agents' caches on each mesh reset, before the
   first request after it reaches the block. Modified lines are written back
   or dropped as the system's reset policy decides, since the block holds no
   data. Otherwise an agent keeps a copy that no entry covers.

``rst_reg_n``
   Resets the register-port handshake only. The mesh domain keeps running and
   keeps every register value.

Reset of ``clk_mesh`` is followed by the initialization walk (section 6.4),
which takes 256 cycles. Lookups are held in the input buffer until it ends.

In scan shift mode both clocks run at 10 ns, driven in phase from one tester
clock, and ``scan_en`` is 1. In functional mode ``scan_en`` must be 0.

2. Ports
========

Every data interface is credit based. A sender keeps a credit counter that
starts at zero after reset. The receiver returns its buffer depth as
single-cycle pulses on its credit signal once its reset has ended, and then one
pulse for every buffer it frees. A sender may assert ``valid`` only while its
counter is above zero, and each ``valid`` cycle is one transfer. All inputs are
sampled and all outputs launched by rising edges of ``clk_mesh`` (register port:
``clk_reg``). The table lists the ports by group.

======================  ====  =====  =======  =============================================
Port                    Dir   Width  Edge     Function
======================  ====  =====  =======  =============================================
``clk_mesh``            in    1      north    mesh clock
``clk_reg``             in    1      north    register clock
``rst_mesh_n``          in    1      north    mesh reset, active low
``rst_reg_n``           in    1      north    register reset, active low
``mesh_req_valid``      in    1      north    lookup request valid
``mesh_req_data``       in    64     north    lookup request (section 3.1)
``mesh_req_credit``     out   1      north    request credit, 8 after reset
``mesh_rsp_valid``      out   1      north    lookup response valid
``mesh_rsp_data``       out   32     north    lookup response (section 3.2)
``mesh_rsp_credit``     in    1      north    response credit from the mesh stop
``bi_req_valid``        out   1      south    back-invalidation valid
``bi_req_data``         out   64     south    back-invalidation (section 3.3)
``bi_req_credit``       in    1      south    back-invalidation credit from the link
``bi_rsp_valid``        in    1      south    back-invalidation response valid
``bi_rsp_data``         in    24     south    back-invalidation response (section 3.4)
``bi_rsp_credit``       out   1      south    response credit, 4 after reset
``reg_req``             in    1      north    register request
``reg_write``           in    1      north    1 for a write
``reg_addr``            in    16     north    byte address
``reg_wdata``           in    32     north    write data
``reg_ack``             out   1      north    register acknowledge
``reg_rdata``           out   32     north    read data, valid while ``reg_ack`` is 1
``pt_in_data``          in    272    west     pass-through bus in
``pt_out_data``         out   272    east     pass-through bus out
``scan_en``             in    1      north    scan shift enable
``scan_in``             in    10     north    scan chain inputs
``scan_out``            out   10     north    scan chain outputs
======================  ====  =====  =======  =============================================

The request port accepts one request in every cycle, so the block sustains one
lookup per nanosecond while the mesh stop returns response credits fast enough.

The pass-through bus is copied from ``pt_in_data`` to ``pt_out_data`` through
two register stages on ``clk_mesh``. A word launched on ``pt_in_data`` by edge
N is sampled at edge N+1 and launched on ``pt_out_data`` by edge N+2. It is not
reset and has no valid signal.

3. Message formats
==================

Bits not listed are reserved. Reserved input bits are ignored, and reserved
output bits are 0.

3.1 Lookup request
------------------

=======  ======  ===========================================================
Bits     Name    Meaning
=======  ======  ===========================================================
34:0     LA      line address (64-byte lines)
50:35    TXN     transaction ID, returned in the response
52:51    AGENT   requesting agent, 0 to 3 (ignored by host snoops)
55:53    OP      opcode (table below)
=======  ======  ===========================================================

The opcodes are listed below. ``a`` is the requesting agent, ``P`` the presence
vector of the entry before the request.

====  ================  ======================================  ===================================  ==========
OP    Name              Meaning                                 Snoop vector in the response         Allocates
====  ================  ======================================  ===================================  ==========
0     ``RD_SHARED``     agent ``a`` reads a shared copy         ``P`` without ``a`` if E, else 0     on a miss
1     ``RD_OWN``        agent ``a`` reads an exclusive copy     ``P`` without ``a``                  on a miss
2     ``EVICT``         agent ``a`` has dropped its copy        0                                    never
3     ``SNOOP_SHARED``  the host reads the line                 ``P`` if E, else 0                   never
4     ``SNOOP_INV``     the host takes the line                 ``P``                                never
5-7   reserved          no effect, error flag set, HIT and      0, or 4'b1111 in a poisoned set      never
                        PRIOR as found
====  ================  ======================================  ===================================  ==========

3.2 Lookup response
-------------------

=======  ======  ===========================================================
Bits     Name    Meaning
=======  ======  ===========================================================
15:0     TXN     transaction ID of the request
19:16    SNOOP   agents that the requester must snoop (bit n for agent n)
21:20    PRIOR   state of the line before the request (0 I, 1 S, 2 E)
22       HIT     1 if the line was found in the directory
23       ERROR   set holds a poisoned way, or reserved opcode
26:24    SLICE   slice that answered
=======  ======  ===========================================================

A response with ERROR set because of a poisoned way has SNOOP = 4'b1111, so the
requester snoops every agent. PRIOR is 0 on a miss.

3.3 Back-invalidation request
-----------------------------

=======  ========  =========================================================
Bits     Name      Meaning
=======  ========  =========================================================
34:0     LA        line address to invalidate
38:35    AGENTS    agents that must drop the line (bit n for agent n)
43:39    ENTRY     tracker entry in the slice
46:44    SLICE     slice that sent it
=======  ========  =========================================================

The link delivers the invalidation to every agent named in AGENTS, and sends one
response once all of them have dropped the line.

The block updates its directory when the lookup completes, before the grant
reaches the agent, and a response can wait in the block for response credits
while later back-invalidations leave. Responses and back-invalidations are
therefore unordered, and each agent must follow this rule: when it receives a
back-invalidation of a line while its own request for that line is
outstanding, it drops any copy and answers at once, and it later discards the
grant of that request and sends the request again. An agent has at most one
request for a line outstanding, EVICT included. Without this rule an agent
can keep a copy that no directory entry covers. A discarded grant can leave
a presence bit set for an agent that holds no copy, which is harmless. The
mesh must still deliver a grant of a line to an agent before it applies a
later snoop of that line that a response names.

The rule bounds no number of discards. When more lines contend for a set
than it has usable ways, and grants are slow to arrive (response credits
held back, or ways poisoned by tag errors), two agents can evict each
other's line while each other's grant travels, and their requests are sent
again as long as that lasts.

3.4 Back-invalidation response
------------------------------

=======  ======  ===========================================================
Bits     Name    Meaning
=======  ======  ===========================================================
4:0      ENTRY   ENTRY of the request being answered
7:5      SLICE   SLICE of the request being answered
=======  ======  ===========================================================

Every back-invalidation gets exactly one response, in any order. A response
for an entry that is not pending is a protocol error of the link, and its
effect is undefined.

4. Directory behaviour
======================

4.1 Slices, sets and tags
-------------------------

Each request goes to one of eight slices. The slice number is the XOR of the
twelve 3-bit groups of LA, with LA taken as 36 bits with bit 35 zero::

   SLICE = LA[2:0] ^ LA[5:3] ^ LA[8:6] ^ ... ^ LA[35:33]

Each aligned group of eight lines therefore covers all eight slices. Inside the
slice the set is LA[10:3] and the tag is LA[34:11]. Each set has four ways.

4.2 Entry states
----------------

An entry is invalid (I), shared (S), exclusive (E) or poisoned. A valid entry
(S or E) always has at least one presence bit set. A lookup hits when a valid
way of its set holds its tag.

The update by opcode is given below for a hit. On a miss, ``RD_SHARED`` and
``RD_OWN`` allocate a way and write state S or E with presence ``a`` alone.
The other opcodes change nothing on a miss.

================  ===========================================================
Opcode            Entry after a hit
================  ===========================================================
``RD_SHARED``     state S, presence ``P | a``
``RD_OWN``        state E, presence ``a``
``EVICT``         presence ``P & ~a``; state I if that is 0, else unchanged
``SNOOP_SHARED``  state S, presence unchanged
``SNOOP_INV``     state I, presence 0
================  ===========================================================

4.3 Replacement
---------------

Each set keeps three pseudo-LRU bits, b0 to b2, which are 0 after reset. The
victim is way ``{0, b1}`` when b0 is 0, and way ``{1, b2}`` when b0 is 1. A hit
by ``RD_SHARED`` or ``RD_OWN`` and every allocation touch the way used. Touching
way 0 or 1 sets b0 to 1 and b1 to point at the other way of the pair, and
touching way 2 or 3 sets b0 to 0 and b2 likewise. Lookups of the other opcodes
leave the bits unchanged.

An allocation takes the lowest-numbered invalid way. With none, it takes the
pseudo-LRU victim, or the lowest-numbered way that is not poisoned if the
victim is poisoned. A set whose four ways are all poisoned allocates nothing,
and the response is sent as for a miss.

When the replaced way is valid, the slice sends a back-invalidation for the old
line to the agents in its presence vector, and keeps a tracker entry for that
set until the response arrives. The new entry is written at once.

4.4 Pending sets and order
--------------------------

While a tracker entry is pending on a set, no lookup to that set completes.
Such lookups wait in the slice's retry queue. Lookups to one set always
complete, and are answered, in the order in which they left the input buffer.
Lookups to different sets, and to different slices, can complete in any order.
Responses from one slice leave the block in completion order.

4.5 Parity and poison
---------------------

Each way entry carries an even parity bit over its tag and one over its state
and presence. When a lookup reads its set and finds a parity error, it first
repairs the lowest-numbered way in error and then runs again:

* A word one bit from the poisoned word, ``0x03FF_FFFF``. It is taken as a poisoned
  way with one flipped bit, in its tag, state, presence or either parity bit.
  It is written as poisoned again, as for a tag error, with no
  back-invalidation, and the set keeps ERROR and SNOOP = 4'b1111 in every
  response.
* Otherwise, a tag error. The line is unknown, so the way is written as
  poisoned. A poisoned way never hits and is never replaced until the next
  reset of ``clk_mesh``. Every response for its set has ERROR set and SNOOP =
  4'b1111.
* Otherwise, a state or presence error. The tag is good, so the line is known,
  and a back-invalidation to all four agents is sent for it and the way
  becomes invalid. This needs a tracker entry and a link credit like a
  replacement. The lookup that found the error then waits for that
  back-invalidation's response, as any lookup to a pending set does, even
  when the way held its own line. It completes afterwards as a miss, so its
  requester never reads memory while an agent may still hold modified data.

Each repair is recorded in ``ERR_LOG`` and ``ERR_COUNT``, and the lookup then
goes on as section 4.4 and the ordering rules say.

Release 1.1 changed the outcome of a second error in a poisoned way. In
release 1.0 a poisoned way held ``0x0300_0000``, and a flip of its state,
presence or state-parity bit was repaired as a state error: a
back-invalidation to all four agents of a line that the way never held, a
tracker entry and a link credit, ``ERR_LOG`` kind 1, and the way made invalid,
after which the set's responses lost ERROR while an agent could still hold the
line whose tag had been lost. Now no back-invalidation leaves, no credit or
tracker entry is taken, ``ERR_LOG`` shows kind 0 (tag), and the set stays
poisoned. One other case changed with it, because it reads the same words. An
entry of tag ``0xFF_FFFF`` that is valid with one agent present, or invalid,
can reach a word one bit from the poisoned word by one flip (its other state
bit set or its presence bit cleared, or bit 24 or 25 set). Such a way is now
poisoned instead of back-invalidated, and its line stays covered by the set's
SNOOP = 4'b1111. Responses, back-invalidations, credits and latency of every
other case are unchanged.

5. Ordering and shared resources
================================

The table gives the outcome wherever two requests or events can meet on one
address, set, tracker entry, credit or queue slot.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Two lookups to one line                         processed and answered in arrival order
Two lookups to one set, different lines         processed and answered in arrival order
Lookups to different sets or slices             order free
Lookup to a set with a pending tracker entry    waits, completes after the response frees it
Lookup that needs a back-invalidation, no       waits in the retry queue, asks for a credit;
credit or no free tracker entry                 credits go to the oldest asker across slices
Two slices ask for one credit                   the older request wins, ties to the lower slice
A slice holds a credit for its oldest waiter,   the older request wins; a request never draws
and its next waiter and an older request        a second credit
elsewhere ask
A new lookup and an older waiter in one slice   the waiter takes the credit or tracker entry;
need one credit or tracker entry                the new lookup waits in the retry queue
Two lookups in consecutive cycles need the      the earlier takes it, the later waits in the
slice's last credit or tracker entry            retry queue
A slice returns a credit that a lookup in it    the return wins; the lookup waits and its slice
could use, in one cycle                         asks
Response granting a line and a later            unordered at the ports; the agent rule of
back-invalidation of that line                  section 3.3 keeps every copy covered
Back-invalidation response and a lookup to      the response always wins, lookups never block it
the same set in one cycle
Response credit exhausted                       lookups stay in the block; none is lost
Register write and a lookup using that          order free; the register takes effect within
register (INJECT)                               4 cycles of ``reg_ack`` rising
Two parity errors in one set                    repaired one per pass, lowest way first
Register access across a mesh reset             completes after the reset; a write may be
                                                performed after the mesh registers are reset,
                                                and a read returns an undefined value
Register access across a register reset         abandoned, and a write may still be performed;
                                                the next access starts afresh
Register access across both resets together     a write may be performed
Write that clears a counter or ``ERR_LOG``,     order free
and an event in the same cycle
``INJECT`` written while an earlier injection   the write is kept
is applied
==============================================  ==================================================

Inside a slice, while any request waits in the retry queue for a credit or a
tracker entry, only the replay of the oldest such request may take them. A
new lookup that needs either goes to the retry queue behind it, even when a
credit and an entry are free when it reaches them.

The link's back-invalidation credits are shared by age. A slice holds up to
two credits, and each is set aside for one of its waiting requests, oldest
first, as far as the slice has free tracker entries. A slice asks with the
stamp of its oldest waiting request that has no credit set aside, and each
free credit goes to the slice with the oldest such request. Age is compared
on an 11-bit arrival stamp, so the order is exact between requests that have
both waited at most 2047 cycles. A request that has waited 2048 cycles or
more appears younger by a multiple of 2048, and its order against others is
free.

While no slice asks, the free credits are given in advance as reserves, one
per cycle, each to the lowest-numbered slice that holds none, while free
credits last, so an ordinary replacement miss is answered without waiting.
A slice keeps at most one credit that no waiting request can spend, and
returns any other. While any slice asks, every held credit that no waiting
request in its slice can spend is returned, one per slice and cycle, the
reserves included. A credit set aside for a request that then no longer
needs it, for example because its replay hit, is returned at once and is not
passed to the slice's next waiting request.

A slice's ask is seen three cycles late. After each grant to a slice, its ask
is not live for four cycles, until the ask formed after the grant arrives, so
one waiting request never draws two credits. An ask that is not live still
counts as asking for the recall and the reserves. A request that starts to
wait for a credit joins its slice's ask one cycle later, while the slice
keeps asking for its other waiting requests. A slice is given no credit
while its held credits and its back-invalidations waiting in the block's
merge make two (specification, section 2.4). A credit that arrives in these
cycles goes to the oldest live ask, which can be a younger request in
another slice, or stays free until an ask is live. A waiting request can
therefore be passed by a younger request in another slice only in the three
cycles after it starts to wait, in the four cycles after each grant to its
slice, and while its slice's held credits and merge entries make two.

For example, slice 0 waits with requests of stamps 10 and 12 and slice 1
with stamp 11, and three credits arrive in consecutive cycles, so that the
second and third arrive while the grant of the first is on its way to
slice 0. Stamp 10 gets exactly one credit, stamp 11 the second, and stamp 12
the third once slice 0's ask for it is live.

6. Timing
=========

6.1 Latency
-----------

A lookup that meets no contention is answered 8 cycles after it is sampled:
``mesh_rsp_valid`` is launched by edge 8, counting the edge that samples
``mesh_req_valid`` as edge 0. This holds for hits, misses and replacement
misses whose back-invalidation goes out with a credit held in advance. The
limit is 10 cycles.

A lookup that waits only for the back-invalidation response of its set
enters the retry queue once and replays once. With nothing else contending,
its response is launched at the 11th edge after the edge that samples that
response on ``bi_rsp_valid``.

6.2 Throughput
--------------

The request port accepts one request per cycle. While it holds response
credits, a slice issues one lookup in every cycle when its lookups write no
tag, and one every two cycles when each writes. A lookup writes a tag entry
of its set only when that entry changes under the rules of section 4.2, or
when it repairs a parity error (section 4.5). A replacement miss that finds
no link credit writes no tag on that pass and goes to the retry queue
without holding the issue for a second cycle. The slice's four response
credits make a loop of about seven cycles, so a slice completes about 0.57
lookups a cycle, and at most four in seven. With addresses spread over the slices the block
completes one lookup per cycle. Because requests are accepted in arrival
order, a slice that has run out of response credits stops the request port
for every slice, so the response merge gives every other grant to slices
whose queues hold three or more responses. A slice's response is passed by
at most 15 grants to other slices.

Every back-invalidation spends one link credit and holds one tracker entry
until its response. The link's round trip T is counted from the edge at
which it samples ``bi_req_valid`` to the edge at which it launches the
response on ``bi_rsp_valid``. The entry is allocated 3 cycles before the
link samples the back-invalidation, or more while the merge is busy, and is
free again 4 cycles after the response is launched (input register, row
register, the slice's pin register, then the free), so it is held for at
least T + 7 cycles. At T = 200 that is 207 cycles, and under load about 10
more pass before a freed entry is seen, asked for and spent again. With 24
entries in each slice the eight slices therefore send at most
8 x 24 / 217 = 0.885 back-invalidations per cycle. A slice keeps a second
credit for its next waiting request while its first is being spent, so its
own credit loop does not limit the block below that bound. With 0.93 of
the lookups replacing a way and 32 link credits, the counters of ``make
probe-binv-rate`` measured 2.2 cycles from a slice's ask to its grant, 3.6
from the grant to the back-invalidation that spends it, and 6.3 from that
back-invalidation to the slice's next grant while it had waiters left. Of
the 32 credits, 17 sat free in the manager's pool on average, so the
tracker entries, not the credits, set the rate of 0.825 per cycle (R31). Below the bound the rate is set by the link's credits (section 6.3).

The testbench's ``binv_rate`` run offers a lookup in every cycle, spread at
random over all 256 sets of every slice, with a link round trip of T = 200
and credit pulses launched 4 cycles after the link samples each
back-invalidation. A given share of the lookups reads a line that its full
set does not hold, so each of them replaces a valid way, and the others hit.
The share is not drawn at random: each lookup adds the share to a running
sum and replaces a way when the sum reaches one, so every run of N
consecutive lookups holds N times the share, rounded up or down. After a
warm-up of 2,000 cycles the run counts, over each of its windows in a row,
the back-invalidations sent, the lookups accepted and answered, and the
request cycles refused, and it reports the worst window's figures. The ``binv_peak`` run is the same with 0.80 of the lookups
replacing a way, 90% of the bound above. Each run starts from a reset of
both domains and fills every set before its warm-up, and its random
numbers come from streams seeded by ``+seed`` and the run's name, so its
figures do not depend on any test run before it in the same simulation.
Their plusargs and defaults are listed below. A window of zero or fewer
cycles, or no window, fails the run.

==================  ==============  ==============  =====================================
Plusarg             ``binv_rate``   ``binv_peak``   Meaning
==================  ==============  ==============  =====================================
``+binv_demand``    0.64            0.80            share of lookups that replace a way
``+binv_credits``   12              16              link credits (section 6.3)
``+binv_window``    5000            5000            cycles in each window
``+binv_windows``   4               fixed at 1      windows counted in a row
==================  ==============  ==============  =====================================

Each run passes when all of these hold in each of its windows:

* The back-invalidations sent per cycle equal the demand when both are
  rounded to two decimals. A window counts what leaves it, which differs
  from what entered by what is open at its edges, so the third decimal is
  not judged.
* Acceptance, the lookups accepted over the lookups offered, is at least
  0.9995 in ``binv_rate`` (at most 2 refused request cycles in 5,000) and
  rounds to 1.00 in ``binv_peak``.
* The lookups answered per ns round to 1.00.

The table gives the rates that ``make binv-table`` measured with the
``binv_rate`` run over a 5,000-cycle window, for shares of replacing
lookups from 0.64 to 0.93 and links of 8 to 24 credits (run R31, seed 1).
Each row is one run with ``+binv_demand`` and ``+binv_credits`` set.

================  ============  ==================  ================  ================  ===============
Share replacing   Link credits  Back-invalidations  Lookups accepted  Lookups answered  Refused request
                                per cycle           per ns            per ns            cycles
================  ============  ==================  ================  ================  ===============
0.64              8             0.455               0.703             0.700             1,483
0.64              12            0.640               1.000             0.999             0
0.64              16            0.641               1.000             0.999             0
0.64              24            0.641               1.000             0.999             0
0.72              8             0.456               0.648             0.633             1,762
0.72              12            0.658               0.972             0.925             142
0.72              16            0.720               1.000             1.000             0
0.72              24            0.720               1.000             1.000             0
0.80              8             0.457               0.559             0.566             2,204
0.80              12            0.659               0.820             0.820             902
0.80              16            0.800               1.000             0.999             0
0.80              24            0.799               0.998             0.997             9
0.86              8             0.457               0.527             0.529             2,367
0.86              12            0.658               0.787             0.765             1,067
0.86              16            0.843               0.994             0.980             30
0.86              24            0.849               0.999             0.988             7
0.93              8             0.459               0.480             0.492             2,600
0.93              12            0.657               0.710             0.704             1,448
0.93              16            0.843               0.911             0.906             445
0.93              24            0.863               0.928             0.928             362
================  ============  ==================  ================  ================  ===============

In that single window the table shows the share reached at one lookup per
ns up to 0.80 with 16 credits. Held over four windows and several stimulus
seeds, only the 0.64 of the requirements is sustained (section 6.3). At 0.86
and 0.93 the rate stays below the
tracker bound of 0.885 and requests are refused, because the retry queues
fill with lookups that wait for a tracker entry, as the bound's derivation
expects near it. A 0.80 share on 24 credits refused 9 cycles where 16 credits
refused none. At the peak the figures depend on the stimulus and give no
bound. Over stimulus seeds 1 to 48 of the ``binv_peak`` run, 35 pass in its
5,000-cycle window (``make binv-peak-seeds``, R42). The lowest figures of
those seeds are 0.783 back-invalidations per cycle with 0.974 lookups
accepted and 0.976 answered per ns (130 refused request cycles, seed 44),
and seed 1, which sign-off runs, answers 0.995 per ns with 18 refused
cycles. Other stimuli of the same run can fall lower.

The ``binv_rate`` run itself passes every one of its four windows at 38 of
stimulus seeds 1 to 40, and sign-off's seed 1 refuses no request cycle
(``make binv-rate-seeds``, R42). Seed 37 refuses 6 request cycles in its
fourth window and seed 40 refuses 8 in its first, both at 0.64 per cycle.
In both, one slice at the head of the in-order request port had used its
lookup credits and could not issue for want of response credits, while the
response merge held 10 to 16 queued responses, because it forwards one a
cycle against about one arriving a cycle. Its retry queue held at most 5
valid slots, so the retry queue's span did not bind.

The probe counters of ``make probe-binv-peak`` trace every failing run of
seeds 1 to 12 to one slice that cannot take its lookup, so that its eight
lookup credits run out and the in-order request port refuses for every
slice. Most often the slice has no retry slot (seeds 2 and 7): the retry
queue's head moves on only past finished slots, so a head slot that waits
about 207 cycles for its set's back-invalidation lets new retries use up
the 64-slot span behind it while only 9 to 21 slots are valid. In the other
runs (seed 1, and seed 6 over 20,000 cycles) the slice first lacks response
credits, and its span fills while it refuses. The refusing slice of seeds
2 and 7 drew 0.111 and 0.119 replacing lookups per cycle in the 1,000
cycles before, and that of seed 1 drew 0.108 over the window, against
0.100 on average, and at seeds 1 and 7 it carried 11 to 18 replacing
lookups waiting for a tracker entry on average. An entry is held 207.5
cycles, so a slice sends at most 24 / 207.5 = 0.116 per cycle, but all 24
entries are busy in only 1 to 12% of those cycles. A slice holds both of
its credits in at most 8.5% of them and receives a grant 3.9 to 6.5 cycles
after it asks, so the two held credits do not bind. The retry queue's span
behind its oldest slot is therefore the bound that binds at the peak, with
the response credits as the second.

In release 1.x a slice held at most one credit and was given one in advance
only while no slice asked, so under load nearly every replacement miss
waited in the retry queue for a credit, held the issue for a second cycle
and ran a second time. A slice took 5.3 cycles on average from the grant of
a credit to the back-invalidation that spent it, and 5.3 more to its next
grant, so the eight slices sent at most 8 / 10.6 = 0.75 back-invalidations
per cycle however deep the link was. The testbench measured 0.74 with 0.93
of the lookups replacing a way and 32 or 64 link credits (R21). At 0.64 with
12 credits it accepted 0.999 and answered 0.996 lookups per ns (R24).

6.3 Credits
-----------

The credit counts that the block returns after reset are listed below.

=====================  =======  ====================================================
Credit signal          Count    Returned when
=====================  =======  ====================================================
``mesh_req_credit``    8        a request leaves the input buffer
``bi_rsp_credit``      4        a response is forwarded (one cycle later)
=====================  =======  ====================================================

The first pulse of each count comes 16 cycles after the block leaves reset
(section 1). The block holds no initial credits of its own. It sends responses only against
``mesh_rsp_credit`` pulses and back-invalidations only against
``bi_req_credit`` pulses.

The link's back-invalidation credits must cover the loop that each credit
makes. A link that launches each credit pulse t cycles after it samples a
back-invalidation keeps a credit for t + 1 cycles. The block keeps it for H
cycles, from the edge that samples its ``bi_req_credit`` pulse to the edge at
which the link samples the back-invalidation that spends it: in the
manager's pool, then held by a slice, then in flight through the merge. For R
back-invalidations per cycle, up to the tracker bound of section 6.2, the
link needs at least R x (t + 1 + H) credits, with H the average taken while
credits are short.

H is measured by the ``binv_rate`` run with ``+binv_credits=8``, which keeps
credits short throughout, as the mean time from each credit pulse to the
back-invalidation that spends it, pulses and back-invalidations matched in
order. In release 1.x that run measured 12.2 cycles, never less than 12
(R21), and the rule was written with 12.5, as R x (t + 13.5). The defaults
of section 6.2 allow H up to 13.75 cycles in ``binv_rate`` (12 / 0.64 - 5)
and 15 cycles in ``binv_peak`` (16 / 0.80 - 5). Release 1.x's 12.5 would
give 0.80 x 17.5 = 14 credits for ``binv_peak``, with no margin, and release
2.0 can hold a credit longer, because a slice's second credit waits for the
first one's replay. Release 2.0 measured H = 12.4 cycles in that run (R30),
so the least depth is R x (t + 13.4): at t = 4, 11.1 credits (12) for 0.64
per cycle and 13.9 (14) for 0.80. It is a lower bound and not a depth that
sustains the rate, because H grows with the share. The table gives what the
``binv_rate`` run of section 6.2 measured at t = 4 over four 5,000-cycle
windows a seed, at stimulus seeds 1 to 40 for 0.64 and 1 to 12 for the
others (``make binv-rate-seeds``, R42). A seed passes when every window
meets the run's bars.

======  =======  ===========  ==================  ================  ==============
Share   Link     Seeds        Back-invalidations  Lowest lookups    Most refused
        credits  passing      per cycle           accepted per ns   cycles, window
======  =======  ===========  ==================  ================  ==============
0.64    12       38 of 40     0.637 to 0.643      0.998             8
0.72    13       0 of 12      0.708 to 0.715      0.979             103
0.72    14       7 of 12      0.716 to 0.722      0.994             30
0.72    16       5 of 12      0.715 to 0.721      0.994             32
0.80    14       0 of 12      0.760 to 0.768      0.907             467
0.80    16       1 of 12      0.775 to 0.804      0.963             186
======  =======  ===========  ==================  ================  ==============

The 0.64 per cycle of the requirements is sustained on 12 credits at all
but two seeds. A share of 0.72 needs 14 credits to reach its rate, and 16
credits passed no more seeds than 14, so the refusals at that share do not
come from the link. At 0.80 even 16 credits hold the bars at one seed of
twelve.

The block never sends more back-invalidations than it has sampled
``bi_req_credit`` pulses since its last reset, and the testbench's link
model checks this at every back-invalidation. The manager's pool and
``CREDITS`` [7:0] count to 255, so a link may give at most 255 credits.

A reset of ``clk_mesh`` clears the pool and every held count, and empties
the merge. The link resets with the block (section 1), so it drops the
back-invalidations that are outstanding, sends no response for them, and
gives its credits afresh once the block's first ``bi_rsp_credit`` pulse after
the reset has arrived. Credits and back-invalidations from before the reset
are never seen again. The new credits arrive long before the initialization
walk ends, so the first replacement miss after it finds a reserve.

6.4 Initialization
------------------

After a reset of ``clk_mesh`` each slice writes an invalid entry with good
parity into every way of its 256 sets, one set per cycle. The request port
returns its credits 16 cycles after reset, long before the walk ends, and
requests wait in the input buffer until it does. Lookups held during the walk
are answered from the 270th ``clk_mesh`` edge after ``rst_mesh_n`` rises.
``STATUS`` shows which slices have finished.

7. Register port
================

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack``
is 1. The host then lowers ``reg_req``, and the block lowers ``reg_ack``
afterwards. The next request may start once ``reg_ack`` is 0. The request
crosses to ``clk_mesh`` and the acknowledge crosses back, so outside a mesh
reset ``reg_ack`` rises at the latest at the 5th rising edge of ``clk_reg``
after ``reg_req`` rises, and falls at the latest at the 2nd edge after
``reg_req`` falls. A request that is already high when the register logic
leaves reset is acknowledged at the latest at the 8th edge after
``rst_reg_n`` rises.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
Unmapped addresses read 0 and ignore writes. Bits that the table does not
list read 0 and ignore writes. Every register resets with
``rst_mesh_n``. The registers are listed below.

=======  =============  ======  ============================================================
Addr     Name           Access  Content
=======  =============  ======  ============================================================
0x00     ``ID``         RO      0x5346_0001
0x04     ``SCRATCH``    RW      32 bits, no effect
0x08     ``STATUS``     RO      [7:0] slice initialized, [15:8] slice holds at least one
                                link credit
0x0C     ``INJECT``     RW      [2:0] slice, [4:3] kind (1 tag, 2 state/presence),
                                [8] armed; hardware clears [8] when done
0x10     ``ERR_LOG``    RW1C    [0] valid, [1] kind (0 tag, 1 state), [4:2] slice,
                                [12:5] set, [14:13] way; writing 1 to [0] clears the
                                register
0x14     ``ERR_COUNT``  RO*     parity errors repaired
0x18     ``LOOKUPS``    RO*     lookups completed
0x1C     ``BINVS``      RO*     back-invalidations sent
0x20     ``RETRIES``    RO*     lookups written to a retry queue
0x24     ``CREDITS``    RO      [7:0] link credits free in the credit manager,
                                [9+2s:8+2s] link credits held by slice s (0, 1 or 2)
=======  =============  ======  ============================================================

The counters marked RO* are 32 bits, wrap, and are cleared by a write of any
value. Events of several slices in one cycle all count. ``RETRIES`` counts
every pass of a lookup that ends in a retry queue, so a replay that has to
wait again counts again. A state repair (section 4.5) counts two, because
its replay waits once more for its own back-invalidation. ``ERR_LOG`` keeps
the first error until it is cleared, and with two errors in one cycle the
lower slice is logged.

A slice holds a credit from its grant until its back-invalidation is written
into the merge or the slice returns the credit (section 5). The held counts
in ``CREDITS`` are the credit manager's, and bits 31:24 read 0. All fields
are sampled at one edge of ``clk_mesh``. The block samples ``reg_req`` at a
rising edge of ``clk_reg``, takes the access at the next one, and passes it
to ``clk_mesh`` through a two-register synchronizer. The sampling edge is
the third rising edge of ``clk_mesh`` after the ``clk_reg`` edge that takes
the access, and the read returns the counts as the edge before it left them.
The counts change at these edges:

==============================  ================  ===========================================
Event                           Change            Edge
==============================  ================  ===========================================
``bi_req_credit`` pulse         free +1           the edge after the one that samples it
grant                           free -1, held +1  one edge
back-invalidation               held -1           the edge after its entry is written into
                                                  the merge, 0 to 15 cycles before the
                                                  merge launches it on ``bi_req_valid``
return by a slice               held -1, free +1  one edge
==============================  ================  ===========================================

Let P be the ``bi_req_credit`` pulses sampled since reset up to two edges
before the sampling edge, and L the back-invalidations launched on
``bi_req_valid`` up to the edge before it. Then P - L, less the free
credits and the held credits of all slices that the read returns, counts
the back-invalidations waiting in the merge whose credits have left the held
counts. It is never negative and at most 16, and it is 0 when no
back-invalidation is launched in the 16 cycles from the sampling edge on.
``STATUS`` [8+s] is 1 while slice s holds one or two credits.

In release 1.x a slice held at most one credit, and ``CREDITS`` [31:8] read
0.

``INJECT`` with kind 1 or 2 and [8] set arms slice [2:0]. The next tag-array
write made by a lookup in that slice (not the initialization walk) inverts the
tag parity bit (kind 1) or the state parity bit (kind 2) of the written word,
and [8] is then cleared. Kinds 0 and 3 arm nothing and leave [8] set. The
next lookup to that set finds the error and repairs it as section 4.5 says.
