-- Pyroxene-L2C coherence protocol, message level

const
  CHANNEL_DEPTH: 2;
  QUEUE_DEPTH: 2;

type
  Core: scalarset(2);
  Line: scalarset(2);
  Way: scalarset(2);
  L1Way: scalarset(1);

  Command: enum { Fill, Store, Swap, Invalidate };

  Request: record
    command: Command;
    line: Line;
    way: L1Way;
  end;

  Port: record
    count: 0..1;
    entry: array [0..0] of Request;
  end;

  MessageKind: enum { FillData, SwapData, Done, ErrorResponse, Invalidation };

  -- stale is a checker field: the data was overwritten after it was read
  Message: record
    kind: MessageKind;
    line: Line;
    stale: boolean;
  end;

  Channel: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of Message;
  end;

  L1Entry: record
    valid: boolean;
    line: Line;
    stale: boolean;
  end;

  Blocking: enum { Running, WaitFill, WaitSwap };

  CoreState: record
    blocking: Blocking;
    line: Line;
    way: L1Way;
    posted: 0..1;
    l1: array [L1Way] of L1Entry;
  end;

  DuplicateTag: record
    valid: boolean;
    line: Line;
  end;

  TagEntry: record
    valid: boolean;
    line: Line;
    data: boolean;
  end;

  MissState: enum { Idle, Waiting, Sending, Reading, Complete, Filled, Failed };

  MissBuffer: record
    state: MissState;
    line: Line;
    way: Way;
    data: boolean;
  end;

  QueueEntry: record
    line: Line;
    data: boolean;
  end;

  WriteQueue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of QueueEntry;
  end;

  ReadReturn: record
    valid: boolean;
    data: boolean;
    fault: boolean;
  end;

  Slot: record
    active: boolean;
    line: Line;
    write: boolean;
    clears_dma: boolean;
    acks: array [Core] of boolean;
  end;

var
  ports: array [Core] of Port;
  to_core: array [Core] of Channel;
  cores: array [Core] of CoreState;
  duplicate: array [Core] of array [L1Way] of DuplicateTag;
  tags: array [Way] of TagEntry;
  miss: array [Core] of MissBuffer;
  queue: WriteQueue;
  returns: array [Core] of ReadReturn;
  slot: Slot;
  memory: array [Line] of boolean;

  -- checker state
  latest: array [Line] of boolean;
  dma_pending: array [Line] of boolean;

-- Queue helpers

procedure SendToCore(c: Core; kind: MessageKind; line: Line; stale: boolean);
begin
  assert to_core[c].count < CHANNEL_DEPTH "core channel overflow";
  to_core[c].entry[to_core[c].count].kind := kind;
  to_core[c].entry[to_core[c].count].line := line;
  to_core[c].entry[to_core[c].count].stale := stale;
  to_core[c].count := to_core[c].count + 1;
end;

procedure PopChannel(c: Core);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    to_core[c].entry[i] := to_core[c].entry[i+1];
  end;
  undefine to_core[c].entry[CHANNEL_DEPTH-1];
  to_core[c].count := to_core[c].count - 1;
end;

procedure PopPort(c: Core);
begin
  undefine ports[c].entry[0];
  ports[c].count := 0;
end;

procedure PushQueue(line: Line; data: boolean);
begin
  assert queue.count < QUEUE_DEPTH "write queue overflow";
  queue.entry[queue.count].line := line;
  queue.entry[queue.count].data := data;
  queue.count := queue.count + 1;
end;

procedure ClearMiss(m: Core);
begin
  miss[m].state := Idle;
  undefine miss[m].line;
  undefine miss[m].way;
  undefine miss[m].data;
end;

-- Predicates

function Fetching(m: Core): boolean;
begin
  return miss[m].state = Sending | miss[m].state = Reading | miss[m].state = Complete;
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
  return exists i: 0..QUEUE_DEPTH-1 do i < queue.count & queue.entry[i].line = line end;
end;


function PortWrites(line: Line): boolean;
begin
  return exists c: Core do
           ports[c].count > 0
           & ports[c].entry[0].line = line
           & (ports[c].entry[0].command = Store | ports[c].entry[0].command = Swap)
         end;
end;

