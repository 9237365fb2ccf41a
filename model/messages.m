-- line l maps to set l % SET_COUNT
const
  HOST_COUNT: 2;
  LINE_COUNT: 2;
  SET_COUNT: 1;
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;
  VALUE_COUNT: 2;
  PORT_DEPTH: 1;
  MEMORY_DEPTH: 1;
  COMPLETION_DEPTH: 1;
  DMA_OUTSTANDING: 1;

  -- configuration
  NEXT_STEPPING: false;
  RESERVE: 0;
  -- host writes within the reserve: 0 not held, 1 held unless a waiting entry has their line,
  -- 2 ordinary writes held and writebacks taken
  RESERVE_WRITES: 2;
  SHARED_WRITE_QUEUE: false;
  EXEMPT_ANY_WRITE: false;
  EVICTION_HOLDS_BIRSP: false;
  VOLUNTARY_WRITES: true;
  OWNED_WRITES: false;
  SNOOP_FENCE: true;
  VICTIM_MASK: true;
  EXEMPT_WRITE_VISIBLE: false;

type
  Host: scalarset(HOST_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Value: scalarset(VALUE_COUNT);
  Line: 0..LINE_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  Way: 0..WAY_COUNT-1;

  Port: enum { REQUEST_PORT, WRITE_PORT, WRITEBACK_PORT, DMA_PORT };
  Kind: enum { READ_SHARED, READ_OWN, CLEAN_EVICT, HOST_WRITE, DMA_WRITE };
  Grant: enum { CMP, CMP_S, CMP_E };
  CacheState: enum { INVALID, SHARED, EXCLUSIVE };
  SnoopState: enum { IDLE, TO_SEND, SENT };
  Phase: enum { FREE, WAITING, RETAKE };
  HostSnoop: enum { NONE, PENDING, WRITTEN };

  Request: record
    kind: Kind;
    host: Host;
    line: Line;
    value: Value;
    writeback: boolean;
    answer: boolean;
  end;

  PortQueue: record
    count: 0..PORT_DEPTH;
    slot: array [0..PORT_DEPTH-1] of Request;
  end;

  -- a recall entry keeps the read's kind and host but carries the victim line
  TrackerEntry: record
    phase: Phase;
    recall: boolean;
    kind: Kind;
    host: Host;
    line: Line;
    value: Value;
    writeback: boolean;
    answer: boolean;
    grant: Grant;
    holds: boolean;
    way: Way;
    snoop: array [Host] of SnoopState;
    fence: 0..COMPLETION_DEPTH;
  end;

  DirectoryWay: record
    valid: boolean;
    line: Line;
    present: array [Host] of boolean;
    exclusive: boolean;
  end;

  MemoryRequest: record
    write: boolean;
    line: Line;
    value: Value;
    host: Host;
  end;

  Completion: record
    host: Host;
    line: Line;
    grant: Grant;
    answer: boolean;
  end;

  HostLine: record
    state: CacheState;
    value: Value;
    snoop: HostSnoop;
    entry: Entry;
    data: Value;
  end;

  HostRequest: record
    active: boolean;
    kind: Kind;
    line: Line;
    writeback: boolean;
    granted: boolean;
    grant: Grant;
    loaded: boolean;
    data: Value;
    invalidated: boolean;
  end;

var
  port: array [Port] of PortQueue;
  tracker: array [Entry] of TrackerEntry;
  directory: array [SetIndex] of array [Way] of DirectoryWay;
  memoryQueue: array [0..MEMORY_DEPTH-1] of MemoryRequest;
  memoryCount: 0..MEMORY_DEPTH;
  completionQueue: array [0..COMPLETION_DEPTH-1] of Completion;
  completionCount: 0..COMPLETION_DEPTH;
  dmaOutstanding: 0..DMA_OUTSTANDING;
  cache: array [Host] of array [Line] of HostLine;
  pending: array [Host] of HostRequest;
  memory: array [Line] of Value;
  ordered: array [Line] of Value;

-- helpers

function SetOf(line: Line): SetIndex;
begin
  return line % SET_COUNT;
end;

function IsRead(kind: Kind): boolean;
begin
  return kind = READ_SHARED | kind = READ_OWN;
end;

function NeedsMemory(kind: Kind): boolean;
begin
  return kind != CLEAN_EVICT;
end;

function NeedsCompletion(kind: Kind): boolean;
begin
  return kind != DMA_WRITE;
end;

function FreeEntries(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if tracker[e].phase = FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function Waiting(line: Line): boolean;
begin
  return exists e: Entry do tracker[e].phase = WAITING & tracker[e].line = line endexists;
end;

function SnoopPending(h: Host; line: Line): boolean;
begin
  return exists e: Entry do
    tracker[e].phase = WAITING & tracker[e].line = line & tracker[e].snoop[h] != IDLE
  endexists;
end;

-- a host that upgrades from shared keeps its copy until the grant arrives
function Upgrading(h: Host; line: Line): boolean;
begin
  return pending[h].active & pending[h].kind = READ_OWN & pending[h].line = line;
end;

function Listed(h: Host; line: Line): boolean;
begin
  return exists w: Way do
    directory[SetOf(line)][w].valid & directory[SetOf(line)][w].line = line & directory[SetOf(line)][w].present[h]
  endexists;
end;

function Hit(line: Line): boolean;
begin
  return exists w: Way do
    directory[SetOf(line)][w].valid & directory[SetOf(line)][w].line = line
  endexists;
end;

-- a way is held by a read that installed its host and waits for BIRsp
function Held(set: SetIndex; w: Way): boolean;
begin
  return exists e: Entry do
    tracker[e].phase != FREE & tracker[e].holds & tracker[e].way = w & SetOf(tracker[e].line) = set
  endexists;
end;

function Usable(set: SetIndex; w: Way): boolean;
begin
  return !VICTIM_MASK | !Held(set, w);
end;

function HasEmpty(set: SetIndex): boolean;
begin
  return exists w: Way do !directory[set][w].valid endexists;
end;

-- the victim choice: first empty way, else any way no live entry holds (covers the rotating pointer)
function LegalWay(r: Request; w: Way): boolean;
var set: SetIndex;
begin
  set := SetOf(r.line);
  if !IsRead(r.kind) | Hit(r.line) then
    return w = 0;
  endif;
  if HasEmpty(set) then
    for x: Way do
      if !directory[set][x].valid then return w = x; endif;
    endfor;
  endif;
  if exists x: Way do Usable(set, x) endexists then
    return Usable(set, w);
  endif;
  return w = 0;
end;

function RetakeMemory(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if tracker[e].phase = RETAKE & NeedsMemory(tracker[e].kind) then count := count + 1; endif;
  endfor;
  return count;
end;

function RetakeCompletion(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if tracker[e].phase = RETAKE & NeedsCompletion(tracker[e].kind) then count := count + 1; endif;
  endfor;
  return count;
end;

function Places(kind: Kind; memory_extra: 0..ENTRY_COUNT; completion_extra: 0..ENTRY_COUNT): boolean;
begin
  if NeedsMemory(kind) & memoryCount + memory_extra >= MEMORY_DEPTH then return false; endif;
  if NeedsCompletion(kind) & completionCount + completion_extra >= COMPLETION_DEPTH then return false; endif;
  return true;
end;

-- a host write that passes an entry waiting for BIRsp
function Exempt(kind: Kind; writeback: boolean): boolean;
begin
  return kind = HOST_WRITE & (writeback | EXEMPT_ANY_WRITE);
end;

-- accept terms of the tracker
function Blocked(r: Request): boolean;
begin
  return exists e: Entry do
    tracker[e].phase != FREE & tracker[e].line = r.line &
    !(Exempt(r.kind, r.writeback) & tracker[e].phase = WAITING)
  endexists;
end;

function ReserveAllows(r: Request): boolean;
var free: 0..ENTRY_COUNT;
begin
  free := FreeEntries();
  if free = 0 then return false; endif;
  if free > RESERVE | r.kind = CLEAN_EVICT then return true; endif;
  if r.kind = HOST_WRITE & RESERVE_WRITES = 1 then return Waiting(r.line); endif;
  if r.kind = HOST_WRITE & RESERVE_WRITES = 2 then return r.writeback; endif;
  return r.kind = HOST_WRITE;
end;

function Acceptable(r: Request): boolean;
begin
  return !Blocked(r) & ReserveAllows(r) &
         Places(r.kind, RetakeMemory(), RetakeCompletion());
end;

function Quiescent(): boolean;
begin
  return (forall p: Port do port[p].count = 0 endforall) &
         (forall e: Entry do tracker[e].phase = FREE endforall) &
         memoryCount = 0 & completionCount = 0 & dmaOutstanding = 0 &
         (forall h: Host do
            !pending[h].active &
            (forall l: Line do cache[h][l].snoop = NONE endforall)
          endforall);
end;

-- queues

function WritePort(writeback: boolean): Port;
begin
  if writeback & !SHARED_WRITE_QUEUE then return WRITEBACK_PORT; endif;
  return WRITE_PORT;
end;

procedure PushPort(p: Port; r: Request);
begin
  assert port[p].count < PORT_DEPTH "port queue overflow";
  port[p].slot[port[p].count] := r;
  port[p].count := port[p].count + 1;
end;

procedure PopPort(p: Port);
begin
  for i: 0..PORT_DEPTH - 1 do
    if i + 1 < PORT_DEPTH then port[p].slot[i] := port[p].slot[i + 1]; endif;
  endfor;
  port[p].count := port[p].count - 1;
  undefine port[p].slot[PORT_DEPTH - 1];
end;

procedure PushRead(line: Line; h: Host);
begin
  assert memoryCount < MEMORY_DEPTH "memory queue overflow";
  memoryQueue[memoryCount].write := false;
  memoryQueue[memoryCount].line := line;
  memoryQueue[memoryCount].host := h;
  memoryCount := memoryCount + 1;
end;

-- the data of a next-stepping host's writeback was written while the host held the line, and is
-- already the line's last write
procedure PushWrite(line: Line; value: Value; written: boolean);
begin
  assert memoryCount < MEMORY_DEPTH "memory queue overflow";
  memoryQueue[memoryCount].write := true;
  memoryQueue[memoryCount].line := line;
  memoryQueue[memoryCount].value := value;
  memoryCount := memoryCount + 1;
  if !written then ordered[line] := value; endif;
end;

procedure PushCompletion(h: Host; line: Line; grant: Grant; answer: boolean);
begin
  assert completionCount < COMPLETION_DEPTH "completion queue overflow";
  completionQueue[completionCount].host := h;
  completionQueue[completionCount].line := line;
  completionQueue[completionCount].grant := grant;
  completionQueue[completionCount].answer := answer;
  completionCount := completionCount + 1;
end;

procedure FreeEntry(e: Entry);
begin
  undefine tracker[e];
  tracker[e].phase := FREE;
end;

-- a write is ordered only when no other host can still read the old data
procedure CheckVisible(e: Entry; exempt: boolean);
begin
  if !exempt | EXEMPT_WRITE_VISIBLE then
    for g: Host do
      if tracker[e].kind = DMA_WRITE then
        assert cache[g][tracker[e].line].state = INVALID "DMA write ordered while a host holds the line";
      elsif g != tracker[e].host then
        assert cache[g][tracker[e].line].state = INVALID "host write ordered while another host holds the line";
      endif;
    endfor;
  endif;
end;

-- memory queue entry and completion of one request
procedure Order(e: Entry; exempt: boolean);
begin
  alias t: tracker[e] do
    assert forall x: Entry do
      x = e | tracker[x].phase = FREE | tracker[x].line != t.line | (exempt & tracker[x].phase = WAITING)
    endforall "request ordered past a live entry of its line";

    switch t.kind
    case READ_SHARED, READ_OWN:
      PushRead(t.line, t.host);
      PushCompletion(t.host, t.line, t.grant, false);
    case CLEAN_EVICT:
      PushCompletion(t.host, t.line, CMP, false);
    case HOST_WRITE:
      CheckVisible(e, exempt);
      PushWrite(t.line, t.value, NEXT_STEPPING & t.writeback);
      PushCompletion(t.host, t.line, CMP, t.answer);
    case DMA_WRITE:
      CheckVisible(e, false);
      PushWrite(t.line, t.value, false);
      dmaOutstanding := dmaOutstanding - 1;
    endswitch;
  endalias;
end;

function AnySnoop(e: Entry): boolean;
begin
  return exists h: Host do tracker[e].snoop[h] != IDLE endexists;
end;

-- places are given back while the entry waits
procedure StartWaiting(e: Entry);
begin
  tracker[e].phase := WAITING;
  tracker[e].fence := completionCount;
end;

procedure EmptyWay(set: SetIndex; w: Way);
begin
  undefine directory[set][w];
  directory[set][w].valid := false;
  directory[set][w].exclusive := false;
  for g: Host do directory[set][w].present[g] := false; endfor;
end;

procedure Install(set: SetIndex; w: Way; line: Line; h: Host; exclusive: boolean);
begin
  EmptyWay(set, w);
  directory[set][w].valid := true;
  directory[set][w].line := line;
  directory[set][w].present[h] := true;
  directory[set][w].exclusive := exclusive;
end;

-- the decision, taken in the step that accepts
procedure Decide(e: Entry; w: Way);
var set: SetIndex;
    hit: boolean;
    found: Way;
    victim: DirectoryWay;
begin
  alias t: tracker[e] do
    set := SetOf(t.line);
    hit := false;
    for x: Way do
      if directory[set][x].valid & directory[set][x].line = t.line then
        hit := true;
        found := x;
      endif;
    endfor;

    switch t.kind
    case READ_SHARED, READ_OWN:
      if t.kind = READ_OWN then t.grant := CMP_E; else t.grant := CMP_S; endif;
      if hit then
        alias d: directory[set][found] do
          for g: Host do
            if g != t.host & d.present[g] & (t.kind = READ_OWN | d.exclusive) then
              t.snoop[g] := TO_SEND;
            endif;
          endfor;
          if AnySnoop(e) then
            Install(set, found, t.line, t.host, t.kind = READ_OWN);
            t.holds := true;
            t.way := found;
            StartWaiting(e);
          else
            if t.kind = READ_OWN then
              Install(set, found, t.line, t.host, true);
            else
              d.present[t.host] := true;
              d.exclusive := false;
            endif;
            Order(e, false);
            FreeEntry(e);
          endif;
        endalias;
      elsif !(exists x: Way do !directory[set][x].valid | Usable(set, x) endexists) then
        -- every way of a full set is held, so the read is served without a copy
        t.grant := CMP;
        Order(e, false);
        FreeEntry(e);
      else
        victim := directory[set][w];
        Install(set, w, t.line, t.host, t.kind = READ_OWN);
        Order(e, false);
        if victim.valid then
          t.recall := true;
          t.line := victim.line;
          undefine t.grant;
          for g: Host do
            if victim.present[g] then t.snoop[g] := TO_SEND; endif;
          endfor;
          StartWaiting(e);
        else
          FreeEntry(e);
        endif;
      endif;

    case CLEAN_EVICT:
      if hit & directory[set][found].present[t.host] then
        directory[set][found].present[t.host] := false;
        if forall g: Host do !directory[set][found].present[g] endforall then
          EmptyWay(set, found);
        endif;
      endif;
      Order(e, false);
      FreeEntry(e);

    case HOST_WRITE, DMA_WRITE:
      if Exempt(t.kind, t.writeback) & Waiting(t.line) then
        Order(e, true);
        FreeEntry(e);
      else
        if hit then
          for g: Host do
            if directory[set][found].present[g] & (t.kind = DMA_WRITE | g != t.host) then
              t.snoop[g] := TO_SEND;
            endif;
          endfor;
          EmptyWay(set, found);
        endif;
        if AnySnoop(e) then
          StartWaiting(e);
        else
          Order(e, false);
          FreeEntry(e);
        endif;
      endif;
    endswitch;
  endalias;
end;

procedure Birsp(h: Host; e: Entry);
begin
  assert tracker[e].phase = WAITING & tracker[e].snoop[h] = SENT "BIRsp matches no snoop";
  tracker[e].snoop[h] := IDLE;
  if !AnySnoop(e) then
    if tracker[e].recall then
      FreeEntry(e);
    else
      undefine tracker[e].fence;
      tracker[e].phase := RETAKE;
    endif;
  endif;
end;

procedure Issue(h: Host; kind: Kind; line: Line);
var r: Request;
begin
  undefine r;
  r.kind := kind;
  r.host := h;
  r.line := line;
  r.writeback := false;
  r.answer := false;
  PushPort(REQUEST_PORT, r);
  undefine pending[h];
  pending[h].active := true;
  pending[h].kind := kind;
  pending[h].line := line;
  pending[h].writeback := false;
  pending[h].granted := false;
  pending[h].loaded := false;
  pending[h].invalidated := false;
end;

procedure IssueWrite(h: Host; line: Line; value: Value; writeback: boolean; answer: boolean);
var r: Request;
begin
  r.kind := HOST_WRITE;
  r.host := h;
  r.line := line;
  r.value := value;
  r.writeback := writeback;
  r.answer := answer;
  PushPort(WritePort(writeback), r);
  if !answer then
    undefine pending[h];
    pending[h].active := true;
    pending[h].kind := HOST_WRITE;
    pending[h].line := line;
    pending[h].writeback := writeback;
    pending[h].granted := false;
    pending[h].loaded := false;
    pending[h].invalidated := false;
  endif;
end;

procedure FinishRequest(h: Host);
begin
  undefine pending[h];
  pending[h].active := false;
end;

-- a read finishes with its completion and its data, in either order
procedure TryInstall(h: Host);
begin
  alias q: pending[h] do
    if q.granted & q.loaded then
      if q.grant != CMP & !q.invalidated then
        assert cache[h][q.line].state = INVALID | (q.kind = READ_OWN & cache[h][q.line].state = SHARED)
          "read grants a line the host holds";
        if q.grant = CMP_E then
          cache[h][q.line].state := EXCLUSIVE;
        else
          cache[h][q.line].state := SHARED;
        endif;
        cache[h][q.line].value := q.data;
      endif;
      FinishRequest(h);
    endif;
  endalias;
end;

procedure DropCopy(h: Host; line: Line);
begin
  cache[h][line].state := INVALID;
  undefine cache[h][line].value;
end;

-- the transaction layer delivers completions and snoops to each host in the order they leave the slice
procedure ReceiveSnoop(h: Host; line: Line; e: Entry; writeback: boolean);
var exclusive: boolean;
begin
  alias c: cache[h][line] do
    assert c.snoop = NONE "second snoop to one line";
    exclusive := c.state = EXCLUSIVE;
    DropCopy(h, line);
    if pending[h].active & pending[h].line = line & IsRead(pending[h].kind) & pending[h].granted then
      pending[h].invalidated := true;
    endif;
    if writeback then
      assert NEXT_STEPPING & exclusive "writeback without an exclusive copy";
      c.snoop := PENDING;
      c.entry := e;
    elsif (NEXT_STEPPING | EVICTION_HOLDS_BIRSP) & pending[h].active & pending[h].kind = HOST_WRITE &
          pending[h].line = line & pending[h].writeback then
      -- answered after the Cmp of the host's own writeback
      c.snoop := WRITTEN;
      c.entry := e;
    else
      Birsp(h, e);
    endif;
  endalias;
end;

procedure ReceiveCompletion(h: Host; line: Line; grant: Grant; answer: boolean);
var eviction: boolean;
begin
  if answer then
    alias c: cache[h][line] do
      assert c.snoop = WRITTEN "writeback completion without a writeback";
      c.snoop := NONE;
      Birsp(h, c.entry);
      undefine c.entry;
    endalias;
  else
    assert pending[h].active & !pending[h].granted & pending[h].line = line "completion without a request";
    assert IsRead(pending[h].kind) | grant = CMP "grant on a write or evict";
    if IsRead(pending[h].kind) then
      pending[h].granted := true;
      pending[h].grant := grant;
      TryInstall(h);
    else
      eviction := pending[h].kind = HOST_WRITE & pending[h].writeback;
      FinishRequest(h);
      if eviction & cache[h][line].snoop = WRITTEN then
        cache[h][line].snoop := NONE;
        Birsp(h, cache[h][line].entry);
        undefine cache[h][line].entry;
      endif;
    endif;
  endif;
end;

-- start

ruleset v: Value do
  startstate "reset"
  begin
    undefine port;
    for p: Port do port[p].count := 0; endfor;
    for e: Entry do FreeEntry(e); endfor;
    for s: SetIndex do
      for w: Way do EmptyWay(s, w); endfor;
    endfor;
    undefine memoryQueue;
    memoryCount := 0;
    undefine completionQueue;
    completionCount := 0;
    dmaOutstanding := 0;
    for h: Host do
      FinishRequest(h);
      for l: Line do
        undefine cache[h][l];
        cache[h][l].state := INVALID;
        cache[h][l].snoop := NONE;
      endfor;
    endfor;
    for l: Line do
      memory[l] := v;
      ordered[l] := v;
    endfor;
  end;
endruleset;

-- hosts

ruleset h: Host; l: Line do
  rule "host issues read shared"
    !pending[h].active & cache[h][l].state = INVALID & port[REQUEST_PORT].count < PORT_DEPTH
  ==>
  begin
    Issue(h, READ_SHARED, l);
  end;

  rule "host issues read own"
    !pending[h].active & cache[h][l].state != EXCLUSIVE & port[REQUEST_PORT].count < PORT_DEPTH
  ==>
  begin
    Issue(h, READ_OWN, l);
  end;

  rule "host issues clean evict"
    !pending[h].active & cache[h][l].state != INVALID & port[REQUEST_PORT].count < PORT_DEPTH
  ==>
  begin
    DropCopy(h, l);
    Issue(h, CLEAN_EVICT, l);
  end;

  -- a write of a line held in E is a writeback (dirty eviction), any other an ordinary write
  ruleset v: Value do
    rule "host issues write"
      VOLUNTARY_WRITES & !pending[h].active &
      port[WritePort(cache[h][l].state = EXCLUSIVE)].count < PORT_DEPTH &
      (!OWNED_WRITES | cache[h][l].state = EXCLUSIVE)
    ==>
    var writeback: boolean;
    begin
      writeback := cache[h][l].state = EXCLUSIVE;
      if writeback & NEXT_STEPPING then ordered[l] := v; endif;
      DropCopy(h, l);
      IssueWrite(h, l, v, writeback, false);
    end;
  endruleset;

  -- next stepping: write back first, BIRsp after the write's Cmp
  rule "host writes back on snoop"
    cache[h][l].snoop = PENDING & port[WritePort(true)].count < PORT_DEPTH
  ==>
  begin
    IssueWrite(h, l, cache[h][l].data, true, true);
    cache[h][l].snoop := WRITTEN;
    undefine cache[h][l].data;
  end;

endruleset;


-- DMA engine

ruleset l: Line; v: Value do
  rule "DMA issues write"
    dmaOutstanding < DMA_OUTSTANDING & port[DMA_PORT].count < PORT_DEPTH
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := DMA_WRITE;
    r.line := l;
    r.value := v;
    r.writeback := false;
    r.answer := false;
    PushPort(DMA_PORT, r);
    dmaOutstanding := dmaOutstanding + 1;
  end;
endruleset;

-- slice

ruleset p: Port; e: Entry; w: Way do
  rule "accept"
    port[p].count > 0 & tracker[e].phase = FREE &
    Acceptable(port[p].slot[0]) & LegalWay(port[p].slot[0], w)
  ==>
  var r: Request;
  begin
    r := port[p].slot[0];
    PopPort(p);
    undefine tracker[e];
    tracker[e].phase := FREE;
    tracker[e].recall := false;
    tracker[e].kind := r.kind;
    if r.kind != DMA_WRITE then tracker[e].host := r.host; endif;
    tracker[e].line := r.line;
    if r.kind = HOST_WRITE | r.kind = DMA_WRITE then tracker[e].value := r.value; endif;
    tracker[e].writeback := r.writeback;
    tracker[e].answer := r.answer;
    tracker[e].holds := false;
    for g: Host do tracker[e].snoop[g] := IDLE; endfor;
    Decide(e, w);
  end;
endruleset;

function SnoopReady(e: Entry; h: Host): boolean;
begin
  return tracker[e].phase = WAITING & tracker[e].snoop[h] = TO_SEND & (!SNOOP_FENCE | tracker[e].fence = 0);
end;

ruleset e: Entry; h: Host do
  rule "send BISnp"
    SnoopReady(e, h)
  ==>
  begin
    tracker[e].snoop[h] := SENT;
    ReceiveSnoop(h, tracker[e].line, e, false);
  end;

  -- a next-stepping host decides on receipt whether it writes the line back first, and the data may
  -- hold a write it made while it held the line
  ruleset v: Value do
    rule "send BISnp, host writes back"
      SnoopReady(e, h) & NEXT_STEPPING & cache[h][tracker[e].line].state = EXCLUSIVE
    ==>
    var line: Line;
    begin
      line := tracker[e].line;
      tracker[e].snoop[h] := SENT;
      ordered[line] := v;
      ReceiveSnoop(h, line, e, true);
      cache[h][line].data := v;
    end;
  endruleset;
endruleset;

ruleset e: Entry do
  rule "retake places and order"
    tracker[e].phase = RETAKE & Places(tracker[e].kind, 0, 0)
  ==>
  begin
    Order(e, false);
    FreeEntry(e);
  end;
endruleset;

rule "send completion"
  completionCount > 0
==>
var c: Completion;
begin
  c := completionQueue[0];
  for i: 0..COMPLETION_DEPTH - 1 do
    if i + 1 < COMPLETION_DEPTH then completionQueue[i] := completionQueue[i + 1]; endif;
  endfor;
  undefine completionQueue[COMPLETION_DEPTH - 1];
  completionCount := completionCount - 1;
  for e: Entry do
    if tracker[e].phase = WAITING & tracker[e].fence > 0 then
      tracker[e].fence := tracker[e].fence - 1;
    endif;
  endfor;
  ReceiveCompletion(c.host, c.line, c.grant, c.answer);
end;

-- memory controller

rule "memory controller"
  memoryCount > 0
==>
begin
  alias op: memoryQueue[0] do
    if op.write then
      memory[op.line] := op.value;
    else
      alias q: pending[op.host] do
        assert q.active & IsRead(q.kind) & q.line = op.line & !q.loaded "read data without a read";
        q.loaded := true;
        q.data := memory[op.line];
      endalias;
      TryInstall(op.host);
    endif;
  endalias;
  for i: 0..MEMORY_DEPTH - 1 do
    if i + 1 < MEMORY_DEPTH then memoryQueue[i] := memoryQueue[i + 1]; endif;
  endfor;
  undefine memoryQueue[MEMORY_DEPTH - 1];
  memoryCount := memoryCount - 1;
end;

-- properties

invariant "single writer or many readers"
  forall l: Line do
    forall g: Host do
      forall k: Host do
        (g != k & cache[g][l].state = EXCLUSIVE) -> cache[k][l].state = INVALID
      endforall
    endforall
  endforall;

invariant "directory lists every copy"
  forall h: Host do
    forall l: Line do
      cache[h][l].state != INVALID -> (Listed(h, l) | SnoopPending(h, l))
    endforall
  endforall;

invariant "copies hold the last write"
  forall h: Host do
    forall l: Line do
      cache[h][l].state != INVALID ->
        (cache[h][l].value = ordered[l] | SnoopPending(h, l) | Upgrading(h, l))
    endforall
  endforall;

invariant "idle memory holds the last write"
  Quiescent() -> forall l: Line do memory[l] = ordered[l] endforall;

invariant "one live entry per line"
  forall x: Entry do
    forall y: Entry do
      (x != y & tracker[x].phase != FREE & tracker[y].phase != FREE) -> tracker[x].line != tracker[y].line
    endforall
  endforall;

liveness "requests drain" Quiescent();
