-- the clock rule is one cycle, the other rules are inputs between clock edges
-- line l maps to set l % SET_COUNT
const
  HOST_COUNT: 2;
  LINE_COUNT: 3;
  SET_COUNT: 2;
  ENTRY_COUNT: 2;
  PORT_DEPTH: 1;
  MEMORY_DEPTH: 2;
  COMPLETION_DEPTH: 2;
  DMA_COMPLETION_DEPTH: 1;
  REQUEST_BUDGET: 5;

  -- header queues in rotation order
  REQUEST_QUEUE: 0;
  WRITE_QUEUE: 1;
  WRITEBACK_QUEUE: 2;
  DMA_QUEUE: 3;

  -- configuration
  NEXT_STEPPING: true;
  ROTATE_REFUSED: true;
  WITHHOLD_ACCEPT: true;
  WRITE_REGISTERS: 2;
  VICTIM_MASK: true;
  SNOOP_FENCE: true;

type
  Host: scalarset(HOST_COUNT);
  Entry: 0..ENTRY_COUNT-1;
  Line: 0..LINE_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  Port: 0..3;
  Slot: 0..1;

  Kind: enum { READ_SHARED, READ_OWN, HOST_WRITE, DMA_WRITE };
  Phase: enum { FREE, PIPELINE, WAITING, RETAKE, WRITING };
  SnoopState: enum { IDLE, TO_SEND, SENT, OWED, QUEUED, FLUSHED };

  Request: record
    kind: Kind;
    host: Host;
    line: Line;
    writeback: boolean;
    owner: Entry;
  end;

  PortQueue: record
    count: 0..PORT_DEPTH;
    slot: array [0..PORT_DEPTH-1] of Request;
  end;

  DirectoryWay: record
    valid: boolean;
    line: Line;
    present: array [Host] of boolean;
    exclusive: boolean;
  end;

  -- one way per set, so the victim mask and the held way are single bits
  TrackerEntry: record
    phase: Phase;
    stage: 1..4;
    settled: boolean;
    past: boolean;
    kind: Kind;
    host: Host;
    line: Line;
    writeback: boolean;
    owner: Entry;
    recall: boolean;
    holds: boolean;
    masked: boolean;
    read: DirectoryWay;
    snoop: array [Host] of SnoopState;
    fence: 0..COMPLETION_DEPTH;
  end;

  WriteRegister: record
    valid: boolean;
    due: 1..2;
    set: SetIndex;
    data: DirectoryWay;
    entry: Entry;
  end;

  Completion: record
    writeback: boolean;
    owner: Entry;
    host: Host;
  end;

var
  queue: array [Port] of PortQueue;
  candidateValid: boolean;
  candidatePort: Port;
  tracker: array [Entry] of TrackerEntry;
  directory: array [SetIndex] of DirectoryWay;
  writeRegister: array [Slot] of WriteRegister;
  wroteLastCycle: boolean;
  memoryCount: 0..MEMORY_DEPTH;
  memoryReserved: 0..MEMORY_DEPTH;
  completion: array [0..COMPLETION_DEPTH-1] of Completion;
  completionCount: 0..COMPLETION_DEPTH;
  completionReserved: 0..COMPLETION_DEPTH;
  dmaCount: 0..DMA_COMPLETION_DEPTH;
  dmaReserved: 0..DMA_COMPLETION_DEPTH;
  offered: 0..REQUEST_BUDGET;
  birspValid: boolean;
  birspEntry: Entry;
  birspHost: Host;

function SetOf(line: Line): SetIndex;
begin
  return line % SET_COUNT;
end;

function IsRead(kind: Kind): boolean;
begin
  return kind = READ_SHARED | kind = READ_OWN;
end;

function Live(e: Entry): boolean;
begin
  return tracker[e].phase != FREE;
end;

