-- ---------------------------------------------------------------
-- ordering.m  Event and packet-end ordering in the north strip
-- ---------------------------------------------------------------

-- ===============================================================
-- Size
-- ===============================================================

const
  LANES         : 2;
  PARTITIONS    : 2;
  CONTEXTS      : 2;
  QUEUE_DEPTH   : 2;
  PENDING_DEPTH : 2;
  DRAIN_CYCLES  : 24;

type
  Lane         : 0 .. LANES - 1;
  Partition    : 0 .. PARTITIONS - 1;
  Context      : 0 .. CONTEXTS - 1;
  QueueCount   : 0 .. QUEUE_DEPTH;
  QueueIndex   : 0 .. QUEUE_DEPTH - 1;
  PendingCount : 0 .. PENDING_DEPTH;
  PendingIndex : 0 .. PENDING_DEPTH - 1;

  -- The age is not hardware. It counts the packet-ends of the event's
  -- context accepted in or after the event's own acceptance cycle, so
  -- the event belongs to the packet that the bank is collecting exactly
  -- when its age equals the number of unloaded packet-ends.
  Event : record
    valid      : boolean;
    context    : Context;
    partition  : Partition;
    generation : boolean;
    age        : 0 .. 1;
  end;

  Queue : record
    count : QueueCount;
    entry : array [QueueIndex] of Event;
  end;

  Pending : record
    count : PendingCount;
    entry : array [PendingIndex] of Context;
  end;

  EndRegister : record
    valid   : boolean;
    context : Context;
  end;

  State : record
    lane       : array [Lane] of Event;
    queue      : array [Lane] of array [Partition] of Queue;
    end_input  : EndRegister;
    pending    : Pending;
    generation : array [Context] of boolean;
    pending_flag : array [Context] of boolean;
  end;

var
  s : State;

-- ===============================================================
-- Helpers
-- ===============================================================

function is_pending(var st : State; c : Context) : boolean;
begin
  return st.pending_flag[c];
end;

-- the pending flag must agree with the packet-end register and queue
function pending_listed(var st : State; c : Context) : boolean;
begin
  if st.end_input.valid & st.end_input.context = c then
    return true;
  end;
  for i : PendingIndex do
    if i < st.pending.count & st.pending.entry[i] = c then
      return true;
    end;
  end;
  return false;
end;

function held(var st : State; e : Event) : boolean;
begin
  return e.valid & e.generation = st.generation[e.context] & is_pending(st, e.context);
end;

-- old-generation events of context c still in lane registers or queues
function old_in_flight(var st : State; c : Context) : boolean;
begin
  for l : Lane do
    if st.lane[l].valid & st.lane[l].context = c & st.lane[l].generation != st.generation[c] then
      return true;
    end;
    for p : Partition do
      for i : QueueIndex do
        if i < st.queue[l][p].count & st.queue[l][p].entry[i].context = c
           & st.queue[l][p].entry[i].generation != st.generation[c] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function unloaded(var st : State; c : Context) : 0 .. 1;
begin
  if is_pending(st, c) then
    return 1;
  end;
  return 0;
end;

procedure clear_event(var e : Event);
begin
  e.valid := false;
  undefine e.context;
  undefine e.partition;
  undefine e.generation;
  undefine e.age;
end;

procedure pop(var q : Queue; var e : Event);
begin
  if q.count = 0 then
    error "pop from an empty steering queue";
  end;
  e := q.entry[0];
  for i : QueueIndex do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    else
      clear_event(q.entry[i]);
    end;
  end;
  q.count := q.count - 1;
end;

procedure push(var q : Queue; e : Event);
begin
  if q.count = QUEUE_DEPTH then
    error "push into a full steering queue";
  end;
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure add_age(var e : Event; c : Context);
begin
  if e.valid & e.context = c then
    if e.age = 1 then
      error "second packet-end accepted while an event of the first is in flight";
    end;
    e.age := e.age + 1;
  end;
end;

-- ===============================================================
-- Reset
-- ===============================================================

