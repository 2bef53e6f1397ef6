-- Pyroxene-L2C slot pipeline, cycle by cycle

const
  QUEUE_DEPTH: 2;
  CLEAR_DEPTH: 2;
  RUN_LIMIT: 2;

type
  Core: 0..1;
  Set: 0..1;
  Way: 0..1;
  Phase: 0..7;

  -- LineA, LineB and LineD share set 0 (bank 0), LineC is in set 1 (bank 1)
  Line: enum { LineA, LineB, LineC, LineD };

  Command: enum { Fill, Store, Swap, Invalidate };

-- make model edits these for each of its runs
const
  ESR_EN: false;
  DATA_ERRORS: false;
  MEMORY_ERRORS: false;
  SECOND_LINE: LineB;
  THIRD_LINE: LineA;
  NO_WRITES: false;

  ERRORS: DATA_ERRORS | MEMORY_ERRORS;

type

  CoreFlags: array [Core] of boolean;

  TagEntry: record
    valid: boolean;
    line: Line;
  end;

  TagWord: array [Way] of TagEntry;

  Head: record
    valid: boolean;
    command: Command;
    line: Line;
    age: 0..2;
    runs: 0..RUN_LIMIT;
  end;

  Op: record
    active: boolean;
    phase: Phase;
    owner: Core;
    command: Command;
    line: Line;
    failed: boolean;
    hit: boolean;
    way: Way;
    allocate: boolean;
    seen: TagWord;
    sharer: array [Core] of boolean;
    current: boolean;
    fault: boolean;
    rerun: boolean;
  end;

  MissState: enum { Idle, Waiting, Sending, Requested, Reading, Complete, Filled, Failed };

  MissBuffer: record
    state: MissState;
    line: Line;
    way: Way;
    current: boolean;
    beats: 0..2;
    fault: boolean;
  end;

  -- current: the copy holds the last write to its line
  Copy: record
    valid: boolean;
    line: Line;
    current: boolean;
  end;

  QueueEntry: record
    line: Line;
    last: boolean;
    held: boolean;
  end;

  LineClear: record
    set: Set;
    way: Way;
    line: Line;
    owner: Core;
  end;

var
  heads: array [Core] of Head;
  front: Op;
  tail: Op;
  chosen_valid: boolean;
  chosen: Core;
  pointer: Core;
  miss: array [Core] of MissBuffer;
  tags: array [Set] of TagWord;
  lru: array [Set] of Way;
  bank: array [Set] of array [Way] of boolean;
  duplicate: array [Core] of array [Set] of TagEntry;
  l1: array [Core] of array [Set] of Copy;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of QueueEntry;
  clear_count: 0..CLEAR_DEPTH;
  clears: array [0..CLEAR_DEPTH-1] of LineClear;
  beat_valid: boolean;
  beat_buffer: Core;
  beat_index: 0..1;
  beat_age: 0..1;
  read_valid: boolean;
  read_buffer: Core;
  memory: array [Line] of boolean;

-- Addresses

function SetOf(line: Line): Set;
begin
  if line = LineC then
    return 1;
  else
    return 0;
  end;
end;

-- Miss buffer predicates

function Fetching(m: Core): boolean;
begin
  return miss[m].state = Sending | miss[m].state = Requested
       | miss[m].state = Reading | miss[m].state = Complete;
end;

function Reserves(m: Core): boolean;
begin
  return Fetching(m) | miss[m].state = Filled;
end;

function Holds(line: Line): boolean;
begin
  return exists m: Core do
           (Fetching(m) | miss[m].state = Waiting) & miss[m].line = line
         end;
end;

function QueueHolds(line: Line): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].line = line end;
end;

function ClearPending(c: Core): boolean;
begin
  return exists i: 0..CLEAR_DEPTH-1 do i < clear_count & clears[i].owner = c end;
end;

-- Eligibility, from the state registered at the start of the cycle

function Granted(): 0..1;
begin
  if front.active & front.phase <= 2 & (front.command = Store | front.command = Swap) then
    return 1;
  else
    return 0;
  end;
end;

