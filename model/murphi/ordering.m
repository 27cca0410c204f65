-- ---------------------------------------------------------------
-- ordering.m  Closing and held flags in the north strip
-- ---------------------------------------------------------------

-- ===============================================================
-- Size
-- ===============================================================

const
  LANES          : 2;
  PARTITIONS     : 2;
  CONTEXTS       : 2;
  LANE_DEPTH     : 2;
  QUEUE_DEPTH    : 2;
  PENDING_DEPTH  : 2;
  BATCH_CONTEXTS : 6;

-- ===============================================================
-- Mechanism
-- ===============================================================

-- All three are true in the RTL. A fragment access blocks one
-- partition's event slot for a beat.
const
  HELD_FLAG      : true;
  CLOSING_FLAG   : true;
  SLOT_BLOCKING  : true;

type
  Lane         : 0 .. LANES - 1;
  Partition    : 0 .. PARTITIONS - 1;
  Context      : 0 .. CONTEXTS - 1;
  LaneCount    : 0 .. LANE_DEPTH;
  LaneIndex    : 0 .. LANE_DEPTH - 1;
  QueueCount   : 0 .. QUEUE_DEPTH;
  QueueIndex   : 0 .. QUEUE_DEPTH - 1;
  PendingCount : 0 .. PENDING_DEPTH;
  PendingIndex : 0 .. PENDING_DEPTH - 1;
  SlotCount    : 0 .. BATCH_CONTEXTS;
  Slot         : 0 .. BATCH_CONTEXTS - 1;
  OrderCount   : 0 .. CONTEXTS;
  OrderIndex   : 0 .. CONTEXTS - 1;
  Ends         : 0 .. 2;

  -- ended is not hardware. It counts the packet-ends of the event's
  -- context accepted at or after the edge that accepted the event, so
  -- the event belongs to the oldest unloaded packet exactly when ended
  -- equals the context's count of unloaded packet-ends.
  LaneEntry : record
    context   : Context;
    partition : Partition;
    held      : boolean;
    closing   : boolean;
    ended     : Ends;
  end;

  QueueEntry : record
    context   : Context;
    closing   : boolean;
    ended     : Ends;
  end;

  LaneRegister : record
    count : LaneCount;
    entry : array [LaneIndex] of LaneEntry;
  end;

  Queue : record
    count : QueueCount;
    entry : array [QueueIndex] of QueueEntry;
  end;

  State : record
    -- lane registers and steering queues
    lane                : array [Lane] of LaneRegister;
    lane_ready          : array [Lane] of boolean;
    queue               : array [Lane] of array [Partition] of Queue;

    -- packet-end pin and input registers
    end_offered         : boolean;
    end_offered_context : Context;
    end_ready           : boolean;
    end_fresh           : boolean;
    end_held            : boolean;
    end_context         : Context;

    -- pending flags and queue
    pending             : array [Context] of boolean;
    pending_count       : PendingCount;
    pending_queue       : array [PendingIndex] of Context;
    load_seen           : boolean;
    load_seen_context   : Context;

    -- sequencer loads
    loading             : boolean;
    batch_count         : SlotCount;
    slot                : Slot;
    slots               : array [Slot] of Context;

    -- not hardware: packet-ends accepted and not loaded, in transfer
    -- order, whether each one's flow tag is written, and faults seen
    unloaded            : array [Context] of Ends;
    order_count         : OrderCount;
    order               : array [OrderIndex] of Context;
    tagged              : array [Context] of boolean;
    early_write         : boolean;
    late_write          : boolean;
    shared_beat         : boolean;
    order_fault         : boolean;
    tag_fault           : boolean;
  end;

var
  s : State;

-- ===============================================================
-- Helpers
-- ===============================================================

procedure pop_lane(var r : LaneRegister);
begin
  if r.count = 0 then
    error "pop from an empty lane register";
  end;
  for i : LaneIndex do
    if i + 1 < r.count then
      r.entry[i] := r.entry[i + 1];
    else
      undefine r.entry[i];
    end;
  end;
  r.count := r.count - 1;
end;

procedure pop_queue(var q : Queue);
begin
  if q.count = 0 then
    error "pop from an empty steering queue";
  end;
  for i : QueueIndex do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    else
      undefine q.entry[i];
    end;
  end;
  q.count := q.count - 1;
end;

procedure push_queue(var q : Queue; e : QueueEntry);
begin
  if q.count = QUEUE_DEPTH then
    error "push into a full steering queue";
  end;
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