function FreeCount(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if !Live(e) then count := count + 1; endif;
  endfor;
  return count;
end;

function RetakeDemand(kind_memory: boolean; kind_dma: boolean): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if tracker[e].phase = RETAKE then
      if kind_memory then
        count := count + 1;
      elsif kind_dma then
        if tracker[e].kind = DMA_WRITE then count := count + 1; endif;
      else
        if tracker[e].kind != DMA_WRITE then count := count + 1; endif;
      endif;
    endif;
  endfor;
  return count;
end;

function MemoryRoom(extra: 0..ENTRY_COUNT): boolean;
begin
  return memoryCount + memoryReserved + extra < MEMORY_DEPTH;
end;

function CompletionRoom(kind: Kind; extra: 0..ENTRY_COUNT): boolean;
begin
  if kind = DMA_WRITE then
    return dmaCount + dmaReserved + extra < DMA_COMPLETION_DEPTH;
  endif;
  return completionCount + completionReserved + extra < COMPLETION_DEPTH;
end;

-- a read waiting for BIRsp holds the way it installed its host in
function Held(set: SetIndex): boolean;
begin
  return exists e: Entry do
    (tracker[e].phase = WAITING | tracker[e].phase = RETAKE) & tracker[e].holds & SetOf(tracker[e].line) = set
  endexists;
end;

function Waiting(line: Line; except: Entry): boolean;
begin
  return exists e: Entry do
    e != except & tracker[e].phase = WAITING & tracker[e].line = line
  endexists;
end;

-- accept terms: compare, free entry, places, withheld accept
function Blocks(e: Entry; r: Request): boolean;
begin
  if !Live(e) then return false; endif;
  if tracker[e].line = r.line & !(r.writeback & tracker[e].phase = WAITING) then return true; endif;
  return SetOf(tracker[e].line) = SetOf(r.line) & !tracker[e].settled;
end;

function Acceptable(r: Request): boolean;
begin
  if WITHHOLD_ACCEPT & wroteLastCycle then return false; endif;
  if FreeCount() = 0 then return false; endif;
  if exists e: Entry do Blocks(e, r) endexists then return false; endif;
  if !MemoryRoom(RetakeDemand(true, false)) then return false; endif;
  return CompletionRoom(r.kind, RetakeDemand(false, r.kind = DMA_WRITE));
end;

-- rotation over the ports that hold a header, the current port last
function Holding(p: Port; from: Port; taken: boolean): boolean;
begin
  if taken & p = from then return queue[p].count > 1; endif;
  return queue[p].count > 0;
end;

function HasNext(from: Port; taken: boolean): boolean;
begin
  return exists p: Port do Holding(p, from, taken) endexists;
end;

function NextPort(from: Port; taken: boolean): Port;
var p: Port;
begin
  for k: 1..4 do
    p := (from + k) % 4;
    if Holding(p, from, taken) then return p; endif;
  endfor;
  return from;
end;

function Quiescent(): boolean;
begin
  return (forall p: Port do queue[p].count = 0 endforall) &
         (forall e: Entry do !Live(e) endforall) &
         memoryCount = 0 & completionCount = 0 & dmaCount = 0 &
         !writeRegister[0].valid & !writeRegister[1].valid;
end;

function SameWay(a: DirectoryWay; b: DirectoryWay): boolean;
begin
  if a.valid != b.valid | a.exclusive != b.exclusive then return false; endif;
  if exists h: Host do a.present[h] != b.present[h] endexists then return false; endif;
  return !a.valid | a.line = b.line;
end;

procedure EmptyWay(var d: DirectoryWay);
begin
  undefine d;
  d.valid := false;
  d.exclusive := false;
  for h: Host do d.present[h] := false; endfor;
end;

procedure FreeEntry(e: Entry);
begin
  undefine tracker[e];
  tracker[e].phase := FREE;
end;

procedure PushCompletion(e: Entry);
begin
  if tracker[e].kind = DMA_WRITE then
    assert dmaCount < DMA_COMPLETION_DEPTH "DMA completion queue overflow";
    dmaCount := dmaCount + 1;
  else
    assert completionCount < COMPLETION_DEPTH "completion queue overflow";
    undefine completion[completionCount];
    completion[completionCount].writeback := tracker[e].writeback;
    if tracker[e].writeback then
      completion[completionCount].owner := tracker[e].owner;
      completion[completionCount].host := tracker[e].host;
    endif;
    completionCount := completionCount + 1;
  endif;
end;

-- places reserved at accept are used at the decision or given back
procedure Order(e: Entry; reserved: boolean);
begin
  if reserved then
    memoryReserved := memoryReserved - 1;
    if tracker[e].kind = DMA_WRITE then
      dmaReserved := dmaReserved - 1;
    else
      completionReserved := completionReserved - 1;
    endif;
  endif;
  assert memoryCount < MEMORY_DEPTH "memory queue overflow";
  memoryCount := memoryCount + 1;
  PushCompletion(e);
end;

procedure GiveBack(e: Entry);
begin
  memoryReserved := memoryReserved - 1;
  if tracker[e].kind = DMA_WRITE then
    dmaReserved := dmaReserved - 1;
  else
    completionReserved := completionReserved - 1;
  endif;
end;

procedure LoadWrite(e: Entry; set: SetIndex; data: DirectoryWay);
var done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & s < WRITE_REGISTERS & !writeRegister[s].valid then
      writeRegister[s].valid := true;
      writeRegister[s].due := 2;
      writeRegister[s].set := set;
      writeRegister[s].data := data;
      writeRegister[s].entry := e;
      done := true;
    endif;
  endfor;
  assert done "directory write register overrun";
end;

function AnySnoop(e: Entry): boolean;
begin
  return exists h: Host do tracker[e].snoop[h] != IDLE endexists;
end;

-- stage 6: the decision, from the tag data read three cycles earlier
procedure Decide(e: Entry; var wrote: boolean; start: array [SetIndex] of DirectoryWay;
                 pending: array [Slot] of WriteRegister);
var set: SetIndex;
    now: DirectoryWay;
    hit: boolean;
begin
  alias t: tracker[e] do
    set := SetOf(t.line);
    assert SameWay(t.read, start[set]) &
           !exists s: Slot do pending[s].valid & pending[s].set = set endexists
      "decision on a stale directory read";

    now := t.read;
    hit := now.valid & now.line = t.line;
    wrote := false;

    switch t.kind
    case READ_SHARED, READ_OWN:
      if hit then
        for g: Host do
          if g != t.host & now.present[g] & (t.kind = READ_OWN | now.exclusive) then
            t.snoop[g] := TO_SEND;
          endif;
        endfor;
        if AnySnoop(e) | t.kind = READ_OWN then
          EmptyWay(now);
          now.valid := true;
          now.line := t.line;
          now.present[t.host] := true;
          now.exclusive := t.kind = READ_OWN;
        else
          now.present[t.host] := true;
          now.exclusive := false;
        endif;
        if !SameWay(now, t.read) then
          LoadWrite(e, set, now);
          wrote := true;
        endif;
        if AnySnoop(e) then
          t.holds := true;
          GiveBack(e);
          t.phase := WAITING;
          t.fence := completionCount;
        else
          Order(e, true);
        endif;
      elsif now.valid & (t.masked & VICTIM_MASK) then
        -- every way is held, served without a copy
        Order(e, true);
      else
        if now.valid then
          assert !Held(set) "victim is a way held by a waiting read";
        endif;
        EmptyWay(now);
        now.valid := true;
        now.line := t.line;
        now.present[t.host] := true;
        now.exclusive := t.kind = READ_OWN;
        LoadWrite(e, set, now);
        wrote := true;
        Order(e, true);
        if t.read.valid then
          t.recall := true;
          t.line := t.read.line;
          for g: Host do
            if t.read.present[g] then t.snoop[g] := TO_SEND; endif;
          endfor;
          t.phase := WAITING;
          t.fence := completionCount;
        endif;
      endif;

    case HOST_WRITE, DMA_WRITE:
      if t.writeback & Waiting(t.line, e) then
        Order(e, true);
      else
        if hit then
          for g: Host do
            if now.present[g] & (t.kind = DMA_WRITE | g != t.host) then
              t.snoop[g] := TO_SEND;
            endif;
          endfor;
          EmptyWay(now);
          LoadWrite(e, set, now);
          wrote := true;
        endif;
        if AnySnoop(e) then
          GiveBack(e);
          t.phase := WAITING;
          t.fence := completionCount;
        else
          Order(e, true);
        endif;
      endif;
    endswitch;

    -- an entry ordered at its decision stays until its directory write is done
    if t.phase = PIPELINE & !wrote then
      FreeEntry(e);
    else
      if t.phase = PIPELINE then t.phase := WRITING; endif;
      t.settled := !wrote;
      undefine t.read;
      undefine t.masked;
      undefine t.stage;
    endif;
  endalias;
end;

procedure Birsp(e: Entry; h: Host);
begin
  tracker[e].snoop[h] := IDLE;
  if !AnySnoop(e) then
    if tracker[e].recall then
      if tracker[e].settled then
        FreeEntry(e);
      else
        -- the write register still names this entry, so it stays until the write
        tracker[e].phase := RETAKE;
      endif;
    else
      undefine tracker[e].fence;
      tracker[e].phase := RETAKE;
    endif;
  endif;
end;

-- one clock cycle
procedure Cycle(drain: boolean; writeback: boolean);
var accept: boolean;
    next_valid: boolean;
    next_port: Port;
    head: Request;
    wrote: boolean;
    snooped: boolean;
    fresh: Entry;
    past: boolean;
    masked: boolean;
    c: Completion;
    start: array [SetIndex] of DirectoryWay;
    pending: array [Slot] of WriteRegister;
begin
  start := directory;
  pending := writeRegister;

  -- accept and next candidate, from the registers
  accept := false;
  if candidateValid then
    head := queue[candidatePort].slot[0];
    accept := Acceptable(head);
    past := head.writeback &
            exists e: Entry do tracker[e].phase = WAITING & tracker[e].line = head.line endexists;
    masked := Held(SetOf(head.line));
    next_valid := HasNext(candidatePort, accept);
    next_port := NextPort(candidatePort, accept);
    -- an accept withheld by the directory write keeps its candidate, and the rotation waits
    if !accept & (!ROTATE_REFUSED | (WITHHOLD_ACCEPT & wroteLastCycle)) then
      next_valid := true;
      next_port := candidatePort;
    endif;
  else
    next_valid := HasNext(DMA_QUEUE, false);
    next_port := NextPort(DMA_QUEUE, false);
  endif;

  -- BISnp issue, one a cycle
  snooped := false;
  for e: Entry do
    for h: Host do
      if !snooped & tracker[e].phase = WAITING & tracker[e].snoop[h] = TO_SEND &
         (!SNOOP_FENCE | tracker[e].fence = 0) then
        snooped := true;
        if writeback then
          tracker[e].snoop[h] := OWED;
        else
          tracker[e].snoop[h] := SENT;
        endif;
      endif;
    endfor;
  endfor;

  -- the tag port takes either a read or the registered write
  for s: Slot do
    if writeRegister[s].valid & writeRegister[s].due = 1 then
      assert !exists e: Entry do tracker[e].phase = PIPELINE & tracker[e].stage = 1 endexists
        "tag read and directory write in one cycle";
    endif;
  endfor;

  -- registered directory write
  for s: Slot do
    if writeRegister[s].valid & writeRegister[s].due = 1 then
      directory[writeRegister[s].set] := writeRegister[s].data;
      alias t: tracker[writeRegister[s].entry] do
        if t.phase = WRITING | (t.phase = RETAKE & t.recall & !AnySnoop(writeRegister[s].entry)) then
          FreeEntry(writeRegister[s].entry);
        elsif t.phase != FREE then
          t.settled := true;
        endif;
      endalias;
      undefine writeRegister[s];
      writeRegister[s].valid := false;
    elsif writeRegister[s].valid then
      writeRegister[s].due := 1;
    endif;
  endfor;

  -- decision
  wrote := false;
  for e: Entry do
    if tracker[e].phase = PIPELINE & tracker[e].stage = 4 then
      Decide(e, wrote, start, pending);
    endif;
  endfor;

  -- tag read of the request accepted last cycle
  for e: Entry do
    if tracker[e].phase = PIPELINE & tracker[e].stage = 1 then
      tracker[e].read := start[SetOf(tracker[e].line)];
    endif;
  endfor;

  -- a request whose last BIRsp came in an earlier cycle takes its places again, ahead of new requests
  for e: Entry do
    if tracker[e].phase = RETAKE & !tracker[e].recall & MemoryRoom(0) & CompletionRoom(tracker[e].kind, 0) then
      Order(e, false);
      FreeEntry(e);
    endif;
  endfor;

  -- BIRsp input register
  if birspValid then
    Birsp(birspEntry, birspHost);
    birspValid := false;
    undefine birspEntry;
    undefine birspHost;
  endif;

  -- completion port and memory controller
  if drain then
    if completionCount > 0 then
      c := completion[0];
      for i: 0..COMPLETION_DEPTH - 1 do
        if i + 1 < COMPLETION_DEPTH then completion[i] := completion[i + 1]; endif;
      endfor;
      undefine completion[COMPLETION_DEPTH - 1];
      completionCount := completionCount - 1;
      if c.writeback then
        if tracker[c.owner].phase = WAITING & tracker[c.owner].snoop[c.host] = QUEUED then
          tracker[c.owner].snoop[c.host] := FLUSHED;
        endif;
      endif;
      for e: Entry do
        if tracker[e].phase = WAITING & tracker[e].fence > 0 then
          tracker[e].fence := tracker[e].fence - 1;
        endif;
      endfor;
    endif;
    if memoryCount > 0 then memoryCount := memoryCount - 1; endif;
    if dmaCount > 0 then dmaCount := dmaCount - 1; endif;
  endif;

  -- pipeline advance
  for e: Entry do
    if tracker[e].phase = PIPELINE then
      tracker[e].stage := tracker[e].stage + 1;
    endif;
  endfor;

  -- allocation, compared from the next cycle on
  if accept then
    for e: Entry do
      if !Live(e) then fresh := e; endif;
    endfor;
    undefine tracker[fresh];
    tracker[fresh].phase := PIPELINE;
    tracker[fresh].stage := 1;
    tracker[fresh].settled := false;
    tracker[fresh].past := past;
    tracker[fresh].kind := head.kind;
    if head.kind != DMA_WRITE then tracker[fresh].host := head.host; endif;
    tracker[fresh].line := head.line;
    tracker[fresh].writeback := head.writeback;
    if head.writeback then tracker[fresh].owner := head.owner; endif;
    tracker[fresh].recall := false;
    tracker[fresh].holds := false;
    tracker[fresh].masked := masked;
    for h: Host do tracker[fresh].snoop[h] := IDLE; endfor;
    memoryReserved := memoryReserved + 1;
    if head.kind = DMA_WRITE then
      dmaReserved := dmaReserved + 1;
    else
      completionReserved := completionReserved + 1;
    endif;
    for i: 0..PORT_DEPTH - 1 do
      if i + 1 < PORT_DEPTH then queue[candidatePort].slot[i] := queue[candidatePort].slot[i + 1]; endif;
    endfor;
    undefine queue[candidatePort].slot[PORT_DEPTH - 1];
    queue[candidatePort].count := queue[candidatePort].count - 1;
  endif;

  candidateValid := next_valid;
  if next_valid then candidatePort := next_port; else undefine candidatePort; endif;
  wroteLastCycle := wrote;
end;

function SnoopReady(): boolean;
begin
  return exists e: Entry do
    exists h: Host do
      tracker[e].phase = WAITING & tracker[e].snoop[h] = TO_SEND & (!SNOOP_FENCE | tracker[e].fence = 0)
    endexists
  endexists;
end;

function CanAnswer(e: Entry; h: Host): boolean;
begin
  return tracker[e].phase = WAITING & (tracker[e].snoop[h] = SENT | tracker[e].snoop[h] = FLUSHED) &
         !(birspValid & birspEntry = e & birspHost = h);
end;

function Drainable(): boolean;
begin
  return completionCount > 0 | memoryCount > 0 | dmaCount > 0;
end;

startstate "reset"
begin
  undefine queue;
  for p: Port do queue[p].count := 0; endfor;
  candidateValid := false;
  undefine candidatePort;
  for e: Entry do FreeEntry(e); endfor;
  for s: SetIndex do EmptyWay(directory[s]); endfor;
  undefine writeRegister;
  for s: Slot do writeRegister[s].valid := false; endfor;
  wroteLastCycle := false;
  memoryCount := 0;
  memoryReserved := 0;
  undefine completion;
  completionCount := 0;
  completionReserved := 0;
  dmaCount := 0;
  dmaReserved := 0;
  offered := 0;
  birspValid := false;
  undefine birspEntry;
  undefine birspHost;
end;

-- inputs between clock edges: headers enter a port queue that had room at the last edge, and
-- BIRsp fills the input register, one a cycle
procedure Arrive(port: Port; r: Request);
begin
  queue[port].slot[queue[port].count] := r;
  queue[port].count := queue[port].count + 1;
  if r.writeback then
    tracker[r.owner].snoop[r.host] := QUEUED;
  else
    offered := offered + 1;
  endif;
end;

ruleset own: boolean; h: Host; l: Line do
  rule "read arrives"
    queue[REQUEST_QUEUE].count < PORT_DEPTH & offered < REQUEST_BUDGET
  ==>
  var r: Request;
  begin
    undefine r;
    if own then r.kind := READ_OWN; else r.kind := READ_SHARED; endif;
    r.host := h;
    r.line := l;
    r.writeback := false;
    Arrive(REQUEST_QUEUE, r);
  end;

  rule "host write arrives"
    !own & queue[WRITE_QUEUE].count < PORT_DEPTH & offered < REQUEST_BUDGET
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := HOST_WRITE;
    r.host := h;
    r.line := l;
    r.writeback := false;
    Arrive(WRITE_QUEUE, r);
  end;
endruleset;

ruleset l: Line do
  rule "DMA write arrives"
    queue[DMA_QUEUE].count < PORT_DEPTH & offered < REQUEST_BUDGET
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := DMA_WRITE;
    r.line := l;
    r.writeback := false;
    Arrive(DMA_QUEUE, r);
  end;
endruleset;

ruleset e: Entry; g: Host do
  rule "writeback arrives"
    queue[WRITEBACK_QUEUE].count < PORT_DEPTH & tracker[e].phase = WAITING & tracker[e].snoop[g] = OWED
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := HOST_WRITE;
    r.host := g;
    r.line := tracker[e].line;
    r.writeback := true;
    r.owner := e;
    Arrive(WRITEBACK_QUEUE, r);
  end;

  rule "BIRsp arrives"
    !birspValid & CanAnswer(e, g)
  ==>
  begin
    birspValid := true;
    birspEntry := e;
    birspHost := g;
  end;
endruleset;

-- the host decides on a snoop sent in this cycle whether it writes back first
-- only one writeback is outstanding at a time, which keeps the tracker-full deadlock of the base design out of this model
function Writeback(): boolean;
begin
  return NEXT_STEPPING & SnoopReady() &
         !exists e: Entry do exists h: Host do
           tracker[e].phase = WAITING &
           (tracker[e].snoop[h] = OWED | tracker[e].snoop[h] = QUEUED | tracker[e].snoop[h] = FLUSHED)
         endexists endexists;
end;

ruleset drain: boolean; writeback: boolean do
  rule "clock"
    (drain -> Drainable()) & (writeback -> Writeback())
  ==>
  begin
    Cycle(drain, writeback);
  end;
endruleset;

invariant "one live request per line outside the exemption"
  forall x: Entry do
    forall y: Entry do
      (x != y & Live(x) & Live(y) & tracker[x].line = tracker[y].line) -> (tracker[x].past | tracker[y].past)
    endforall
  endforall;

liveness "requests drain" Quiescent();