function Eligible(c: Core): boolean;
begin
  if !heads[c].valid | heads[c].age > 0 then
    return false;
  end;
  if (front.active & front.owner = c) | (tail.active & tail.owner = c & tail.phase <= 5) then
    return false;
  end;
  if !(miss[c].state = Idle | miss[c].state = Filled | miss[c].state = Failed) | ClearPending(c) then
    return false;
  end;
  if heads[c].command = Store | heads[c].command = Swap then
    return queue_count + Granted() < QUEUE_DEPTH & !Holds(heads[c].line);
  end;
  -- A filled buffer also keeps an invalidate of its line back, or the line
  -- could be dropped before the owner's rerun in every round.
  if heads[c].command = Invalidate then
    return !Holds(heads[c].line)
           & !(exists m: Core do miss[m].state = Filled & miss[m].line = heads[c].line end);
  end;
  return true;
end;

-- Queue helpers

procedure PushQueue(line: Line; held: boolean);
begin
  assert queue_count < QUEUE_DEPTH "write queue overflow";
  queue[queue_count].line := line;
  queue[queue_count].last := !held;
  queue[queue_count].held := held;
  queue_count := queue_count + 1;
end;

procedure RemoveQueue(i: 0..QUEUE_DEPTH-1);
begin
  for j: 0..QUEUE_DEPTH-2 do
    if j >= i then
      queue[j] := queue[j+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure QueueClear(op: Op);
begin
  assert clear_count < CLEAR_DEPTH "line clear queue overflow";
  clears[clear_count].set := SetOf(op.line);
  clears[clear_count].way := op.way;
  clears[clear_count].line := op.line;
  clears[clear_count].owner := op.owner;
  clear_count := clear_count + 1;
end;

procedure ClearMiss(m: Core);
begin
  miss[m].state := Idle;
  undefine miss[m].line;
  undefine miss[m].way;
  undefine miss[m].current;
  miss[m].beats := 0;
  miss[m].fault := false;
end;

procedure ReleaseWaiters(line: Line; failed: boolean);
begin
  for m: Core do
    if miss[m].state = Waiting & miss[m].line = line then
      ClearMiss(m);
      if failed then
        heads[m].runs := 0;
      end;
    end;
  end;
end;

procedure ClearOp(var op: Op);
begin
  op.active := false;
  undefine op.phase;
  undefine op.owner;
  undefine op.command;
  undefine op.line;
  undefine op.failed;
  undefine op.hit;
  undefine op.way;
  undefine op.allocate;
  undefine op.seen;
  undefine op.sharer;
  undefine op.current;
  undefine op.fault;
  undefine op.rerun;
end;

procedure DropCopy(c: Core; set: Set);
begin
  l1[c][set].valid := false;
  undefine l1[c][set].line;
  undefine l1[c][set].current;
end;

-- A write makes every other copy of its line old

procedure Overwrite(writer: Core; line: Line);
var set: Set;
begin
  set := SetOf(line);
  for w: Way do
    if (tags[set][w].valid & tags[set][w].line = line)
       | (exists m: Core do Reserves(m) & miss[m].line = line & miss[m].way = w end) then
      if !isundefined(bank[set][w]) then
        bank[set][w] := false;
      end;
    end;
  end;
  memory[line] := false;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].line = line then
      queue[i].last := false;
    end;
  end;
  for m: Core do
    if miss[m].state = Reading & miss[m].line = line then
      miss[m].current := false;
    end;
  end;
  for c: Core do
    if l1[c][set].valid & l1[c][set].line = line then
      l1[c][set].current := c = writer;
    end;
  end;
  if front.active & front.command = Fill & front.line = line & !isundefined(front.current) then
    front.current := false;
  end;
  if tail.active & tail.command = Fill & tail.line = line then
    tail.current := false;
  end;
end;

-- Victim choice

function Victim(owner: Core; set: Set; seen: TagWord): Way;
var excluded: array [Way] of boolean;
begin
  for w: Way do
    excluded[w] := exists m: Core do
                     m != owner & Reserves(m) & SetOf(miss[m].line) = set & miss[m].way = w
                   end;
  end;
  for w: Way do
    if !excluded[w] & !seen[w].valid then
      return w;
    end;
  end;
  if !excluded[lru[set]] then
    return lru[set];
  end;
  for w: Way do
    if !excluded[w] then
      return w;
    end;
  end;
  error "no way left for a miss";
