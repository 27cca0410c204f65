-- ---------------------------------------------------------------
-- partition.m  Partition vector pipeline, cycle by cycle
-- ---------------------------------------------------------------

-- ===============================================================
-- Pipeline choice
-- ===============================================================

-- Stages count core cycles after the beat's input register (stage 0).
-- An event writes its bank at WRITE_STAGE, a load reads the banks at
-- READ_STAGE and fills its slot one stage later, and a step compares
-- the slots at COMPARE_STAGE. LAST_STAGE is the deepest of these.
const
  WRITE_STAGE   : 2;
  READ_STAGE    : 2;
  COMPARE_STAGE : 3;
  LAST_STAGE    : 3;
  FORWARD_WRITE : true;
  FORWARD_CLEAR : false;

-- ===============================================================
-- Size
-- ===============================================================

const
  CONTEXTS  : 2;
  FRAGMENTS : 2;
  BANKS     : 1;
  SLOTS     : 2;
  STEPS     : 2;
  EPOCHS    : 2;

type
  Context   : 0 .. CONTEXTS - 1;
  Fragment  : 0 .. FRAGMENTS - 1;
  Bank      : 0 .. BANKS - 1;
  Slot      : 0 .. SLOTS - 1;
  SlotCount : 0 .. SLOTS;
  Stage     : 0 .. LAST_STAGE;
  Row       : 0 .. STEPS - 1;
  Epoch     : 0 .. EPOCHS - 1;
  Vector    : array [Fragment] of boolean;

  Operation : enum { IDLE, LOAD, STEP, FRAGMENT_WRITE };
  Phase     : enum { WAITING, LOADING, STEPPING };

  -- expect and epoch are not hardware: expect is the vector that the
  -- load must deliver, epoch numbers the batch of a load or step
  Beat : record
    event         : boolean;
    event_context : Context;
    fragment      : Fragment;
    hit           : boolean;
    op            : Operation;
    load_context  : Context;
    slot          : Slot;
    batch_start   : boolean;
    data          : Vector;
    expect        : Vector;
    epoch         : Epoch;
    count         : SlotCount;
  end;

  State : record
    pipe        : array [Stage] of Beat;
    bank        : array [Context] of Vector;
    valid       : array [Context] of array [Bank] of boolean;
    slot_valid  : array [Slot] of boolean;
    slot_epoch  : array [Slot] of Epoch;
    expected    : array [Context] of Vector;
    batch_slots : SlotCount;
    phase       : Phase;
    next_slot   : SlotCount;
    row         : Row;
    epoch       : Epoch;
  end;

var
  s : State;

-- ===============================================================
-- Helpers
-- ===============================================================

function bank_of(f : Fragment) : Bank;
begin
  return f % BANKS;
end;

procedure clear_beat(var b : Beat);
begin
  b.event := false;
  undefine b.event_context;
  undefine b.fragment;
  undefine b.hit;
  b.op := IDLE;
  undefine b.load_context;
  undefine b.slot;
  undefine b.batch_start;
  undefine b.data;
  undefine b.expect;
  undefine b.epoch;
  undefine b.count;
end;

-- drop what no later stage uses, so equal pipelines compare equal
procedure scrub(var b : Beat; k : Stage);
begin
  if b.event & k > WRITE_STAGE then
    b.event := false;
    undefine b.event_context;
    undefine b.fragment;
    undefine b.hit;
  end;
  if b.op = FRAGMENT_WRITE & k > 0 then
    b.op := IDLE;
    undefine b.fragment;
    end;
  if b.op = LOAD & k > READ_STAGE + 1 then
    b.op := IDLE;
    undefine b.load_context;
    undefine b.slot;
    undefine b.batch_start;
    undefine b.data;
    undefine b.expect;
    undefine b.epoch;
  end;
  if b.op = STEP & k > COMPARE_STAGE then
    b.op := IDLE;
    undefine b.epoch;
    undefine b.count;
  end;
end;

-- ===============================================================
-- One core clock cycle
-- ===============================================================

procedure cycle(var s : State; incoming : Beat);
var
  n          : State;
  b          : Beat;
  w          : Beat;
  r          : Beat;
  flag       : boolean;
  load_now   : boolean;
  event_now  : boolean;
  later      : boolean;
