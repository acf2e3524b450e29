-- ============================================================================
-- sf_message.m  Snoop filter message protocol model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLICES       : 2;
  SETS         : 2;
  AGENTS       : 2;
  ENTRIES      : 2;
  RETRY_DEPTH  : 3;
  LINK_CREDITS : 3;
  REQUESTERS   : 3;
  REQUESTS     : 4;
  NONE         : REQUESTERS;

type
  slice_t     : 0..SLICES-1;
  set_t       : 0..SETS-1;
  agent_t     : 0..AGENTS-1;
  tag_t       : scalarset(2);
  entry_t     : 0..ENTRIES-1;
  slot_t      : 0..RETRY_DEPTH-1;
  requester_t : 0..REQUESTERS-1;
  stamp_t     : 0..REQUESTERS-1;
  seen_t      : -1..REQUESTERS-1;
  bound_t     : 0..NONE;
  credits_t   : 0..LINK_CREDITS;
  held_t      : 0..2;

  opcode_t : enum { RD_SHARED, RD_OWN, EVICT };
  state_t  : enum { INVALID, SHARED, EXCLUSIVE };
  reason_t : enum { SET_PENDING, NEED_CREDIT, BEHIND };
  mask_t   : array [agent_t] of boolean;

  request_t : record
    requester : requester_t;
    set       : set_t;
    tag       : tag_t;
    opcode    : opcode_t;
    stamp     : stamp_t;
  end;

  way_t : record
    state    : state_t;
    tag      : tag_t;
    presence : mask_t;
  end;

  retry_t : record
    valid   : boolean;
    request : request_t;
    reason  : reason_t;
    credit  : boolean;
    bound   : bound_t;
  end;

  response_t : record
    valid      : boolean;
    requester  : requester_t;
    set        : set_t;
    tag        : tag_t;
    grant      : boolean;
    snoop      : mask_t;
    invalidate : boolean;
  end;

  tracker_t : record
    busy : boolean;
    set  : set_t;
    tag  : tag_t;
    mask : mask_t;
  end;

  agent_request_t : record
    slice  : slice_t;
    set    : set_t;
    tag    : tag_t;
    opcode : opcode_t;
    stale  : boolean;
    resend : boolean;
  end;

  slice_state_t : record
    way          : array [set_t] of way_t;
    input_valid  : boolean;
    input        : request_t;
    retry        : array [slot_t] of retry_t;
    tracker      : array [entry_t] of tracker_t;
    credits      : held_t;
    response     : response_t;
    grant_flight : boolean;
    grant_bound  : bound_t;
    held         : held_t;
    seen_valid   : boolean;
    seen_stamp   : seen_t;
    seen_live    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  slice         : array [slice_t] of slice_state_t;
  pool          : credits_t;
  link_owed     : credits_t;
  holds         : array [agent_t] of array [slice_t] of array [set_t] of array [tag_t] of boolean;
  outstanding   : array [requester_t] of boolean;
  agent_request : array [requester_t] of agent_request_t;
  grant_valid   : array [requester_t] of boolean;
  issued        : 0..REQUESTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- requester 2 is a second request port of agent 0
function AgentOf(r: requester_t): agent_t;
begin
  if r = 1 then
    return 1;
  endif;
  return 0;
end;

function Valid(w: way_t): boolean;
begin
  return w.state = SHARED | w.state = EXCLUSIVE;
end;

function Any(m: mask_t): boolean;
begin
  return exists a: agent_t do m[a] endexists;
end;

function SameLine(r: requester_t; s: slice_t; e: set_t; t: tag_t): boolean;
begin
  return agent_request[r].slice = s & agent_request[r].set = e & agent_request[r].tag = t;
end;

function GrantPending(m: mask_t; s: slice_t; e: set_t; t: tag_t): boolean;
begin
  return exists r: requester_t do
    m[AgentOf(r)] & grant_valid[r] & SameLine(r, s, e, t)
  endexists;
end;

function TrackerOnSet(s: slice_t; e: set_t): boolean;
begin
  return exists i: entry_t do
    slice[s].tracker[i].busy & slice[s].tracker[i].set = e
  endexists;
end;