function any_pending(var st : State) : boolean;
begin
  for c : Context do
    if st.pending[c] then
      return true;
    end;
  end;
  return false;
end;

procedure count_end(var e : Ends; var fault : boolean);
begin
  if e = 2 then
    fault := true;
  else
    e := e + 1;
  end;
end;

-- ===============================================================
-- Reset
-- ===============================================================

startstate "reset"
  undefine s;
  for l : Lane do
    s.lane[l].count := 0;
    s.lane_ready[l] := false;
    for p : Partition do
      s.queue[l][p].count := 0;
    end;
  end;
  s.end_offered := false;
  s.end_ready := false;
  s.end_fresh := false;
  s.end_held := false;
  s.pending_count := 0;
  s.load_seen := false;
  s.loading := false;
  for c : Context do
    s.pending[c] := false;
    s.unloaded[c] := 0;
    s.tagged[c] := false;
  end;
  s.order_count := 0;
  s.early_write := false;
  s.late_write := false;
  s.shared_beat := false;
  s.order_fault := false;
  s.tag_fault := false;
end;

-- ===============================================================
-- One core clock cycle
-- ===============================================================

-- Inputs of the cycle: an event on each lane (0 is none, otherwise
-- context and partition), a packet-end (0 is none, otherwise context
-- plus one), whether the sequencer can start a batch, and for each
-- partition the round-robin winner, or LANES when a fragment access
-- blocks its event slot.

procedure cycle(var s : State;
                offer0 : 0 .. CONTEXTS * PARTITIONS;
                offer1 : 0 .. CONTEXTS * PARTITIONS;
                end_offer : 0 .. CONTEXTS;
                engine_free : boolean;
                choice0 : 0 .. LANES;
                choice1 : 0 .. LANES);
var
  n                 : State;
  lane_closing      : array [Lane] of array [LaneIndex] of boolean;
  queue_closing     : array [Lane] of array [Partition] of array [QueueIndex] of boolean;
  closing_remaining : boolean;
  end_leave         : boolean;
  batch_count       : SlotCount;
  batch_contexts    : array [Slot] of Context;
  start             : boolean;
  load              : boolean;
  load_context      : Context;
  go                : array [Lane] of boolean;
  lane_count        : 0 .. LANE_DEPTH + 1;
  grant             : array [Partition] of boolean;
  granted           : array [Partition] of Lane;
  choice            : 0 .. LANES;
  beat              : array [Partition] of QueueEntry;
  pop_count         : SlotCount;
  transfer          : boolean;
  offer_known       : boolean;
  offer_free        : boolean;
  offer             : 0 .. CONTEXTS * PARTITIONS;
  head              : LaneEntry;
  moved             : QueueEntry;
  arrival           : LaneEntry;
  c                 : Context;