end;

-- Op cycles

procedure Compare(var op: Op; failing: CoreFlags);
var set: Set;
begin
  set := SetOf(op.line);
  if !ERRORS then
    assert heads[op.owner].runs < RUN_LIMIT "request runs too often";
    heads[op.owner].runs := heads[op.owner].runs + 1;
  end;

  if miss[op.owner].state = Failed then
    op.failed := true;
    for c: Core do
      op.sharer[c] := false;
    end;
    ClearMiss(op.owner);
    return;
  end;
  if miss[op.owner].state = Filled then
    ClearMiss(op.owner);
  end;

  op.hit := false;
  for w: Way do
    if op.seen[w].valid & op.seen[w].line = op.line then
      op.hit := true;
      op.way := w;
    end;
  end;

  if op.hit & op.command != Invalidate then
    lru[set] := 1 - op.way;
  end;

  if op.command = Fill & op.hit then
    op.current := bank[set][op.way];
    assert op.current "fill returns old data";

  elsif op.command = Store then
    Overwrite(op.owner, op.line);
    PushQueue(op.line, false);

  elsif op.command = Swap & op.hit then
    assert bank[set][op.way] "swap returns old data";
    PushQueue(op.line, true);

  elsif op.command = Fill | op.command = Swap then
    op.rerun := true;
    if exists m: Core do m != op.owner & Fetching(m) & miss[m].line = op.line end then
      if exists m: Core do failing[m] & miss[m].line = op.line end then
        heads[op.owner].runs := 0;
      else
        miss[op.owner].state := Waiting;
        miss[op.owner].line := op.line;
      end;
    else
      op.allocate := true;
      op.way := Victim(op.owner, set, op.seen);
      miss[op.owner].state := Sending;
      miss[op.owner].line := op.line;
      miss[op.owner].way := op.way;
    end;
  end;
end;

procedure Advance(var op: Op; fault: boolean);
var set: Set;
begin
  set := SetOf(op.line);

  if op.phase = 3 & !op.failed then
    if op.allocate | (op.command = Invalidate & op.hit) then
      tags[set][op.way].valid := false;
      undefine tags[set][op.way].line;
      undefine bank[set][op.way];
    end;
    for c: Core do
      if op.sharer[c] then
        duplicate[c][set].valid := false;
        undefine duplicate[c][set].line;
      end;
    end;
    if op.command = Fill & op.hit then
      duplicate[op.owner][set].valid := true;
      duplicate[op.owner][set].line := op.line;
    end;

  elsif op.phase = 4 & !op.failed then
    for c: Core do
      if op.sharer[c] & l1[c][set].valid & l1[c][set].line = op.line then
        DropCopy(c, set);
      end;
    end;
    if op.command = Fill & op.hit & fault then
      op.fault := true;
      op.rerun := true;
      heads[op.owner].runs := 0;
      QueueClear(op);
    elsif op.command = Swap & op.hit then
      assert exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].held end
             "swap entry left the queue before its check";
      if fault then
        for i: 0..QUEUE_DEPTH-1 do
          if i < queue_count & queue[i].held then
            RemoveQueue(i);
          end;
        end;
        op.fault := true;
        op.rerun := true;
        heads[op.owner].runs := 0;
        QueueClear(op);
      else
        Overwrite(op.owner, op.line);
        for i: 0..QUEUE_DEPTH-1 do
          if i < queue_count & queue[i].held then
            queue[i].held := false;
            queue[i].last := true;
          end;
        end;
      end;
    end;

  elsif op.phase = 5 then
    if !op.failed & op.hit & !op.fault & (op.command = Store | op.command = Swap) then
      assert tags[set][op.way].valid & tags[set][op.way].line = op.line
             "store writes a way that does not hold its line";
      bank[set][op.way] := true;
    end;
    if !op.failed & op.command = Fill & op.hit & !op.fault & fault then
      op.fault := true;
      op.rerun := true;
      heads[op.owner].runs := 0;
      QueueClear(op);
    end;
    if !op.rerun then
      heads[op.owner].valid := false;
      undefine heads[op.owner].command;
      undefine heads[op.owner].line;
      heads[op.owner].runs := 0;
    end;

  elsif op.phase = 7 then
    l1[op.owner][set].valid := true;
    l1[op.owner][set].line := op.line;
    l1[op.owner][set].current := op.current;
  end;