startstate "reset"
  for l : Lane do
    clear_event(s.lane[l]);
    for p : Partition do
      s.queue[l][p].count := 0;
      for i : QueueIndex do
        clear_event(s.queue[l][p].entry[i]);
      end;
    end;
  end;
  s.end_input.valid := false;
  undefine s.end_input.context;
  s.pending.count := 0;
  undefine s.pending.entry;
  for c : Context do
    s.generation[c] := false;
    s.pending_flag[c] := false;
  end;
end;

-- ===============================================================
-- One core clock cycle
-- ===============================================================

-- Inputs per cycle: an offered event on each lane (offer 0 is none,
-- otherwise context and partition), an offered packet-end, whether
-- the batch controller can issue a load beat, and the round-robin
-- winner of each partition when both lanes have an event for it.

procedure cycle(var s : State;
                offer0 : 0 .. CONTEXTS * PARTITIONS;
                offer1 : 0 .. CONTEXTS * PARTITIONS;
                end_offer : 0 .. CONTEXTS;
                engine_free : boolean;
                winner0 : Lane;
                winner1 : Lane);
var
  n          : State;
  beat       : array [Partition] of Event;
  chosen     : Lane;
  load       : boolean;
  load_ctx   : Context;
  end_clear  : boolean;
  e          : Event;
  offer      : 0 .. CONTEXTS * PARTITIONS;
  end_taken  : boolean;
  end_ctx    : Context;
begin
  n := s;

  -- partition arbiters pop one event each into the beat
  for p : Partition do
    clear_event(beat[p]);
    if s.queue[0][p].count > 0 | s.queue[1][p].count > 0 then
      if s.queue[0][p].count = 0 then
        chosen := 1;
      elsif s.queue[1][p].count = 0 then
        chosen := 0;
      elsif p = 0 then
        chosen := winner0;
      else
        chosen := winner1;
      end;
      pop(n.queue[chosen][p], beat[p]);
    end;
  end;

  -- packet-end wait, counting events popped in this beat as gone
  end_clear := false;
  if s.end_input.valid then
    end_clear := true;
    for l : Lane do
      if s.lane[l].valid & s.lane[l].context = s.end_input.context
         & s.lane[l].generation != s.generation[s.end_input.context] then
        end_clear := false;
      end;
      for p : Partition do
        for i : QueueIndex do
          if i < n.queue[l][p].count & n.queue[l][p].entry[i].context = s.end_input.context
             & n.queue[l][p].entry[i].generation != s.generation[s.end_input.context] then
            end_clear := false;
          end;
        end;
      end;
    end;
  end;

  -- load beat: pending queue head, or the packet-end itself when the queue is empty
  load := false;
  if engine_free & s.pending.count > 0 then
    load := true;
    load_ctx := s.pending.entry[0];
    for i : PendingIndex do
      if i + 1 < s.pending.count then
        n.pending.entry[i] := s.pending.entry[i + 1];
      else
        undefine n.pending.entry[i];
      end;
    end;
    n.pending.count := n.pending.count - 1;
  elsif engine_free & s.pending.count = 0 & end_clear then
    load := true;
    load_ctx := s.end_input.context;
    n.end_input.valid := false;
    undefine n.end_input.context;
  end;

  if end_clear & n.end_input.valid & n.pending.count < PENDING_DEPTH then
    n.pending.entry[n.pending.count] := s.end_input.context;
    n.pending.count := n.pending.count + 1;
    n.end_input.valid := false;
    undefine n.end_input.context;
  end;

  -- bank writes of this beat, ordered before its load
  for p : Partition do
    if beat[p].valid then
      if beat[p].age != unloaded(s, beat[p].context) then
        error "event written into the vector of another packet";
      end;
    end;
  end;

  if load then
    if !is_pending(s, load_ctx) then
      error "load of a context with no packet-end";
    end;
    for l : Lane do
      if s.lane[l].valid & s.lane[l].context = load_ctx & s.lane[l].age = 1 then
        error "load issued while an event of its packet is in a lane register";
      end;
      for p : Partition do
        for i : QueueIndex do
          if i < n.queue[l][p].count & n.queue[l][p].entry[i].context = load_ctx
             & n.queue[l][p].entry[i].age = 1 then
            error "load issued while an event of its packet is in a steering queue";
          end;
        end;
      end;
    end;
  end;

  if load then
    n.pending_flag[load_ctx] := false;
  end;

  -- lane registers to steering queues; new-generation events wait for the load
  for l : Lane do
    if s.lane[l].valid then
      if !(held(s, s.lane[l]) & !(load & load_ctx = s.lane[l].context))
         & n.queue[l][s.lane[l].partition].count < QUEUE_DEPTH then
        push(n.queue[l][s.lane[l].partition], s.lane[l]);
        clear_event(n.lane[l]);
      end;
    end;
  end;

  -- packet-end acceptance: end_ready is low while the input register is
  -- full or the offered context is already pending
  end_taken := false;
  if end_offer > 0 then
    end_ctx := end_offer - 1;
    if !s.end_input.valid & !is_pending(s, end_ctx) then
      end_taken := true;
      n.end_input.valid := true;
      n.end_input.context := end_ctx;
      n.pending_flag[end_ctx] := true;
    end;
  end;

  -- event acceptance, with the generation before this cycle's toggle
  for l : Lane do
    if l = 0 then
      offer := offer0;
    else
      offer := offer1;
    end;
    if offer > 0 & !n.lane[l].valid then
      e.valid := true;
      e.context := (offer - 1) / PARTITIONS;
      e.partition := (offer - 1) % PARTITIONS;
      e.generation := s.generation[e.context];
      e.age := 0;
      n.lane[l] := e;
    end;
  end;

  if end_taken then
    n.generation[end_ctx] := !s.generation[end_ctx];
    for l : Lane do
      add_age(n.lane[l], end_ctx);
      for p : Partition do
        for i : QueueIndex do
          if i < n.queue[l][p].count then
            add_age(n.queue[l][p].entry[i], end_ctx);
          end;
        end;
      end;
    end;
  end;

  s := n;