begin
  n := s;

  -- closing flags as seen in this cycle: the packet-end's first cycle
  -- in its input register flags every entry of its context
  closing_remaining := false;
  for l : Lane do
    for i : LaneIndex do
      lane_closing[l][i] := false;
      if i < s.lane[l].count then
        if s.end_fresh then
          lane_closing[l][i] := s.lane[l].entry[i].context = s.end_context;
        else
          lane_closing[l][i] := s.lane[l].entry[i].closing;
        end;
        if lane_closing[l][i] then
          closing_remaining := true;
        end;
      end;
    end;
    for p : Partition do
      for i : QueueIndex do
        queue_closing[l][p][i] := false;
        if i < s.queue[l][p].count then
          if s.end_fresh then
            queue_closing[l][p][i] := s.queue[l][p].entry[i].context = s.end_context;
          else
            queue_closing[l][p][i] := s.queue[l][p].entry[i].closing;
          end;
          if queue_closing[l][p][i] then
            closing_remaining := true;
          end;
        end;
      end;
    end;
  end;
  if !CLOSING_FLAG then
    closing_remaining := false;
  end;

  -- packet-end release; an entry popped in this cycle still counts
  end_leave := s.end_held & !closing_remaining & s.pending_count != PENDING_DEPTH;

  -- batch offer: the pending queue head, or the leaving packet-end
  undefine batch_contexts;
  if s.pending_count = 0 then
    if end_leave then
      batch_count := 1;
      batch_contexts[0] := s.end_context;
    else
      batch_count := 0;
    end;
  else
    if s.pending_count > BATCH_CONTEXTS then
      batch_count := BATCH_CONTEXTS;
    else
      batch_count := s.pending_count;
    end;
    for k : Slot do
      if k < batch_count then
        batch_contexts[k] := s.pending_queue[k];
      end;
    end;
  end;

  -- load beat: slot 0 with the batch start, then one slot per beat
  start := !s.loading & engine_free & batch_count != 0;
  load := start | s.loading;
  undefine load_context;
  if start then
    load_context := batch_contexts[0];
  elsif s.loading then
    load_context := s.slots[s.slot];
  end;

  -- lane heads move on when their queue had room at the last edge
  for l : Lane do
    go[l] := false;
    if s.lane[l].count > 0 then
      head := s.lane[l].entry[0];
      go[l] := s.queue[l][head.partition].count < QUEUE_DEPTH & !(HELD_FLAG & head.held);
    end;
    lane_count := s.lane[l].count;
    if s.lane_ready[l] then
      lane_count := lane_count + 1;
    end;
    if go[l] then
      lane_count := lane_count - 1;
    end;
    n.lane_ready[l] := lane_count <= LANE_DEPTH - 1;
  end;

  -- partition arbiters
  for p : Partition do
    grant[p] := false;
    undefine granted[p];
    undefine beat[p];
    if p = 0 then
      choice := choice0;
    else
      choice := choice1;
    end;
    if choice != LANES then
      if s.queue[0][p].count > 0 & s.queue[1][p].count > 0 then
        grant[p] := true;
        granted[p] := choice;
      elsif s.queue[0][p].count > 0 then
        grant[p] := true;
        granted[p] := 0;
      elsif s.queue[1][p].count > 0 then
        grant[p] := true;
        granted[p] := 1;
      end;
    end;
    if grant[p] then
      beat[p] := s.queue[granted[p]][p].entry[0];
    end;
  end;

  -- the beat's bank writes, ordered before its load
  for p : Partition do
    if grant[p] then
      c := beat[p].context;
      if beat[p].ended < s.unloaded[c] then
        n.early_write := true;
      elsif beat[p].ended > s.unloaded[c] then
        n.late_write := true;
      end;
    end;
  end;

  -- flow tag write at release
  if end_leave then
    if s.unloaded[s.end_context] != 1 | s.tagged[s.end_context] then
      n.tag_fault := true;
    end;
    n.tagged[s.end_context] := true;
  end;

  if load then
    if s.order_count = 0 then
      n.order_fault := true;
    elsif s.order[0] != load_context | s.unloaded[load_context] = 0 then
      n.order_fault := true;
    else
      for p : Partition do
        if grant[p] then
          if beat[p].context = load_context & beat[p].ended = s.unloaded[load_context] then
            n.shared_beat := true;
          end;
        end;
      end;
      for i : OrderIndex do
        if i + 1 < s.order_count then
          n.order[i] := s.order[i + 1];
        else
          undefine n.order[i];
        end;
      end;
      n.order_count := s.order_count - 1;
      n.unloaded[load_context] := s.unloaded[load_context] - 1;
      n.tagged[load_context] := false;
    end;
  end;

  -- lane flags; the ingress sees a load one cycle after its beat
  for l : Lane do
    for i : LaneIndex do
      if i < s.lane[l].count then
        if s.load_seen & s.lane[l].entry[i].context = s.load_seen_context then
          n.lane[l].entry[i].held := false;
        end;
        n.lane[l].entry[i].closing := lane_closing[l][i];
      end;
    end;
  end;

  -- steering queues: flags, departures into the beat, arrivals
  for l : Lane do
    for p : Partition do
      for i : QueueIndex do
        if i < s.queue[l][p].count then
          n.queue[l][p].entry[i].closing := queue_closing[l][p][i];
        end;
      end;
    end;
  end;
  for p : Partition do
    if grant[p] then
      pop_queue(n.queue[granted[p]][p]);
    end;
  end;
  for l : Lane do
    if go[l] then
      head := n.lane[l].entry[0];
      moved.context := head.context;
      moved.closing := lane_closing[l][0];
      moved.ended := head.ended;
      push_queue(n.queue[l][head.partition], moved);
      pop_lane(n.lane[l]);
    end;
  end;

  -- packet-end intake
  -- A packet-end taken while the input register is occupied, even by
  -- one leaving in this cycle, could be released in the next cycle, and
  -- tag writes must be at least two cycles apart.
  transfer := end_offer > 0 & s.end_ready;
  if transfer & s.end_held then
    n.tag_fault := true;
  end;
  offer_known := s.end_offered & !s.end_fresh;
  if offer_known then
    offer_free := !s.pending[s.end_offered_context];
  else
    offer_free := !s.end_fresh & !any_pending(s);
  end;
  n.end_ready := !s.end_ready & (!s.end_held | end_leave) & offer_free;
  n.end_fresh := transfer;
  n.end_offered := end_offer > 0;
  if end_offer > 0 then
    n.end_offered_context := end_offer - 1;
  else
    undefine n.end_offered_context;
  end;

  -- pending flags, set in the cycle after acceptance
  for k : Context do
    if s.end_fresh & s.end_context = k then
      n.pending[k] := true;
    elsif s.load_seen & s.load_seen_context = k then
      n.pending[k] := false;
    end;
  end;

  -- pending queue: batch take, then the released packet-end
  pop_count := 0;
  if start & s.pending_count != 0 then
    pop_count := batch_count;
  end;
  for i : PendingIndex do
    if i + pop_count < s.pending_count then
      n.pending_queue[i] := s.pending_queue[i + pop_count];
    else
      undefine n.pending_queue[i];
    end;
  end;
  n.pending_count := s.pending_count - pop_count;
  if end_leave & !(start & s.pending_count = 0) then
    n.pending_queue[n.pending_count] := s.end_context;
    n.pending_count := n.pending_count + 1;
  end;

  if end_leave then
    n.end_held := false;
    undefine n.end_context;
  end;
  if transfer then
    n.end_held := true;
    n.end_context := end_offer - 1;
  end;

  n.load_seen := load;
  if load then
    n.load_seen_context := load_context;
  else
    undefine n.load_seen_context;
  end;

  -- sequencer
  if start then
    for k : Slot do
      if k < batch_count then
        if !s.tagged[batch_contexts[k]] & !(end_leave & s.end_context = batch_contexts[k]) then
          n.tag_fault := true;
        end;
      end;
    end;
    if batch_count > 1 then
      n.loading := true;
      n.batch_count := batch_count;
      n.slot := 1;
      n.slots := batch_contexts;
    end;
  elsif s.loading then
    if s.slot + 1 = s.batch_count then
      n.loading := false;
      undefine n.batch_count;
      undefine n.slot;
      undefine n.slots;
    else
      n.slot := s.slot + 1;
    end;
  end;

  -- event arrivals; the held flag comes from the pending flag after
  -- this edge, which the RTL reads in the entry's first cycle
  for l : Lane do
    if l = 0 then
      offer := offer0;
    else
      offer := offer1;
    end;
    if offer > 0 & s.lane_ready[l] then
      if n.lane[l].count = LANE_DEPTH then
        error "event taken into a full lane register";
      end;
      arrival.context := (offer - 1) / PARTITIONS;
      arrival.partition := (offer - 1) % PARTITIONS;
      arrival.held := n.pending[arrival.context];
      arrival.closing := false;
      arrival.ended := 0;
      n.lane[l].entry[n.lane[l].count] := arrival;
      n.lane[l].count := n.lane[l].count + 1;
    end;
  end;

  -- packet-end transfer; an event accepted at the same edge belongs to
  -- the ending packet
  if transfer then
    c := end_offer - 1;
    count_end(n.unloaded[c], n.order_fault);
    if n.order_count < CONTEXTS then
      n.order[n.order_count] := c;
      n.order_count := n.order_count + 1;
    else
      n.order_fault := true;
    end;
    for l : Lane do
      for i : LaneIndex do
        if i < n.lane[l].count then
          if n.lane[l].entry[i].context = c then
            count_end(n.lane[l].entry[i].ended, n.late_write);
          end;
        end;
      end;
      for p : Partition do
        for i : QueueIndex do
          if i < n.queue[l][p].count then
            if n.queue[l][p].entry[i].context = c then
              count_end(n.queue[l][p].entry[i].ended, n.late_write);
            end;
          end;
        end;
      end;
    end;
  end;

  s := n;