end;

function UsesBank(op: Op; b: Set): boolean;
begin
  return op.active & SetOf(op.line) = b & (op.phase = 2 | op.phase = 3 | op.phase = 5);
end;

function Checks(op: Op): boolean;
begin
  return op.active & (op.phase = 4 | op.phase = 5) & !op.failed & op.hit & !op.fault
         & (op.command = Fill | (op.phase = 4 & op.command = Swap));
end;

function ClearsTag(op: Op): boolean;
begin
  return op.active & op.phase = 3 & !op.failed & (op.allocate | (op.command = Invalidate & op.hit));
end;

function WritesDuplicate(op: Op): boolean;
begin
  return op.active & op.phase = 3 & !op.failed
         & ((op.command = Fill & op.hit) | exists c: Core do op.sharer[c] end);
end;

-- Core side

-- A request offered while the buffer is empty is accepted at the end of
-- the coming cycle, so it becomes eligible two cycles on.
ruleset c: Core; command: Command; line: Line do
  rule "core sends a request"
    (line = LineA | line = SECOND_LINE | line = THIRD_LINE)
    & !(NO_WRITES & (command = Store | command = Swap))
    & !heads[c].valid & !(tail.active & tail.owner = c)
    & !(command = Fill & l1[c][SetOf(line)].valid & l1[c][SetOf(line)].line = line)
  ==>
  begin
    heads[c].valid := true;
    heads[c].command := command;
    heads[c].line := line;
    heads[c].age := 2;
    if command = Fill then
      DropCopy(c, SetOf(line));
    elsif command = Invalidate & l1[c][SetOf(line)].valid & l1[c][SetOf(line)].line = line then
      DropCopy(c, SetOf(line));
    end;
  end;
end;