-- a presence bit, a back-invalidation not yet applied, or a snoop still to
-- be applied
function Covered(a: agent_t; s: slice_t; e: set_t; t: tag_t): boolean;
begin
  return (Valid(slice[s].way[e]) & slice[s].way[e].tag = t & slice[s].way[e].presence[a])
         | (exists i: entry_t do
              slice[s].tracker[i].busy & slice[s].tracker[i].set = e
              & slice[s].tracker[i].tag = t & slice[s].tracker[i].mask[a]
            endexists)
         | (slice[s].response.valid & slice[s].response.set = e & slice[s].response.tag = t
            & slice[s].response.invalidate & slice[s].response.snoop[a]
            & AgentOf(slice[s].response.requester) != a);
end;

function StampCount(): 0..REQUESTERS;
var n: 0..REQUESTERS;
begin
  n := 0;
  for s: slice_t do
    if slice[s].input_valid then n := n + 1; endif;
    for i: slot_t do
      if slice[s].retry[i].valid then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function OlderQueued(s: slice_t; e: set_t; t: stamp_t): boolean;
begin
  return exists i: slot_t do
    slice[s].retry[i].valid & slice[s].retry[i].request.set = e
    & slice[s].retry[i].request.stamp < t
  endexists;
end;

function RetryFull(s: slice_t): boolean;
begin
  return forall i: slot_t do slice[s].retry[i].valid endforall;
end;

-- ----------------------------------------------------------------------------
-- Credits in the slice
-- ----------------------------------------------------------------------------

function Waiting(s: slice_t; i: slot_t): boolean;
begin
  return slice[s].retry[i].valid & slice[s].retry[i].reason = NEED_CREDIT;
end;

function Unserved(s: slice_t; i: slot_t): boolean;
begin
  return Waiting(s, i) & !slice[s].retry[i].credit;
end;