function Eligible(c: Core): boolean;
begin
  if ports[c].count = 0
     | !(miss[c].state = Idle | miss[c].state = Filled | miss[c].state = Failed) then
    return false;
  end;
  if miss[c].state = Failed then
    return true;
  end;
  alias head: ports[c].entry[0] do
    if head.command = Store | head.command = Swap then
      return queue.count < QUEUE_DEPTH & !Holds(head.line);
    elsif head.command = Invalidate then
      return !Holds(head.line)
             & !(exists m: Core do miss[m].state = Filled & miss[m].line = head.line end);
    else
      return true;
    end;
  end;
end;

-- Write serialization

procedure MarkStale(writer: Core; line: Line);
begin
  for c: Core do
    if c != writer then
      for w: L1Way do
        if cores[c].l1[w].valid & cores[c].l1[w].line = line then
          cores[c].l1[w].stale := true;
        end;
      end;
      for i: 0..CHANNEL_DEPTH-1 do
        if i < to_core[c].count & to_core[c].entry[i].kind = FillData
           & to_core[c].entry[i].line = line then
          to_core[c].entry[i].stale := true;
        end;
      end;
    end;
  end;
end;

procedure SendInvalidations(owner: Core; line: Line);
var sharer: boolean;
begin
  for c: Core do
    if c != owner then
      sharer := false;
      for w: L1Way do
        if duplicate[c][w].valid & duplicate[c][w].line = line then
          sharer := true;
          duplicate[c][w].valid := false;
          undefine duplicate[c][w].line;
        end;
      end;
      if sharer then
        SendToCore(c, Invalidation, line, false);
        slot.acks[c] := true;
        slot.active := true;
      end;
    end;
  end;
end;

procedure EndSlot();
begin
  if slot.clears_dma then
    dma_pending[slot.line] := false;
  end;
  slot.active := false;
  undefine slot.line;
  undefine slot.write;
  undefine slot.clears_dma;
  for c: Core do
    slot.acks[c] := false;
  end;
end;

-- Core side

procedure DropCopy(c: Core; w: L1Way);
begin
  cores[c].l1[w].valid := false;
  undefine cores[c].l1[w].line;
  cores[c].l1[w].stale := false;
end;

procedure Issue(c: Core; command: Command; line: Line);
begin
  ports[c].entry[0].command := command;
  ports[c].entry[0].line := line;
  undefine ports[c].entry[0].way;
  ports[c].count := 1;
end;

ruleset c: Core; line: Line do
  rule "core stores"
    cores[c].blocking = Running & ports[c].count = 0 & cores[c].posted = 0
  ==>
  begin
    Issue(c, Store, line);
    cores[c].posted := 1;
  end;

  rule "core swaps"
    cores[c].blocking = Running & ports[c].count = 0 & cores[c].posted = 0
  ==>
  begin
    Issue(c, Swap, line);
    cores[c].blocking := WaitSwap;
    cores[c].line := line;
  end;

  -- Software drops its own copy before it asks for the others to go.
  rule "core invalidates"
    cores[c].blocking = Running & ports[c].count = 0 & cores[c].posted = 0
  ==>
  begin
    Issue(c, Invalidate, line);
    cores[c].posted := 1;
    for w: L1Way do
      if cores[c].l1[w].valid & cores[c].l1[w].line = line then
        DropCopy(c, w);
      end;
    end;
  end;
end;

-- The core stops using the way that a fill names when it sends the fill.
ruleset c: Core; line: Line; way: L1Way do
  rule "core fills"
    cores[c].blocking = Running & ports[c].count = 0 & cores[c].posted = 0
    & !(exists w: L1Way do cores[c].l1[w].valid & cores[c].l1[w].line = line end)
  ==>
  begin
    Issue(c, Fill, line);
    ports[c].entry[0].way := way;
    cores[c].blocking := WaitFill;
    cores[c].line := line;
    cores[c].way := way;
    DropCopy(c, way);
  end;
end;