begin
  n := s;

  -- stage 0: the vector each load must see, in beat order
  b := s.pipe[0];
  if b.event & b.hit then
    n.expected[b.event_context][b.fragment] := true;
  end;
  if b.op = LOAD then
    b.expect := n.expected[b.load_context];
    for f : Fragment do
      n.expected[b.load_context][f] := false;
    end;
  end;
  n.pipe[0] := b;

  -- the write and read of this cycle, and which beat came first
  w := s.pipe[WRITE_STAGE];
  r := s.pipe[READ_STAGE];
  event_now := w.event & w.hit;
  load_now := r.op = LOAD;
  later := WRITE_STAGE < READ_STAGE;

  -- bank read port: old data on a same-edge collision
  if load_now then
    for f : Fragment do
      r.data[f] := s.valid[r.load_context][bank_of(f)] & s.bank[r.load_context][f];
    end;
    if FORWARD_WRITE & event_now & !later & w.event_context = r.load_context then
      r.data[w.fragment] := true;
    end;
    for f : Fragment do
      if r.data[f] != r.expect[f] then
        error "load vector differs from the hits of its own packet";
      end;
    end;
    undefine r.data;
    undefine r.expect;
    for k : Bank do
      n.valid[r.load_context][k] := false;
    end;
    n.pipe[READ_STAGE] := r;
  end;

  -- bank write port: masked write, or the whole row when its flag is clear
  if event_now then
    flag := s.valid[w.event_context][bank_of(w.fragment)];
    if FORWARD_CLEAR & load_now & later & r.load_context = w.event_context then
      flag := false;
    end;
    if flag then
      n.bank[w.event_context][w.fragment] := true;
    else
      for f : Fragment do
        if bank_of(f) = bank_of(w.fragment) then
          n.bank[w.event_context][f] := (f = w.fragment);
        end;
      end;
    end;
    if !(load_now & r.load_context = w.event_context) | (later & FORWARD_CLEAR) then
      n.valid[w.event_context][bank_of(w.fragment)] := true;
    end;
  end;

  -- slot fill, one stage after the read (the data is checked above)
  b := s.pipe[READ_STAGE + 1];
  if b.op = LOAD then
    if b.batch_start then
      for k : Slot do
        n.slot_valid[k] := false;
        undefine n.slot_epoch[k];
      end;
    end;
    n.slot_valid[b.slot] := true;
    n.slot_epoch[b.slot] := b.epoch;
  end;

  -- step compares every valid slot
  b := s.pipe[COMPARE_STAGE];
  if b.op = STEP then
    for k : Slot do
      if s.slot_valid[k] then
        if s.slot_epoch[k] != b.epoch | k >= b.count then
          error "step compares a slot that its batch did not load";
        end;
      elsif k < b.count then
        error "step skips a slot that its batch loaded";
      end;
    end;
  end;

  -- shift
  for k := LAST_STAGE to 1 by -1 do
    n.pipe[k] := n.pipe[k - 1];
    scrub(n.pipe[k], k);
  end;
  n.pipe[0] := incoming;

  s := n;
end;

-- ===============================================================
-- Reset
-- ===============================================================

-- The banks hold no reset. They start with every bit set, so a stale
-- bit that a load failed to mask would show.
startstate "reset"
  if WRITE_STAGE > LAST_STAGE | READ_STAGE + 1 > LAST_STAGE | COMPARE_STAGE > LAST_STAGE
     | WRITE_STAGE < 1 | READ_STAGE < 1 then
    error "stage constants do not fit LAST_STAGE";
  end;
  for k : Stage do
    clear_beat(s.pipe[k]);
  end;
  for c : Context do
    for f : Fragment do
      s.bank[c][f] := true;
    end;
    for k : Bank do
      s.valid[c][k] := false;
    end;
    for f : Fragment do
      s.expected[c][f] := false;
    end;
  end;
  for k : Slot do
    s.slot_valid[k] := false;
  end;
  undefine s.slot_epoch;
  s.batch_slots := 0;
  s.phase := WAITING;
  s.next_slot := 0;
  s.row := 0;
  s.epoch := 0;
end;

-- ===============================================================
-- Beats from the sequencer and the steering stage
-- ===============================================================

-- The fragment table is reduced to its hit result. An event that
-- misses changes nothing, so only hits are offered. Event 0 is none,
-- otherwise context and fragment. Choice 0 is an idle command, 1 a step, 2 a load and 3 a fragment
-- table access, which takes the event slot and changes no vector.
ruleset event : 0 .. CONTEXTS * FRAGMENTS;
        choice : 0 .. 3;
        context : Context do
rule "beat"
  (choice = 2 | context = 0) &
  (choice != 3 | event = 0) &
  (choice != 1 | s.phase != WAITING) &
  (choice != 2 | s.phase = WAITING | (s.phase = LOADING & s.next_slot < SLOTS))
==>
var
  b : Beat;
begin
  clear_beat(b);
  if event > 0 then
    b.event := true;
    b.event_context := (event - 1) / FRAGMENTS;
    b.fragment := (event - 1) % FRAGMENTS;
    b.hit := true;
  end;

  if choice = 1 then
    b.op := STEP;
    b.epoch := s.epoch;
    b.count := s.batch_slots;
    if s.phase = STEPPING & s.row = STEPS - 1 then
      s.phase := WAITING;
      s.row := 0;
    elsif s.phase = STEPPING then
      s.row := s.row + 1;
    elsif STEPS = 1 then
      s.phase := WAITING;
    else
      s.phase := STEPPING;
      s.row := 1;
    end;
    s.next_slot := 0;
  elsif choice = 2 then
    b.op := LOAD;
    b.load_context := context;
    if s.phase = WAITING then
      s.epoch := (s.epoch + 1) % EPOCHS;
      s.phase := LOADING;
      s.next_slot := 0;
    end;
    b.slot := s.next_slot;
    b.batch_start := s.next_slot = 0;
    b.epoch := s.epoch;
    s.next_slot := s.next_slot + 1;
    s.batch_slots := s.next_slot;
  else
    if choice = 3 then
      b.op := FRAGMENT_WRITE;
    end;
    if s.phase = LOADING then
      s.phase := STEPPING;
      s.row := 0;
      s.next_slot := 0;
    end;
  end;

  cycle(s, b);
end;
end;
