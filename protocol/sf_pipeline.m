-- ============================================================================
-- sf_pipeline.m  Slice lookup pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SETS        : 2;
  WAYS        : 2;
  LINES       : 3;
  RETRY_DEPTH : 2;
  RSP_SLOTS   : 2;
  IN_FLIGHT   : 5;

type
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  line_t  : scalarset(LINES);
  slot_t  : 0..RETRY_DEPTH-1;
  rank_t  : 0..IN_FLIGHT-1;
  count_t : 0..IN_FLIGHT;

  opcode_t : enum { READ, EVICT };
  reason_t : enum { SET_PENDING, NO_TRACKER, NO_CREDIT, BEHIND };

  lookup_t : record
    set    : set_t;
    line   : line_t;
    opcode : opcode_t;
    rank   : rank_t;
  end;

  entry_t : record
    valid : boolean;
    tag   : line_t;
  end;

  stage_t : record
    valid      : boolean;
    lookup     : lookup_t;
    replay     : boolean;
    slot       : slot_t;
    pending    : boolean;
    behind     : boolean;
    stale      : boolean;
  end;

  retry_t : record
    valid     : boolean;
    lookup    : lookup_t;
    reason    : reason_t;
    ready     : boolean;
    replaying : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  way          : array [set_t] of array [way_t] of entry_t;
  victim       : array [set_t] of way_t;
  tracker_busy : boolean;
  tracker_set  : set_t;
  credit       : boolean;
  input_valid  : boolean;
  input        : lookup_t;
  edge4        : stage_t;
  edge5        : stage_t;
  retry        : array [slot_t] of retry_t;
  responses    : 0..RSP_SLOTS;
  wrote        : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function InFlight(): count_t;