-- One clock cycle. The inputs are the memory controller's ready signals, a
-- beat for one of the miss buffers, and at most one uncorrectable error in a
-- run (1: the beat carries mc_rdata_err, 2: a bank doubleword checked now).
ruleset read_ready: boolean; write_ready: boolean; beat_in: 0..2; fault: 0..2 do
  rule "clock"
    (read_ready -> read_valid)
    & (write_ready -> (queue_count > 0 & !queue[0].held))
    & (beat_in > 0 -> (!beat_valid & miss[beat_in-1].state = Reading & miss[beat_in-1].beats < 2))
    & (fault = 1 -> (MEMORY_ERRORS & beat_in > 0))
    & (fault = 2 -> (DATA_ERRORS & (Checks(front) | Checks(tail))))
  ==>
  var eligible: array [Core] of boolean;
      next_valid: boolean;
      next: Core;
      free: boolean;
      tag_write: boolean;
      opens: boolean;
      bank_busy: array [Set] of boolean;
      send_valid: boolean;
      send: Core;
      drain: boolean;
      write_beat: boolean;
      failing: CoreFlags;
      release: boolean;
      clear_pending: boolean;
      set: Set;
  begin
    -- decisions on registered state
    for c: Core do
      eligible[c] := Eligible(c);
    end;
    next_valid := false;
    for k: 1..2 do
      if !next_valid & eligible[(pointer + k) % 2] then
        next_valid := true;
        next := (pointer + k) % 2;
      end;
    end;

    free := !front.active;
    clear_pending := clear_count > 0;
    tag_write := (clear_pending | exists m: Core do miss[m].state = Complete end)
                 & (free | front.phase = 1);
    opens := free & !tag_write & chosen_valid;

    for b: Set do
      bank_busy[b] := UsesBank(front, b) | UsesBank(tail, b);
      assert !(UsesBank(front, b) & UsesBank(tail, b)) "two ops use one bank in a cycle";
    end;

    assert (opens ? 1 : 0) + (tag_write ? 1 : 0) + (ClearsTag(front) ? 1 : 0) + (ClearsTag(tail) ? 1 : 0) <= 1
           "tag arrays read and written in one cycle";
    assert !(opens & heads[chosen].command != Fill & (WritesDuplicate(front) | WritesDuplicate(tail)))
           "duplicate tags read and written in one cycle";

    send_valid := false;
    if !read_valid | read_ready then
      for m: Core do
        if !send_valid & miss[m].state = Sending & !QueueHolds(miss[m].line) then
          send_valid := true;
          send := m;
        end;
      end;
    end;

    drain := write_ready;

    write_beat := beat_valid & beat_age = 1 & !bank_busy[SetOf(miss[beat_buffer].line)];
    for m: Core do
      failing[m] := write_beat & beat_buffer = m & beat_index = 1 & miss[m].fault;
    end;


    -- memory write channel
    if drain then
      memory[queue[0].line] := queue[0].last;
      RemoveQueue(0);
    end;

    -- ops: the slot first, then the op still finishing under it
    release := false;
    if front.active then
      if front.phase = 2 then
        Compare(front, failing);
        undefine front.seen;
        set := SetOf(front.line);
        release := ESR_EN & !front.failed & front.hit
                   & (front.command = Store | front.command = Swap)
                   & !(exists c: Core do front.sharer[c] end)
                   & next_valid & SetOf(heads[next].line) != set;
      else
        Advance(front, fault = 2 & Checks(front));
      end;
    end;
    if tail.active then
      Advance(tail, fault = 2 & Checks(tail));
    end;

    -- tag-array writes, a line clear first
    if tag_write then
      if clear_pending then
        alias entry: clears[0] do
          assert tags[entry.set][entry.way].valid & tags[entry.set][entry.way].line = entry.line
                 "line clear finds another line";
          tags[entry.set][entry.way].valid := false;
          undefine tags[entry.set][entry.way].line;
          undefine bank[entry.set][entry.way];
          if front.active & SetOf(front.line) = entry.set then
            front.seen[entry.way] := tags[entry.set][entry.way];
          end;
        end;
        for i: 0..CLEAR_DEPTH-2 do
          clears[i] := clears[i+1];
        end;
        undefine clears[CLEAR_DEPTH-1];
        clear_count := clear_count - 1;
      else
        for m: Core do
          if tag_write & miss[m].state = Complete then
            tag_write := false;
            set := SetOf(miss[m].line);
            assert bank[set][miss[m].way] "old line allocated";
            tags[set][miss[m].way].valid := true;
            tags[set][miss[m].way].line := miss[m].line;
            if front.active & SetOf(front.line) = set then
              front.seen[miss[m].way] := tags[set][miss[m].way];
            end;
            ReleaseWaiters(miss[m].line, false);
            miss[m].state := Filled;
            undefine miss[m].current;
            miss[m].beats := 0;
          end;
        end;
      end;
    end;

    -- beat register
    if write_beat then
      alias m: miss[beat_buffer] do
        set := SetOf(m.line);
        assert !bank_busy[set] "fill beat and slot use one bank in a cycle";
        if !m.fault then
          assert !tags[set][m.way].valid "fill row written under a valid tag";
          if beat_index = 0 then
            bank[set][m.way] := m.current;
          end;
        end;
        if beat_index = 1 then
          if m.fault then
            ReleaseWaiters(m.line, true);
            ClearMiss(beat_buffer);
            m.state := Failed;
          else
            m.state := Complete;
          end;
        end;
      end;
      beat_valid := false;
      undefine beat_buffer;
      undefine beat_index;
      undefine beat_age;
    elsif beat_valid then
      beat_age := 1;
    end;
    if beat_in > 0 then
      alias m: miss[beat_in-1] do
        assert m.state = Reading "beat for a miss buffer that is not reading";
        beat_valid := true;
        beat_buffer := beat_in - 1;
        beat_index := m.beats;
        beat_age := 0;
        m.beats := m.beats + 1;
        if fault = 1 then
          m.fault := true;
        end;
      end;
    end;

    -- memory read channel
    if read_valid & read_ready then
      miss[read_buffer].state := Reading;
      miss[read_buffer].current := memory[miss[read_buffer].line];
      read_valid := false;
      undefine read_buffer;
    end;
    if send_valid then
      read_valid := true;
      read_buffer := send;
      miss[send].state := Requested;
    end;

    -- ops move on
    if tail.active then
      if tail.phase = 5 | tail.phase = 7 then
        ClearOp(tail);
      else
        tail.phase := tail.phase + 1;
      end;
    end;
    if front.active then
      if release | front.phase = 5 then
        if release | (!front.failed & front.command = Fill & front.hit & !front.fault) then
          assert !tail.active "two ops finishing at once";
          tail := front;
          tail.phase := front.phase + 1;
          if !release then
            undefine tail.way;
            undefine tail.hit;
            undefine tail.allocate;
            undefine tail.sharer;
            undefine tail.fault;
            undefine tail.rerun;
            undefine tail.failed;
          end;
        end;
        ClearOp(front);
      else
        front.phase := front.phase + 1;
      end;
    end;

    -- slot start and owner choice
    if opens then
      front.active := true;
      front.phase := 1;
      front.owner := chosen;
      front.command := heads[chosen].command;
      front.line := heads[chosen].line;
      set := SetOf(front.line);
      front.seen := tags[set];
      front.failed := false;
      front.allocate := false;
      front.fault := false;
      front.rerun := false;
      for c: Core do
        front.sharer[c] := front.command != Fill & c != chosen
                           & duplicate[c][set].valid & duplicate[c][set].line = front.line;
      end;
      pointer := chosen;
    end;
    chosen_valid := next_valid;
    if next_valid then
      chosen := next;
    else
      undefine chosen;
    end;

    -- ports
    for c: Core do
      if heads[c].valid & heads[c].age > 0 then
        heads[c].age := heads[c].age - 1;
      end;
    end;
  end;