end;

function empty(var st : State) : boolean;
begin
  if st.end_input.valid | st.pending.count > 0 then
    return false;
  end;
  for l : Lane do
    if st.lane[l].valid then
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

-- With no new input and a free batch engine, every event reaches its
-- bank and every packet-end its load within a bounded number of cycles.
function drains(st : State) : boolean;
var
  d : State;
begin
  d := st;
  for k : 0 .. DRAIN_CYCLES - 1 do
    if empty(d) then
      return true;
    end;
    cycle(d, 0, 0, 0, true, 0, 0);
  end;
  return empty(d);
end;

ruleset offer0 : 0 .. CONTEXTS * PARTITIONS;
        offer1 : 0 .. CONTEXTS * PARTITIONS;
        end_offer : 0 .. CONTEXTS;
        engine_free : boolean;
        winner0 : Lane;
        winner1 : Lane do
rule "cycle"
  (winner0 = 0 | (s.queue[0][0].count > 0 & s.queue[1][0].count > 0)) &
  (winner1 = 0 | (s.queue[0][1].count > 0 & s.queue[1][1].count > 0)) &
  (offer0 = 0 | !held(s, s.lane[0])) &
  (offer1 = 0 | !held(s, s.lane[1])) &
  (end_offer = 0 | (!s.end_input.valid & !is_pending(s, end_offer - 1))) &
  (!engine_free | s.end_input.valid | s.pending.count > 0)
==>
begin
  cycle(s, offer0, offer1, end_offer, engine_free, winner0, winner1);
end;
end;

-- ===============================================================
-- Properties
-- ===============================================================

invariant "pending flag disagrees with the packet-end queue"
  forall c : Context do
    s.pending_flag[c] = pending_listed(s, c)
  end;

invariant "old-generation event outlived its load"
  forall c : Context do
    old_in_flight(s, c) -> is_pending(s, c)
  end;

invariant "held event of the ending packet"
  forall l : Lane do
    held(s, s.lane[l]) -> s.lane[l].age = 0
  end;

invariant "event age disagrees with its generation"
  forall l : Lane do
    s.lane[l].valid -> ((s.lane[l].age = 1) = (s.lane[l].generation != s.generation[s.lane[l].context]))
  end;

invariant "no deadlock: traffic in flight does not drain"
  drains(s);