var n: count_t;
begin
  n := 0;
  if input_valid then n := n + 1; endif;
  if edge4.valid & !edge4.replay then n := n + 1; endif;
  if edge5.valid & !edge5.replay then n := n + 1; endif;
  for i: slot_t do
    if retry[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- response slots and retry entries reserved at issue
function ResponseReserved(): 0..RSP_SLOTS + 2;
begin
  return responses + (edge4.valid ? 1 : 0) + (edge5.valid ? 1 : 0);
end;

function RetryReserved(): 0..RETRY_DEPTH + 2;
var n: 0..RETRY_DEPTH + 2;
begin
  n := 0;
  for i: slot_t do
    if retry[i].valid then n := n + 1; endif;
  endfor;
  if edge4.valid & !edge4.replay then n := n + 1; endif;
  if edge5.valid & !edge5.replay then n := n + 1; endif;
  return n;
end;

function OlderQueued(s: set_t; r: rank_t): boolean;
begin
  return exists i: slot_t do
    retry[i].valid & retry[i].lookup.set = s & retry[i].lookup.rank < r
  endexists;
end;

function OlderAnywhere(s: set_t; r: rank_t): boolean;
begin
  return OlderQueued(s, r)
    | (input_valid & input.set = s & input.rank < r)
    | (edge4.valid & edge4.lookup.set = s & edge4.lookup.rank < r)
    | (edge5.valid & edge5.lookup.set = s & edge5.lookup.rank < r);
end;

function OlderWaitsCredit(r: rank_t): boolean;
begin
  return exists i: slot_t do
    retry[i].valid & retry[i].reason = NO_CREDIT & retry[i].lookup.rank < r
  endexists;
end;

function Eligible(i: slot_t): boolean;
begin
  return retry[i].valid & retry[i].ready & !retry[i].replaying;
end;

function AnyEligible(): boolean;
begin
  return exists i: slot_t do Eligible(i) endexists;
end;

function OldestEligible(): slot_t;
var best: slot_t;
    found: boolean;
begin
  best := 0;
  found := false;
  for i: slot_t do
    if Eligible(i) then
      if !found | retry[i].lookup.rank < retry[best].lookup.rank then
        best := i;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function Hit(s: set_t; l: line_t): boolean;
begin
  return exists w: way_t do way[s][w].valid & way[s][w].tag = l endexists;
end;

function HitWay(s: set_t; l: line_t): way_t;
var h: way_t;
begin
  h := 0;
  for w: way_t do
    if way[s][w].valid & way[s][w].tag = l then h := w; endif;
  endfor;
  return h;
end;

-- allocation target: an invalid way, else the pLRU victim
function Target(s: set_t): way_t;
begin
  for w: way_t do
    if !way[s][w].valid then return w; endif;
  endfor;
  return victim[s];
end;

function NeedsBackInvalidate(k: lookup_t): boolean;
begin
  return k.opcode = READ & !Hit(k.set, k.line) & way[k.set][Target(k.set)].valid;
end;

-- the tag write that the update at edge 5 makes
function WritesTag(e: stage_t): boolean;
begin
  if !e.valid | e.behind then
    return false;
  endif;
  if e.pending & tracker_busy & tracker_set = e.lookup.set then
    return false;
  endif;
  if e.lookup.opcode = EVICT then
    return Hit(e.lookup.set, e.lookup.line);
  endif;
  if Hit(e.lookup.set, e.lookup.line) then
    return false;
  endif;
  if NeedsBackInvalidate(e.lookup) then
    return credit & !tracker_busy & !OlderWaitsCredit(e.lookup.rank);
  endif;
  return true;
end;

procedure DropRank(r: rank_t);
begin
  if input_valid & input.rank > r then input.rank := input.rank - 1; endif;
  if edge4.valid & edge4.lookup.rank > r then edge4.lookup.rank := edge4.lookup.rank - 1; endif;
  if edge5.valid & edge5.lookup.rank > r then edge5.lookup.rank := edge5.lookup.rank - 1; endif;
  for i: slot_t do
    if retry[i].valid & retry[i].lookup.rank > r then
      retry[i].lookup.rank := retry[i].lookup.rank - 1;
    endif;
  endfor;
end;

procedure ClearStage(var e: stage_t);
begin
  e.valid := false;
  undefine e.lookup;
  undefine e.replay;
  undefine e.slot;
  undefine e.pending;
  undefine e.behind;
  undefine e.stale;
end;

procedure ClearRetry(i: slot_t);
begin
  retry[i].valid := false;
  undefine retry[i].lookup;
  undefine retry[i].reason;
  undefine retry[i].ready;
  undefine retry[i].replaying;
end;

-- a tag write makes every later same-set lookup already issued stale
procedure MarkStale(s: set_t);
begin
  if edge4.valid & edge4.lookup.set = s then edge4.stale := true; endif;
end;

-- ----------------------------------------------------------------------------
-- Edge 5: update
-- ----------------------------------------------------------------------------

procedure ToRetry(reason: reason_t);
var free: slot_t;
    found: boolean;
begin
  if edge5.replay then
    retry[edge5.slot].reason := reason;
    retry[edge5.slot].ready := false;
    retry[edge5.slot].replaying := false;
    return;
  endif;
  found := false;
  free := 0;
  for i: slot_t do
    if !found & !retry[i].valid then
      free := i;
      found := true;
    endif;
  endfor;
  if !found then
    error "retry queue overflow: lookup lost";
  endif;
  retry[free].valid := true;
  retry[free].lookup := edge5.lookup;
  retry[free].reason := reason;
  retry[free].ready := false;
  retry[free].replaying := false;
end;

procedure Update();
var k: lookup_t;
    h: way_t;
    t: way_t;
begin
  k := edge5.lookup;
  wrote := false;
  if edge5.stale then
    error "lookup read a tag state older than the last same-set write";
  endif;

  -- retry causes, in the order the hardware checks them
  if edge5.pending & tracker_busy & tracker_set = k.set then
    ToRetry(SET_PENDING);
    return;
  endif;
  if NeedsBackInvalidate(k) & tracker_busy then
    ToRetry(NO_TRACKER);
    return;
  endif;
  -- the credit is kept for the oldest lookup that waits for one
  if NeedsBackInvalidate(k) & (!credit | OlderWaitsCredit(k.rank)) then
    ToRetry(NO_CREDIT);
    return;
  endif;
  if edge5.behind then
    ToRetry(BEHIND);
    return;
  endif;

  -- per-set order
  if OlderAnywhere(k.set, k.rank) then
    error "per-set order: an older same-set lookup is still waiting";
  endif;

  -- tag, pLRU and tracker write
  if k.opcode = READ then
    if Hit(k.set, k.line) then
      h := HitWay(k.set, k.line);
      victim[k.set] := 1 - h;
    else
      t := Target(k.set);
      if NeedsBackInvalidate(k) then
        if OlderWaitsCredit(k.rank) then
          error "credit taken by a younger lookup";
        endif;
        credit := false;
        tracker_busy := true;
        tracker_set := k.set;
      endif;
      way[k.set][t].valid := true;
      way[k.set][t].tag := k.line;
      victim[k.set] := 1 - t;
      MarkStale(k.set);
      wrote := true;
    endif;
  else
    if Hit(k.set, k.line) then
      h := HitWay(k.set, k.line);
      way[k.set][h].valid := false;
      undefine way[k.set][h].tag;
      MarkStale(k.set);
      wrote := true;
    endif;
  endif;

  -- response register
  if responses = RSP_SLOTS then
    error "response path overflow: lookup lost";
  endif;
  responses := responses + 1;
  if edge5.replay then
    ClearRetry(edge5.slot);
  endif;
  DropRank(k.rank);
end;

-- ----------------------------------------------------------------------------
-- One mesh clock edge
-- ----------------------------------------------------------------------------

procedure Edge(new_lookup: boolean; set: set_t; line: line_t; opcode: opcode_t;
               bresp: boolean; credit_toggle: boolean; drain: boolean);
  var issue: boolean;
      replay: boolean;
      slot: slot_t;
      k: lookup_t;
      write_stall: boolean;
      freed: boolean;
      freed_set: set_t;
      used_credit: boolean;
      credit_before: boolean;
      pending: boolean;
      behind: boolean;
  begin
    write_stall := WritesTag(edge5);
    credit_before := credit;

    -- edge 3 candidate, replay first
    replay := AnyEligible();
    slot := OldestEligible();
    if replay then
      k := retry[slot].lookup;
    elsif input_valid then
      k := input;
    endif;
    issue := (replay | input_valid)
      & !write_stall
      & !(edge4.valid & edge4.lookup.set = k.set)
      & !(edge5.valid & edge5.lookup.set = k.set)
      & ResponseReserved() < RSP_SLOTS
      & (replay | RetryReserved() < RETRY_DEPTH);
    if issue then
      pending := tracker_busy & tracker_set = k.set;
      behind := OlderQueued(k.set, k.rank);
    endif;

    -- edge 5
    if edge5.valid then
      Update();
      if wrote != write_stall then
        error "write-port stall disagrees with the tag write";
      endif;
    endif;
    used_credit := credit_before & !credit;

    -- edge 4
    edge5 := edge4;

    -- edge 3, sampled before this edge's writes
    if issue then
      edge4.valid := true;
      if replay then
        edge4.lookup := retry[slot].lookup;
      else
        edge4.lookup := input;
      endif;
      edge4.replay := replay;
      edge4.stale := false;
      if replay then
        edge4.slot := slot;
        retry[slot].replaying := true;
      else
        undefine edge4.slot;
        input_valid := false;
        undefine input;
      endif;
      edge4.pending := pending;
      edge4.behind := behind;
    else
      ClearStage(edge4);
    endif;

    -- back-invalidation response frees the tracker entry
    freed := false;
    if bresp then
      freed := true;
      freed_set := tracker_set;
      tracker_busy := false;
      undefine tracker_set;
    endif;

    -- Wake entries that wait on the tracker, including the one written at this
    -- edge, whose lookup sampled the tracker before the free.
    if freed then
      for i: slot_t do
        if retry[i].valid & !retry[i].replaying
           & (retry[i].reason = NO_TRACKER
              | (retry[i].reason = SET_PENDING & retry[i].lookup.set = freed_set)) then
          retry[i].ready := true;
        endif;
      endfor;
    endif;

    -- credit from the manager, or a recall of an unused one
    if credit_toggle & !used_credit then
      credit := !credit;
    endif;

    -- level wakeups: credit and older same-set entries
    for i: slot_t do
      if retry[i].valid & !retry[i].replaying then
        if retry[i].reason = NO_CREDIT then
          retry[i].ready := credit;
        elsif retry[i].reason = BEHIND then
          retry[i].ready := !OlderQueued(retry[i].lookup.set, retry[i].lookup.rank);
        endif;
      endif;
    endfor;

    -- mesh response credit
    if drain then
      responses := responses - 1;
    endif;

    -- next lookup into the input register
    if new_lookup & !input_valid then
      input.set := set;
      input.line := line;
      input.opcode := opcode;
      input.rank := InFlight();
      input_valid := true;
    endif;
    wrote := false;
  end;

ruleset bresp: boolean; credit_toggle: boolean; drain: boolean do
  rule "clock edge"
    (!bresp | tracker_busy) & (!drain | responses > 0)
  ==>
  var line: line_t;
  begin
    undefine line;
    Edge(false, 0, line, READ, bresp, credit_toggle, drain);
  end;

  ruleset set: set_t; line: line_t; opcode: opcode_t do
    rule "clock edge with new lookup"
      !input_valid & (!bresp | tracker_busy) & (!drain | responses > 0)
    ==>
    begin
      Edge(true, set, line, opcode, bresp, credit_toggle, drain);
    end;
  endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for s: set_t do
    for w: way_t do
      way[s][w].valid := false;
      undefine way[s][w].tag;
    endfor;
    victim[s] := 0;
  endfor;
  tracker_busy := false;
  undefine tracker_set;
  credit := false;
  input_valid := false;
  undefine input;
  ClearStage(edge4);
  ClearStage(edge5);
  for i: slot_t do
    ClearRetry(i);
  endfor;
  responses := 0;
  wrote := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ranks distinct"
  forall i: slot_t do forall j: slot_t do
    (i != j & retry[i].valid & retry[j].valid) -> retry[i].lookup.rank != retry[j].lookup.rank
  endforall endforall
  & (edge4.valid & edge5.valid & !edge4.replay & !edge5.replay
     -> edge4.lookup.rank != edge5.lookup.rank);

invariant "no two lookups of one set between edge 3 and edge 5"
  (edge4.valid & edge5.valid) -> edge4.lookup.set != edge5.lookup.set;

-- a waiting entry always has a live cause that will wake it
invariant "no lost wakeup"
  forall i: slot_t do
    (retry[i].valid & !retry[i].replaying & !retry[i].ready) ->
      ( (retry[i].reason = SET_PENDING & tracker_busy & tracker_set = retry[i].lookup.set)
      | (retry[i].reason = NO_TRACKER & tracker_busy)
      | (retry[i].reason = NO_CREDIT & !credit)
      | (retry[i].reason = BEHIND & OlderQueued(retry[i].lookup.set, retry[i].lookup.rank)) )
  endforall;