end;

-- Reset

startstate
begin
  for c: Core do
    heads[c].valid := false;
    undefine heads[c].command;
    undefine heads[c].line;
    heads[c].age := 0;
    heads[c].runs := 0;
    ClearMiss(c);
    for s: Set do
      duplicate[c][s].valid := false;
      undefine duplicate[c][s].line;
      DropCopy(c, s);
    end;
  end;
  ClearOp(front);
  ClearOp(tail);
  chosen_valid := false;
  undefine chosen;
  pointer := 1;
  for s: Set do
    lru[s] := 0;
    for w: Way do
      tags[s][w].valid := false;
      undefine tags[s][w].line;
      undefine bank[s][w];
    end;
  end;
  queue_count := 0;
  undefine queue;
  clear_count := 0;
  undefine clears;
  beat_valid := false;
  undefine beat_buffer;
  undefine beat_index;
  undefine beat_age;
  read_valid := false;
  undefine read_buffer;
  for x: Line do
    memory[x] := true;
  end;
end;

-- Properties

invariant "a line is valid in one way only"
  forall s: Set do
    (tags[s][0].valid & tags[s][1].valid) -> tags[s][0].line != tags[s][1].line
  end;

invariant "two misses never share a way"
  (Reserves(0) & Reserves(1) & SetOf(miss[0].line) = SetOf(miss[1].line))
  -> miss[0].way != miss[1].way;

invariant "a waiting miss has a fetch to wait on"
  forall m: Core do
    miss[m].state = Waiting
    -> exists n: Core do n != m & Fetching(n) & miss[n].line = miss[m].line end
  end;

invariant "memory holds the last write once the queue has drained"
  forall x: Line do
    !QueueHolds(x) -> memory[x]
  end;

invariant "no L1 keeps an overwritten line after its invalidation"
  forall c: Core do
    forall s: Set do
      (l1[c][s].valid & !l1[c][s].current)
      -> ((front.active & front.line = l1[c][s].line & front.sharer[c]
           & (front.phase = 3 | front.phase = 4))
          | (tail.active & tail.line = l1[c][s].line & tail.sharer[c]
             & (tail.phase = 3 | tail.phase = 4)))
    end
  end;

liveness "every request completes"
  ERRORS
  | forall c: Core do
    !heads[c].valid & miss[c].state = Idle
  end
  & !front.active & !tail.active & queue_count = 0 & clear_count = 0
  & !beat_valid & !read_valid;