end;

-- ===============================================================
-- Empty north strip
-- ===============================================================

function empty(var st : State) : boolean;
begin
  if st.end_held | (st.end_offered & !st.end_fresh) then
    return false;
  end;
  if st.pending_count > 0 | st.loading | st.load_seen | any_pending(st) then
    return false;
  end;
  for l : Lane do
    if st.lane[l].count > 0 then
      return false;
    end;
    for p : Partition do
      if st.queue[l][p].count > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ===============================================================
-- Transitions
-- ===============================================================

ruleset offer0 : 0 .. CONTEXTS * PARTITIONS;
        offer1 : 0 .. CONTEXTS * PARTITIONS;
        end_offer : 0 .. CONTEXTS;
        engine_free : boolean;
        choice0 : 0 .. LANES;
        choice1 : 0 .. LANES do
rule "cycle"
  -- a winner is chosen only between two requests, and a fragment access
  -- blocks one partition while no load is issued
  (choice0 = 0 | (choice0 = LANES & SLOT_BLOCKING) | (s.queue[0][0].count > 0 & s.queue[1][0].count > 0)) &
  (choice1 = 0 | (choice1 = LANES & SLOT_BLOCKING) | (s.queue[0][1].count > 0 & s.queue[1][1].count > 0)) &
  !(choice0 = LANES & choice1 = LANES) &
  (choice0 != LANES | (s.queue[0][0].count > 0 | s.queue[1][0].count > 0)) &
  (choice1 != LANES | (s.queue[0][1].count > 0 | s.queue[1][1].count > 0)) &
  ((choice0 != LANES & choice1 != LANES) | (!engine_free & !s.loading)) &

  -- a batch can start only between batches and with a packet-end waiting
  (!engine_free | (!s.loading & (s.end_held | s.pending_count > 0))) &

  -- the sender holds a packet-end until it is taken
  (!(s.end_offered & !s.end_fresh) | end_offer = s.end_offered_context + 1) &

  -- an offer matters only while its ready is high
  (offer0 = 0 | s.lane_ready[0]) &
  (offer1 = 0 | s.lane_ready[1])