ruleset c: Core do
  rule "core takes a message"
    to_core[c].count > 0
  ==>
  begin
    alias m: to_core[c].entry[0]; s: cores[c] do
      if m.kind = Invalidation then
        for w: L1Way do
          if s.l1[w].valid & s.l1[w].line = m.line then
            DropCopy(c, w);
          end;
        end;
        assert slot.active & slot.acks[c] "unexpected acknowledge";
        slot.acks[c] := false;
        if !(exists o: Core do slot.acks[o] end) then
          EndSlot();
        end;
      elsif m.kind = Done then
        assert s.posted > 0 "unexpected store or invalidate response";
        s.posted := s.posted - 1;
      elsif m.kind = FillData then
        assert s.blocking = WaitFill & s.line = m.line & s.posted = 0 "unexpected fill data";
        s.l1[s.way].valid := true;
        s.l1[s.way].line := m.line;
        s.l1[s.way].stale := m.stale;
        s.blocking := Running;
        undefine s.line;
        undefine s.way;
      elsif m.kind = SwapData then
        assert s.blocking = WaitSwap & s.line = m.line & s.posted = 0 "unexpected swap data";
        s.blocking := Running;
        undefine s.line;
      else
        assert s.blocking != Running & s.posted = 0 "unexpected error response";
        s.blocking := Running;
        undefine s.line;
        undefine s.way;
      end;
    end;
    PopChannel(c);
  end;
end;

-- L2 side

-- The slot runs t0 to t5 as one step and then waits for its acknowledges.
-- The victim is a free choice among the ways that other fetches have not
-- reserved, which covers any replacement order.
ruleset c: Core; victim: Way do
  rule "slot"
    !slot.active & Eligible(c)
    & !(exists m: Core do m != c & Reserves(m) & miss[m].way = victim end)
  ==>
  var hit: boolean;
      way: Way;
      line: Line;
      command: Command;
  begin
    line := ports[c].entry[0].line;
    command := ports[c].entry[0].command;
    hit := false;
    for w: Way do
      if tags[w].valid & tags[w].line = line then
        hit := true;
        way := w;
      end;
    end;

    if miss[c].state = Filled then
      ClearMiss(c);
    end;

    slot.line := line;
    slot.write := command = Store | command = Swap;
    slot.clears_dma := command = Invalidate & dma_pending[line];

    if miss[c].state = Failed then
      ClearMiss(c);
      SendToCore(c, ErrorResponse, line, false);
      PopPort(c);

    elsif command = Fill & hit then
      assert tags[way].data = latest[line] | dma_pending[line] "fill returns old data";
      duplicate[c][ports[c].entry[0].way].valid := true;
      duplicate[c][ports[c].entry[0].way].line := line;
      SendToCore(c, FillData, line, tags[way].data != latest[line]);
      PopPort(c);

    elsif command = Store then
      latest[line] := !latest[line];
      if hit then
        tags[way].data := latest[line];
      end;
      PushQueue(line, latest[line]);
      MarkStale(c, line);
      SendInvalidations(c, line);
      SendToCore(c, Done, line, false);
      PopPort(c);

    elsif command = Swap & hit then
      assert tags[way].data = latest[line] | dma_pending[line] "swap returns old data";
      latest[line] := !latest[line];
      tags[way].data := latest[line];
      PushQueue(line, latest[line]);
      MarkStale(c, line);
      SendInvalidations(c, line);
      SendToCore(c, SwapData, line, false);
      PopPort(c);

    elsif command = Invalidate then
      if hit then
        tags[way].valid := false;
        undefine tags[way].line;
        undefine tags[way].data;
      end;
      SendInvalidations(c, line);
      SendToCore(c, Done, line, false);
      PopPort(c);

    else
      if command = Swap then
        SendInvalidations(c, line);
      end;
      if exists m: Core do m != c & Fetching(m) & miss[m].line = line end then
        miss[c].state := Waiting;
        miss[c].line := line;
      else
        miss[c].state := Sending;
        miss[c].line := line;
        miss[c].way := victim;
        tags[victim].valid := false;
        undefine tags[victim].line;
        undefine tags[victim].data;
      end;
    end;

    if !slot.active then
      EndSlot();
    end;
  end;
end;

ruleset m: Core do
  -- The controller keeps one line's reads and writes in the order it takes
  -- them, so a read takes its data when it is accepted.
  rule "read request leaves"
    miss[m].state = Sending & !QueueHolds(miss[m].line)
  ==>
  begin
    miss[m].state := Reading;
    returns[m].valid := true;
    returns[m].data := memory[miss[m].line];
    returns[m].fault := false;
  end;

  rule "read fails"
    returns[m].valid & !returns[m].fault
  ==>
  begin
    returns[m].fault := true;
    undefine returns[m].data;
  end;

  rule "tag write"
    miss[m].state = Complete & !slot.active
  ==>
  begin
    assert miss[m].data = latest[miss[m].line] | dma_pending[miss[m].line] "old line allocated";
    tags[miss[m].way].valid := true;
    tags[miss[m].way].line := miss[m].line;
    tags[miss[m].way].data := miss[m].data;
    for w: Core do
      if miss[w].state = Waiting & miss[w].line = miss[m].line then
        ClearMiss(w);
      end;
    end;
    miss[m].state := Filled;
    undefine miss[m].data;
  end;

  rule "read data arrives"
    returns[m].valid
  ==>
  begin
    assert miss[m].state = Reading "unexpected read data";
    if returns[m].fault then
      for w: Core do
        if miss[w].state = Waiting & miss[w].line = miss[m].line then
          ClearMiss(w);
        end;
      end;
      ClearMiss(m);
      miss[m].state := Failed;
    else
      miss[m].state := Complete;
      miss[m].data := returns[m].data;
    end;
    returns[m].valid := false;
    undefine returns[m].data;
    undefine returns[m].fault;
  end;