function FreeEntries(s: slice_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_t do
    if !slice[s].tracker[i].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function SetAside(s: slice_t): 0..RETRY_DEPTH;
var n: 0..RETRY_DEPTH;
begin
  n := 0;
  for i: slot_t do
    if slice[s].retry[i].valid & slice[s].retry[i].credit then n := n + 1; endif;
  endfor;
  return n;
end;

function Spare(s: slice_t): boolean;
begin
  return slice[s].credits > SetAside(s);
end;

-- the oldest waiter without a credit, while a tracker entry is left for it
function AskValid(s: slice_t): boolean;
begin
  return (exists i: slot_t do Unserved(s, i) endexists)
         & FreeEntries(s) > SetAside(s);
end;

function OldestUnserved(s: slice_t): slot_t;
var best: slot_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for i: slot_t do
    if Unserved(s, i) then
      if !found | slice[s].retry[i].request.stamp < slice[s].retry[best].request.stamp then
        best := i;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function AskStamp(s: slice_t): stamp_t;
begin
  return slice[s].retry[OldestUnserved(s)].request.stamp;
end;

function YoungestServed(s: slice_t): slot_t;
var best: slot_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for i: slot_t do
    if slice[s].retry[i].valid & slice[s].retry[i].credit then
      if !found | slice[s].retry[i].request.stamp > slice[s].retry[best].request.stamp then
        best := i;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

-- The held credits serve the oldest waiters. A replay that comes back
-- needing a credit can be older than a waiter that has one already, and then
-- takes that credit over.
procedure ServeOldest(s: slice_t);
var young: slot_t;
    old: slot_t;
begin
  if slice[s].credits = 0 then
    return;
  endif;
  for k: slot_t do
    if SetAside(s) > 0 & exists i: slot_t do Unserved(s, i) endexists then
      young := YoungestServed(s);
      old := OldestUnserved(s);
      if slice[s].retry[old].request.stamp < slice[s].retry[young].request.stamp then
        slice[s].retry[old].credit := true;
        slice[s].retry[old].bound := slice[s].retry[young].bound;
        slice[s].retry[young].credit := false;
        slice[s].retry[young].bound := NONE;
      endif;
    endif;
    if Spare(s) & AskValid(s) then
      old := OldestUnserved(s);
      slice[s].retry[old].credit := true;
      slice[s].retry[old].bound := NONE;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Manager's view of the asks
-- ----------------------------------------------------------------------------

-- An ask sampled while a grant to its slice is on the loop has not seen that
-- grant, so it is not live.
function SeenCurrent(s: slice_t): boolean;
begin
  if slice[s].seen_valid != AskValid(s) then
    return false;
  endif;
  if slice[s].seen_valid then
    if slice[s].seen_stamp != AskStamp(s) then
      return false;
    endif;
    if !slice[s].seen_live & !slice[s].grant_flight then
      return false;
    endif;
  endif;
  return true;
end;

function AnyAsk(): boolean;
begin
  return exists s: slice_t do slice[s].seen_valid endexists;
end;

function Eligible(s: slice_t): boolean;
begin
  return slice[s].seen_valid & slice[s].seen_live & slice[s].held < 2;
end;

function OldestEligible(): slice_t;
var best: slice_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for s: slice_t do
    if Eligible(s) then
      if !found | slice[s].seen_stamp < slice[best].seen_stamp then
        best := s;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function ReserveSlice(): slice_t;
var best: slice_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for s: slice_t do
    if !found & slice[s].held = 0 then
      best := s;
      found := true;
    endif;
  endfor;
  return best;
end;

function CanGrant(): boolean;
begin
  if pool = 0 then
    return false;
  endif;
  if exists s: slice_t do Eligible(s) endexists then
    return true;
  endif;
  return !AnyAsk() & exists s: slice_t do slice[s].held = 0 endexists;
end;

-- ----------------------------------------------------------------------------
-- Upkeep
-- ----------------------------------------------------------------------------

-- Stamps are kept as ranks among the queued requests so that equal histories
-- collapse. The manager's copy of a finished request's stamp becomes -1,
-- older than every live stamp, and a bound that names it is dropped.
procedure DropStamp(t: stamp_t);
begin
  for s: slice_t do
    if slice[s].input_valid & slice[s].input.stamp > t then
      slice[s].input.stamp := slice[s].input.stamp - 1;
    endif;
    for i: slot_t do
      if slice[s].retry[i].valid then
        if slice[s].retry[i].request.stamp > t then
          slice[s].retry[i].request.stamp := slice[s].retry[i].request.stamp - 1;
        endif;
        if slice[s].retry[i].bound = t then
          slice[s].retry[i].bound := NONE;
        elsif slice[s].retry[i].bound > t & slice[s].retry[i].bound != NONE then
          slice[s].retry[i].bound := slice[s].retry[i].bound - 1;
        endif;
      endif;
    endfor;
    if slice[s].grant_bound = t then
      slice[s].grant_bound := NONE;
    elsif slice[s].grant_bound > t & slice[s].grant_bound != NONE then
      slice[s].grant_bound := slice[s].grant_bound - 1;
    endif;
    if slice[s].seen_valid & slice[s].seen_stamp >= 0 then
      if slice[s].seen_stamp = t then
        slice[s].seen_stamp := -1;
      elsif slice[s].seen_stamp > t then
        slice[s].seen_stamp := slice[s].seen_stamp - 1;
      endif;
    endif;
  endfor;
end;

-- Slots and tracker entries are interchangeable, so both are kept sorted to
-- let equal queues collapse: slots by age, busy entries by set.
procedure Sort(s: slice_t);
var slot: retry_t;
    entry: tracker_t;
begin
  for k := 1 to RETRY_DEPTH - 1 do
    for i := 0 to RETRY_DEPTH - 2 do
      if (!slice[s].retry[i].valid & slice[s].retry[i+1].valid)
         | (slice[s].retry[i].valid & slice[s].retry[i+1].valid
            & slice[s].retry[i].request.stamp > slice[s].retry[i+1].request.stamp) then
        slot := slice[s].retry[i];
        slice[s].retry[i] := slice[s].retry[i+1];
        slice[s].retry[i+1] := slot;
      endif;
    endfor;
  endfor;
  if (!slice[s].tracker[0].busy & slice[s].tracker[1].busy)
     | (slice[s].tracker[0].busy & slice[s].tracker[1].busy
        & slice[s].tracker[0].set > slice[s].tracker[1].set) then
    entry := slice[s].tracker[0];
    slice[s].tracker[0] := slice[s].tracker[1];
    slice[s].tracker[1] := entry;
  endif;
end;

procedure Upkeep();
begin
  for s: slice_t do
    ServeOldest(s);
    Sort(s);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Slice actions
-- ----------------------------------------------------------------------------

procedure ClearWay(s: slice_t; e: set_t);
begin
  slice[s].way[e].state := INVALID;
  undefine slice[s].way[e].tag;
  for a: agent_t do slice[s].way[e].presence[a] := false; endfor;
end;

procedure ClearSlot(s: slice_t; i: slot_t);
begin
  slice[s].retry[i].valid := false;
  undefine slice[s].retry[i].request;
  undefine slice[s].retry[i].reason;
  slice[s].retry[i].credit := false;
  slice[s].retry[i].bound := NONE;
end;

procedure ClearTracker(s: slice_t; i: entry_t);
begin
  slice[s].tracker[i].busy := false;
  undefine slice[s].tracker[i].set;
  undefine slice[s].tracker[i].tag;
  undefine slice[s].tracker[i].mask;
end;

procedure ClearAgentRequest(r: requester_t);
begin
  undefine agent_request[r];
  agent_request[r].stale := false;
  agent_request[r].resend := false;
end;

procedure ToRetry(s: slice_t; from_retry: boolean; slot: slot_t; reason: reason_t);
var free: slot_t;
begin
  if from_retry then
    slice[s].retry[slot].reason := reason;
    if reason != NEED_CREDIT then
      slice[s].retry[slot].credit := false;
      slice[s].retry[slot].bound := NONE;
    endif;
    return;
  endif;
  if RetryFull(s) then
    error "retry queue overflow";
  endif;
  free := 0;
  for i: slot_t do
    if !slice[s].retry[i].valid then free := i; endif;
  endfor;
  slice[s].retry[free].valid := true;
  slice[s].retry[free].request := slice[s].input;
  slice[s].retry[free].reason := reason;
  slice[s].retry[free].credit := false;
  slice[s].retry[free].bound := NONE;
  slice[s].input_valid := false;
  undefine slice[s].input;
end;

-- The credit leaves the slice with the back-invalidation, and the manager's
-- count of it ends there as well.
procedure SendBackInvalidate(s: slice_t; e: set_t; t: tag_t; m: mask_t);
var free: entry_t;
begin
  if slice[s].credits = 0 | FreeEntries(s) = 0 then
    error "back-invalidation without credit or tracker entry";
  endif;
  free := 0;
  for i: entry_t do
    if !slice[s].tracker[i].busy then free := i; endif;
  endfor;
  slice[s].credits := slice[s].credits - 1;
  slice[s].held := slice[s].held - 1;
  slice[s].tracker[free].busy := true;
  slice[s].tracker[free].set := e;
  slice[s].tracker[free].tag := t;
  slice[s].tracker[free].mask := m;
end;

procedure Complete(s: slice_t; from_retry: boolean; slot: slot_t; req: request_t;
                   grant: boolean; snoop: mask_t; invalidate: boolean);
begin
  -- per-set order
  if OlderQueued(s, req.set, req.stamp) then
    error "per-set order: older retry entry still waiting";
  endif;

  -- the old holder may still have modified data
  if grant & exists i: entry_t do
       slice[s].tracker[i].busy & slice[s].tracker[i].set = req.set
       & slice[s].tracker[i].tag = req.tag
     endexists then
    error "grant while a back-invalidation of the line is unanswered";
  endif;

  if slice[s].response.valid then
    error "response slot overflow";
  endif;
  slice[s].response.valid := true;
  slice[s].response.requester := req.requester;
  slice[s].response.set := req.set;
  slice[s].response.tag := req.tag;
  slice[s].response.grant := grant;
  slice[s].response.snoop := snoop;
  slice[s].response.invalidate := invalidate;

  if from_retry then
    ClearSlot(s, slot);
  else
    slice[s].input_valid := false;
    undefine slice[s].input;
  endif;
  DropStamp(req.stamp);
end;

-- one lookup, from the input or a replay, with its single tag write
procedure Lookup(s: slice_t; from_retry: boolean; slot: slot_t);
var req: request_t;
    a: agent_t;
    e: set_t;
    hit: boolean;
    needs_binv: boolean;
    snoop: mask_t;
    none: mask_t;
    grant: boolean;
    invalidate: boolean;
begin
  if from_retry then
    req := slice[s].retry[slot].request;
  else
    req := slice[s].input;
  endif;
  e := req.set;
  a := AgentOf(req.requester);
  for b: agent_t do none[b] := false; endfor;

  -- pending back-invalidation to the set, then an older request to the set
  if TrackerOnSet(s, e) then
    ToRetry(s, from_retry, slot, SET_PENDING);
    return;
  endif;
  if OlderQueued(s, e, req.stamp) then
    ToRetry(s, from_retry, slot, BEHIND);
    return;
  endif;

  hit := Valid(slice[s].way[e]) & slice[s].way[e].tag = req.tag;
  needs_binv := !hit & req.opcode != EVICT & Valid(slice[s].way[e])
                & Any(slice[s].way[e].presence);

  -- a waiter spends the credit set aside for it, any other lookup a spare one
  if needs_binv then
    if from_retry & slice[s].retry[slot].credit then
      slice[s].retry[slot].credit := false;
      slice[s].retry[slot].bound := NONE;
    elsif !(Spare(s) & FreeEntries(s) > SetAside(s)) then
      ToRetry(s, from_retry, slot, NEED_CREDIT);
      return;
    endif;
    SendBackInvalidate(s, e, slice[s].way[e].tag, slice[s].way[e].presence);
    ClearWay(s, e);
  endif;

  -- update by opcode
  snoop := none;
  grant := false;
  invalidate := false;
  switch req.opcode
  case RD_SHARED, RD_OWN:
    grant := true;
    invalidate := req.opcode = RD_OWN;
    if hit then
      snoop := slice[s].way[e].presence;
      snoop[a] := false;
      if req.opcode = RD_OWN then
        slice[s].way[e].presence := none;
        slice[s].way[e].state := EXCLUSIVE;
      else
        slice[s].way[e].state := SHARED;
      endif;
      slice[s].way[e].presence[a] := true;
    else
      ClearWay(s, e);
      slice[s].way[e].tag := req.tag;
      slice[s].way[e].presence[a] := true;
      if req.opcode = RD_OWN then
        slice[s].way[e].state := EXCLUSIVE;
      else
        slice[s].way[e].state := SHARED;
      endif;
    endif;
  case EVICT:
    if hit then
      slice[s].way[e].presence[a] := false;
      if !Any(slice[s].way[e].presence) then
        ClearWay(s, e);
      endif;
    endif;
  endswitch;

  Complete(s, from_retry, slot, req, grant, snoop, invalidate);
end;

-- ----------------------------------------------------------------------------
-- Retry selection
-- ----------------------------------------------------------------------------

function Ready(s: slice_t; i: slot_t): boolean;
begin
  switch slice[s].retry[i].reason
  case SET_PENDING:
    return !TrackerOnSet(s, slice[s].retry[i].request.set);
  case NEED_CREDIT:
    return slice[s].retry[i].credit;
  case BEHIND:
    return !OlderQueued(s, slice[s].retry[i].request.set, slice[s].retry[i].request.stamp);
  endswitch;
end;

function AnyReady(s: slice_t): boolean;
begin
  return exists i: slot_t do slice[s].retry[i].valid & Ready(s, i) endexists;
end;

function OldestReady(s: slice_t): slot_t;
var best: slot_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for i: slot_t do
    if slice[s].retry[i].valid & Ready(s, i) then
      if !found | slice[s].retry[i].request.stamp < slice[s].retry[best].request.stamp then
        best := i;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

-- ----------------------------------------------------------------------------
-- Requests from the mesh
-- ----------------------------------------------------------------------------

procedure SendRequest(r: requester_t; s: slice_t; e: set_t; t: tag_t; op: opcode_t);
begin
  if op = EVICT then
    holds[AgentOf(r)][s][e][t] := false;
  endif;
  agent_request[r].slice := s;
  agent_request[r].set := e;
  agent_request[r].tag := t;
  agent_request[r].opcode := op;
  outstanding[r] := true;
  issued := issued + 1;
  slice[s].input.stamp := StampCount();
  slice[s].input.requester := r;
  slice[s].input.set := e;
  slice[s].input.tag := t;
  slice[s].input.opcode := op;
  slice[s].input_valid := true;
  Upkeep();
end;

function Allowed(r: requester_t; s: slice_t; e: set_t; t: tag_t; op: opcode_t): boolean;
begin
  return issued < REQUESTS & !outstanding[r] & !slice[s].input_valid
         & (op = RD_OWN
            | (op = RD_SHARED & !holds[AgentOf(r)][s][e][t])
            | (op = EVICT & holds[AgentOf(r)][s][e][t]));
end;

-- Set 0 of slice 0 takes every opcode from requesters 0 and 1. Set 1 of
-- slice 0 takes reads from requester 1, and slice 1 reads from requester 2,
-- which is enough for them to compete for credits.
ruleset r: 0..1; t: tag_t; op: opcode_t do
  rule "request to slice 0 set 0"
    Allowed(r, 0, 0, t, op)
  ==>
  begin
    SendRequest(r, 0, 0, t, op);
  end;
endruleset;

ruleset t: tag_t do
  rule "request to slice 0 set 1"
    Allowed(1, 0, 1, t, RD_SHARED)
  ==>
  begin
    SendRequest(1, 0, 1, t, RD_SHARED);
  end;

  rule "request to slice 1"
    Allowed(2, 1, 0, t, RD_SHARED)
  ==>
  begin
    SendRequest(2, 1, 0, t, RD_SHARED);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Slice lookups and responses
-- ----------------------------------------------------------------------------

ruleset s: slice_t do

  -- a replay has priority; both need a response slot (resource hold)
  rule "replay"
    AnyReady(s) & !slice[s].response.valid
  ==>
  begin
    Lookup(s, true, OldestReady(s));
    Upkeep();
  end;

  rule "new lookup"
    !AnyReady(s) & slice[s].input_valid & !slice[s].response.valid & !RetryFull(s)
  ==>
  begin
    Lookup(s, false, 0);
    Upkeep();
  end;

  -- Named holders are snooped before the mesh grants the line. A snoop waits
  -- for an earlier grant of the line to the same agent.
  rule "response leaves block"
    slice[s].response.valid
    & !(slice[s].response.invalidate
        & GrantPending(slice[s].response.snoop, s, slice[s].response.set,
                       slice[s].response.tag))
  ==>
  var rsp: response_t;
  begin
    rsp := slice[s].response;
    if rsp.invalidate then
      for a: agent_t do
        if rsp.snoop[a] & a != AgentOf(rsp.requester) then
          holds[a][s][rsp.set][rsp.tag] := false;
        endif;
      endfor;
    endif;
    if rsp.grant then
      grant_valid[rsp.requester] := true;
    else
      outstanding[rsp.requester] := false;
      ClearAgentRequest(rsp.requester);
    endif;
    slice[s].response.valid := false;
    undefine slice[s].response.requester;
    undefine slice[s].response.set;
    undefine slice[s].response.tag;
    undefine slice[s].response.grant;
    undefine slice[s].response.snoop;
    undefine slice[s].response.invalidate;
    Upkeep();
  end;

-- ----------------------------------------------------------------------------
-- Credit manager and the slice's credit port
-- ----------------------------------------------------------------------------

  -- The ask, its stamp and the grant are registered at both ends. The model
  -- lets any number of steps pass on the loop.
  rule "manager samples ask"
    !SeenCurrent(s)
  ==>
  begin
    slice[s].seen_valid := AskValid(s);
    if AskValid(s) then
      slice[s].seen_stamp := AskStamp(s);
      slice[s].seen_live := !slice[s].grant_flight;
    else
      undefine slice[s].seen_stamp;
      slice[s].seen_live := false;
    endif;
    Upkeep();
  end;

  -- the new credit serves the oldest waiter that has none
  rule "grant reaches slice"
    slice[s].grant_flight
  ==>
  var old: slot_t;
  begin
    if slice[s].credits = 2 then
      error "grant to a slice that holds two credits";
    endif;
    slice[s].credits := slice[s].credits + 1;
    if AskValid(s) then
      old := OldestUnserved(s);
      slice[s].retry[old].credit := true;
      slice[s].retry[old].bound := slice[s].grant_bound;
    elsif slice[s].grant_bound != NONE then
      error "credit age order: a grant that passed a live ask found no waiter";
    endif;
    slice[s].grant_flight := false;
    slice[s].grant_bound := NONE;
    Upkeep();
  end;

  -- a credit that no waiter can spend goes back while any slice asks
  rule "slice returns spare credit"
    Spare(s) & AnyAsk()
  ==>
  begin
    slice[s].credits := slice[s].credits - 1;
    slice[s].held := slice[s].held - 1;
    pool := pool + 1;
    Upkeep();
  end;

-- ----------------------------------------------------------------------------
-- Link
-- ----------------------------------------------------------------------------

  -- Back-invalidations and grants are unordered. An agent answers at once and
  -- marks its own outstanding read of the line stale, because it cannot tell
  -- whether the lookup of that read came before the back-invalidation. The
  -- response frees the tracker entry and the link credit comes back with it.
  ruleset i: entry_t do
    rule "agents drop line and answer"
      slice[s].tracker[i].busy
    ==>
    var e: set_t;
        t: tag_t;
    begin
      e := slice[s].tracker[i].set;
      t := slice[s].tracker[i].tag;
      for a: agent_t do
        if slice[s].tracker[i].mask[a] then
          holds[a][s][e][t] := false;
        endif;
      endfor;
      for r: requester_t do
        if slice[s].tracker[i].mask[AgentOf(r)] & outstanding[r] & !agent_request[r].resend
           & SameLine(r, s, e, t) & agent_request[r].opcode != EVICT then
          agent_request[r].stale := true;
        endif;
      endfor;
      ClearTracker(s, i);
      pool := pool + 1;
      Upkeep();
    end;
  endruleset;

endruleset;

-- The grant goes to the oldest live ask among slices that hold fewer than
-- two credits, and a reserve only while no slice asks. The bound records the
-- oldest live ask that the grant passed over, for the age check.
rule "manager grants"
  CanGrant()
==>
var best: slice_t;
    bound: bound_t;
begin
  if exists s: slice_t do Eligible(s) endexists then
    best := OldestEligible();
    slice[best].seen_live := false;
  else
    best := ReserveSlice();
  endif;
  if slice[best].grant_flight then
    error "second grant on the loop";
  endif;

  bound := NONE;
  for s: slice_t do
    if s != best & Eligible(s) & slice[s].seen_stamp >= 0 then
      if bound = NONE | slice[s].seen_stamp < bound then
        bound := slice[s].seen_stamp;
      endif;
    endif;
  endfor;

  pool := pool - 1;
  slice[best].held := slice[best].held + 1;
  slice[best].grant_flight := true;
  slice[best].grant_bound := bound;
  Upkeep();
end;

-- credits that the link gives after reset
rule "link returns credit"
  link_owed > 0
==>
begin
  link_owed := link_owed - 1;
  pool := pool + 1;
  Upkeep();
end;

-- ----------------------------------------------------------------------------
-- Agents
-- ----------------------------------------------------------------------------

ruleset r: requester_t do
  -- a stale grant is discarded and the request sent again
  rule "grant reaches agent"
    grant_valid[r]
  ==>
  begin
    grant_valid[r] := false;
    if agent_request[r].stale then
      agent_request[r].stale := false;
      agent_request[r].resend := true;
    else
      holds[AgentOf(r)][agent_request[r].slice][agent_request[r].set][agent_request[r].tag] := true;
      outstanding[r] := false;
      ClearAgentRequest(r);
    endif;
    Upkeep();
  end;

  -- counted in the request budget, but sent even when it is spent
  rule "agent requests again"
    agent_request[r].resend & !slice[agent_request[r].slice].input_valid
  ==>
  var s: slice_t;
  begin
    s := agent_request[r].slice;
    agent_request[r].resend := false;
    if issued < REQUESTS then
      issued := issued + 1;
    endif;
    slice[s].input.stamp := StampCount();
    slice[s].input.requester := r;
    slice[s].input.set := agent_request[r].set;
    slice[s].input.tag := agent_request[r].tag;
    slice[s].input.opcode := agent_request[r].opcode;
    slice[s].input_valid := true;
    Upkeep();
  end;
endruleset;

-- Every request has completed and the budget is spent. The check for a stuck
-- state treats this as the only legal end.
rule "idle"
  issued = REQUESTS & forall r: requester_t do !outstanding[r] endforall
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The filter starts warm: each set in use holds one line shared by both
-- agents, and the link still owes every credit.
ruleset t: tag_t do
  startstate
  begin
    for s: slice_t do
      for e: set_t do
        ClearWay(s, e);
        for a: agent_t do
          for u: tag_t do
            holds[a][s][e][u] := false;
          endfor;
        endfor;
        if s = 0 | e = 0 then
          slice[s].way[e].state := SHARED;
          slice[s].way[e].tag := t;
          for a: agent_t do
            slice[s].way[e].presence[a] := true;
            holds[a][s][e][t] := true;
          endfor;
        endif;
      endfor;
      slice[s].input_valid := false;
      undefine slice[s].input;
      for i: slot_t do
        ClearSlot(s, i);
      endfor;
      for i: entry_t do
        ClearTracker(s, i);
      endfor;
      slice[s].credits := 0;
      slice[s].response.valid := false;
      undefine slice[s].response.requester;
      undefine slice[s].response.set;
      undefine slice[s].response.tag;
      undefine slice[s].response.grant;
      undefine slice[s].response.snoop;
      undefine slice[s].response.invalidate;
      slice[s].grant_flight := false;
      slice[s].grant_bound := NONE;
      slice[s].held := 0;
      slice[s].seen_valid := false;
      undefine slice[s].seen_stamp;
      slice[s].seen_live := false;
    endfor;
    pool := 0;
    link_owed := LINK_CREDITS;
    for r: requester_t do
      outstanding[r] := false;
      grant_valid[r] := false;
      ClearAgentRequest(r);
    endfor;
    issued := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- every agent copy is tracked or has a back-invalidation on its way
invariant "ownership"
  forall a: agent_t do forall s: slice_t do forall e: set_t do forall t: tag_t do
    holds[a][s][e][t] -> Covered(a, s, e, t)
  endforall endforall endforall endforall;

-- a grant that the agent will keep is tracked in the same way
invariant "grant in flight tracked"
  forall r: requester_t do
    (grant_valid[r] & !agent_request[r].stale)
      -> Covered(AgentOf(r), agent_request[r].slice, agent_request[r].set, agent_request[r].tag)
  endforall;

invariant "stale only on an outstanding read"
  forall r: requester_t do
    (agent_request[r].stale -> outstanding[r] & agent_request[r].opcode != EVICT)
    & (agent_request[r].resend -> outstanding[r] & !agent_request[r].stale & !grant_valid[r])
  endforall;

-- the manager counts a slice's credit from the grant until it is spent or
-- returned, and a slice sets aside only credits it holds, one for each free
-- tracker entry
invariant "held count"
  forall s: slice_t do
    slice[s].held = (slice[s].grant_flight ? 1 : 0) + slice[s].credits
    & SetAside(s) <= slice[s].credits
    & SetAside(s) <= FreeEntries(s)
  endforall;

-- credits given = free + held + in flight on the link
invariant "credit conservation"
  LINK_CREDITS = link_owed + pool + slice[0].held + slice[1].held
                 + (slice[0].tracker[0].busy ? 1 : 0) + (slice[0].tracker[1].busy ? 1 : 0)
                 + (slice[1].tracker[0].busy ? 1 : 0) + (slice[1].tracker[1].busy ? 1 : 0);

-- No waiter is passed for a credit by a younger one. In its own slice the
-- held credits serve the oldest waiters. Across slices a credit never serves
-- a request younger than a live ask that its grant passed over while that
-- ask still waits.
invariant "credit age order"
  forall s: slice_t do forall i: slot_t do forall j: slot_t do
    (Unserved(s, i) & slice[s].retry[j].valid & slice[s].retry[j].credit)
      -> slice[s].retry[j].request.stamp < slice[s].retry[i].request.stamp
  endforall endforall endforall
  & forall s: slice_t do forall j: slot_t do
    (slice[s].retry[j].valid & slice[s].retry[j].credit & slice[s].retry[j].bound != NONE)
      -> slice[s].retry[j].request.stamp < slice[s].retry[j].bound
  endforall endforall;