==>
begin
  cycle(s, offer0, offer1, end_offer, engine_free, choice0, choice1);
end;
end;

-- ===============================================================
-- Properties
-- ===============================================================

-- an event belongs to the first packet of its context whose packet-end
-- is accepted at the same edge or later
invariant "event of a later packet written before the load"
  !s.early_write;

invariant "event written after its packet was loaded"
  !s.late_write;

invariant "load issued while an event of its packet is in the north strip"
  forall l : Lane do
    forall i : LaneIndex do
      i < s.lane[l].count ->
        s.lane[l].entry[i].ended <= s.unloaded[s.lane[l].entry[i].context]
    end
    &
    forall p : Partition do
      forall i : QueueIndex do
        i < s.queue[l][p].count ->
          s.queue[l][p].entry[i].ended <= s.unloaded[s.queue[l][p].entry[i].context]
      end
    end
  end;

invariant "load shares a beat with an event of its packet"
  !s.shared_beat;

invariant "held event of the ending packet"
  forall l : Lane do
    forall i : LaneIndex do
      (i < s.lane[l].count & s.lane[l].entry[i].held) -> s.lane[l].entry[i].ended = 0
    end
  end;

invariant "second packet-end of a context accepted before its load"
  forall c : Context do
    s.unloaded[c] <= 1
  end;

invariant "packet-ends loaded out of transfer order"
  !s.order_fault;

-- every unloaded packet-end waits in the sequencer's slots, the
-- pending queue or the input register, in transfer order
function queued_in_order(var st : State) : boolean;
var
  k : 0 .. CONTEXTS + BATCH_CONTEXTS + PENDING_DEPTH + 1;
begin
  k := 0;
  if st.loading then
    for i : Slot do
      if i >= st.slot & i < st.batch_count then
        if k >= st.order_count then
          return false;
        end;
        if st.order[k] != st.slots[i] then
          return false;
        end;
        k := k + 1;
      end;
    end;
  end;
  for i : PendingIndex do
    if i < st.pending_count then
      if k >= st.order_count then
        return false;
      end;
      if st.order[k] != st.pending_queue[i] then
        return false;
      end;
      k := k + 1;
    end;
  end;
  if st.end_held then
    if k >= st.order_count then
      return false;
    end;
    if st.order[k] != st.end_context then
      return false;
    end;
    k := k + 1;
  end;
  return k = st.order_count;
end;

invariant "pending packet-ends out of transfer order"
  queued_in_order(s);

-- a packet-end's flow tag is written at its release, before its batch
-- starts and after the previous packet of its context was loaded, and
-- tag writes are at least two cycles apart
invariant "flow tag written out of turn"
  !s.tag_fault;

invariant "pending flag disagrees with the packet-ends in flight"
  forall c : Context do
    s.pending[c] =
      ((s.unloaded[c] > 0 & !(s.end_fresh & s.end_context = c)) |
       (s.load_seen & s.load_seen_context = c))
  end;

-- From every state, some continuation empties the north strip.
liveness "traffic in flight can drain"
  empty(s);