end;

rule "write queue drains"
  queue.count > 0
==>
begin
  memory[queue.entry[0].line] := queue.entry[0].data;
  for i: 0..QUEUE_DEPTH-2 do
    queue.entry[i] := queue.entry[i+1];
  end;
  undefine queue.entry[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

-- Software keeps stores off a line while I/O writes it, and then invalidates it.
ruleset line: Line do
  rule "I/O writes memory"
    !dma_pending[line] & !PortWrites(line) & !QueueHolds(line)
    & !(slot.active & slot.line = line & slot.write)
  ==>
  begin
    memory[line] := !memory[line];
    latest[line] := memory[line];
    dma_pending[line] := true;
    for c: Core do
      for w: L1Way do
        if cores[c].l1[w].valid & cores[c].l1[w].line = line then
          cores[c].l1[w].stale := true;
        end;
      end;
      for i: 0..CHANNEL_DEPTH-1 do
        if i < to_core[c].count & to_core[c].entry[i].kind = FillData
           & to_core[c].entry[i].line = line then
          to_core[c].entry[i].stale := true;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for c: Core do
    ports[c].count := 0;
    undefine ports[c].entry;
    to_core[c].count := 0;
    undefine to_core[c].entry;
    cores[c].blocking := Running;
    undefine cores[c].line;
    undefine cores[c].way;
    cores[c].posted := 0;
    for w: L1Way do
      cores[c].l1[w].valid := false;
      undefine cores[c].l1[w].line;
      cores[c].l1[w].stale := false;
      duplicate[c][w].valid := false;
      undefine duplicate[c][w].line;
    end;
    ClearMiss(c);
    returns[c].valid := false;
    undefine returns[c].data;
    undefine returns[c].fault;
    slot.acks[c] := false;
  end;
  for w: Way do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine tags[w].data;
  end;
  queue.count := 0;
  undefine queue.entry;
  slot.active := false;
  undefine slot.line;
  undefine slot.write;
  undefine slot.clears_dma;
  for x: Line do
    memory[x] := false;
    latest[x] := false;
    dma_pending[x] := false;
  end;
end;

-- Properties

invariant "a line is valid in one way only"
  forall w: Way do
    forall v: Way do
      (w != v & tags[w].valid & tags[v].valid) -> tags[w].line != tags[v].line
    end
  end;

invariant "two misses never share a way"
  forall m: Core do
    forall n: Core do
      (m != n & Reserves(m) & Reserves(n)) -> miss[m].way != miss[n].way
    end
  end;

invariant "a waiting miss has a fetch to wait on"
  forall m: Core do
    miss[m].state = Waiting
    -> exists n: Core do n != m & Fetching(n) & miss[n].line = miss[m].line end
  end;

invariant "the L2 holds the last write"
  forall w: Way do
    tags[w].valid -> (tags[w].data = latest[tags[w].line] | dma_pending[tags[w].line])
  end;

invariant "memory holds the last write once the queue has drained"
  forall x: Line do
    !QueueHolds(x) -> memory[x] = latest[x]
  end;

invariant "no L1 keeps an overwritten line after the write completes"
  forall c: Core do
    forall w: L1Way do
      (cores[c].l1[w].valid & cores[c].l1[w].stale)
      -> (dma_pending[cores[c].l1[w].line]
          | (slot.active & slot.acks[c] & slot.line = cores[c].l1[w].line))
    end
  end;

liveness "every request completes"
  forall c: Core do
    ports[c].count = 0 & to_core[c].count = 0 & cores[c].blocking = Running
    & miss[c].state = Idle
  end
  & queue.count = 0 & !slot.active;
