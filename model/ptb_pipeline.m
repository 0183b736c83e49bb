-- Yenisei-PTB tracker pipeline model

const
  ENTRIES: 6;
  GENERATIONS: 4;
  FABRIC_REQUESTS: 3;
  HOST_MESSAGES: 1;
  LATE_RESPONSES: 1;
  MAX_ARRIVAL: 7;

type
  Index: 0..ENTRIES-1;
  Generation: 0..GENERATIONS-1;

  -- Order of arrival at the lookup ports. A write's number is also the value
  -- that it writes into each of its byte lanes.
  Arrival: 0..MAX_ARRIVAL;
  Lane: 0..1;
  Port: enum { HostPort, FabricPort };

  -- L0 and L1 are the two lines of a pair, L2 is another line of host
  -- memory, and D0 is a line of device memory
  Line: enum { L0, L1, L2, D0 };
  Tag: enum { T0 };

  Class: enum { HREQ, FREQ, HSNP };
  Kind: enum { Read, Write, Snoop };
  Phase: enum { Deciding, Waiting, Merging, Sending, Issued, HostIssued };

  Request: record
    class: Class;
    kind: Kind;
    line: Line;
    mask: array [Lane] of boolean;
    pair: boolean;
    index: Index;
    arrival: Arrival;
    expected: array [Lane] of Arrival;
    hits: array [Index] of boolean;
  end;

  Entry: record
    reserved: boolean;
    generation: Generation;
    class: Class;
    kind: Kind;
    line: Line;
    mask: array [Lane] of boolean;
    pair: boolean;
    upper: boolean;
    arrival: Arrival;
    expected: array [Lane] of Arrival;
    phase: Phase;
    -- chain
    tail: boolean;
    after: Index;
    after_generation: Generation;
    -- write combining
    open: boolean;
    window: boolean;
    target: Index;
    beat: boolean;
    answered: boolean;
    -- line buffer
    buffer: array [Lane] of Arrival;
  end;

  Stage: record
    i1: Request;
    l1: Request;
    l2: Request;
    a: Request;
  end;

  Bridge: record
    entry: array [Index] of Entry;
    stage: array [Port] of Stage;
  end;

  EventKind: enum { Idle, Answer, Beat, Pull, Reissue, Late };

  FabricOperation: enum {
    ReadL0, ReadL2, ReadPair, WriteFullL0, WriteLowL0, WriteHighL0, WriteLowL2
  };

var
  bridge: Bridge;

  -- ingress queues, one request each
  fabric_queue: Request;
  host_queue: Request;
  snoop_queue: Request;

  -- environment
  fabric_left: 0..FABRIC_REQUESTS;
  host_left: 0..HOST_MESSAGES;
  late_left: 0..LATE_RESPONSES;
  late_index: Index;
  late_generation: Generation;
  event: EventKind;
  event_index: Index;

  -- memories and reference values
  memory: array [Line] of array [Lane] of Arrival;
  last_write: array [Line] of array [Lane] of Arrival;
  arrivals: Arrival;

-- The fold leaves out bit 0 of the line address, so both lines of a pair
-- have one tag, and L2 is a false match of them. D0 has the same tag too,
-- so an HREQ meets the FREQ chain in the CAM.
function TagOf(line: Line): Tag;
begin
  return T0;
end;

function Live(var b: Bridge; i: Index): boolean;
begin
  return !isundefined(b.entry[i].class);
end;

function Taken(var b: Bridge; i: Index): boolean;
begin
  return Live(b, i) | b.entry[i].reserved;
end;

function Empty(r: Request): boolean;
begin
  return isundefined(r.class);
end;

-- FREQ owns the pair 0 and 1, HREQ entry 2 and HSNP entry 3. Entries 4 and
-- 5 are shared.
function Allowed(class: Class; i: Index): boolean;
begin
  switch class
  case FREQ:
    return i <= 1 | i >= 4;
  case HREQ:
    return i = 2 | i >= 4;
  else
    return i = 3 | i >= 4;
  endswitch;
end;

-- A waiting entry goes once its predecessor has completed, that is, once the
-- predecessor's entry is free or holds a newer generation.
function PredecessorDone(var b: Bridge; i: Index): boolean;
var p: Index;
begin
  if isundefined(b.entry[i].after) then
    return true;
  endif;
  p := b.entry[i].after;
  return !(Live(b, p) & b.entry[p].generation = b.entry[i].after_generation);
end;

function Merged(var b: Bridge; m: Index): boolean;
begin
  return Live(b, m) & !isundefined(b.entry[m].target);
end;

function Open(var b: Bridge; i: Index): boolean;
begin
  return Live(b, i) & !isundefined(b.entry[i].open) & b.entry[i].open;
end;

function InWindow(var b: Bridge; i: Index): boolean;
begin
  return Live(b, i) & !isundefined(b.entry[i].window) & b.entry[i].window;
end;

-- a write and the writes merged into it, or the two entries of a pair,
-- complete together
function InGroup(var b: Bridge; j: Index; t: Index): boolean;
begin
  return j = t
    | Merged(b, j) & b.entry[j].target = t
    | b.entry[j].upper & j = t + 1;
end;

function MergedBeatsIn(var b: Bridge; t: Index): boolean;
begin
  return forall m: Index do
    !(Merged(b, m) & b.entry[m].target = t & !b.entry[m].beat)
  endforall;
end;

-- One merge is in flight at a time: a merging write gets its DBIDResp after
-- its target's beat and the beat of every earlier merging write.
function MergeReady(var b: Bridge; i: Index): boolean;
begin
  return b.entry[b.entry[i].target].beat
    & forall m: Index do
        !(Merged(b, m) & b.entry[m].arrival < b.entry[i].arrival & !b.entry[m].beat)
      endforall;
end;

-- The host issue checks only the write's own beat, as in the RTL. The
-- window keeps the write until every merged beat is in.
function HostReady(var b: Bridge; i: Index): boolean;
begin
  return b.entry[i].kind = Write & b.entry[i].beat & !Merged(b, i) & !InWindow(b, i);
end;

function ReissueReady(var b: Bridge; i: Index): boolean;
begin
  if !Live(b, i) | b.entry[i].upper then
    return false;
  endif;
  switch b.entry[i].phase
  case Waiting:
    return PredecessorDone(b, i);
  case Merging:
    return MergeReady(b, i);
  case Issued:
    return HostReady(b, i);
  else
    return false;
  endswitch;
end;

-- The host answers no fabric request while its own snoop is out, as a home
-- that serializes its line would.
function SnoopOut(var b: Bridge): boolean;
begin
  return !Empty(snoop_queue)
    | !Empty(b.stage[HostPort].i1) & b.stage[HostPort].i1.class = HSNP
    | !Empty(b.stage[HostPort].l1) & b.stage[HostPort].l1.class = HSNP
    | exists i: Index do Live(b, i) & b.entry[i].class = HSNP endexists;
end;

function EventReady(var b: Bridge; kind: EventKind; i: Index): boolean;
begin
  switch kind
  case Idle:
    return i = 0;
  case Answer:
    return Live(b, i) & b.entry[i].phase = Issued & b.entry[i].kind != Write & !b.entry[i].answered
      & (b.entry[i].class != FREQ | !SnoopOut(b));
  case Beat:
    return Live(b, i) & b.entry[i].phase = Issued & b.entry[i].kind = Write & !b.entry[i].beat;
  case Pull:
    return Live(b, i) & b.entry[i].phase = HostIssued & !SnoopOut(b);
  case Reissue:
    return ReissueReady(b, i);
  case Late:
    return !isundefined(late_index) & i = late_index;
  endswitch;
end;

------------------------------------------------------------------------
-- reference checks
------------------------------------------------------------------------

-- nothing older of the same class and tag may still be live
procedure CheckOrder(var b: Bridge; i: Index; t: Index);
begin
  for j: Index do
    if Live(b, j) & !InGroup(b, j, t) & b.entry[j].class = b.entry[i].class
       & b.entry[i].class != HSNP & TagOf(b.entry[j].line) = TagOf(b.entry[i].line) then
      assert b.entry[j].arrival > b.entry[i].arrival "same-tag request completed ahead of an older one";
    endif;
  endfor;
end;

procedure CheckRead(var b: Bridge; i: Index);
begin
  for k: Lane do
    assert memory[b.entry[i].line][k] = b.entry[i].expected[k] "read did not return the youngest older write";
  endfor;
end;

procedure Release(var b: Bridge; i: Index);
begin
  if isundefined(late_index) & late_left > 0 then
    late_index := i;
    late_generation := b.entry[i].generation;
  endif;
  b.entry[i].generation := (b.entry[i].generation + 1) % GENERATIONS;
  undefine b.entry[i].class;
  undefine b.entry[i].kind;
  undefine b.entry[i].line;
  undefine b.entry[i].mask;
  undefine b.entry[i].pair;
  undefine b.entry[i].upper;
  undefine b.entry[i].arrival;
  undefine b.entry[i].expected;
  undefine b.entry[i].phase;
  undefine b.entry[i].tail;
  undefine b.entry[i].after;
  undefine b.entry[i].after_generation;
  undefine b.entry[i].open;
  undefine b.entry[i].window;
  undefine b.entry[i].target;
  undefine b.entry[i].beat;
  undefine b.entry[i].answered;
  undefine b.entry[i].buffer;
end;

------------------------------------------------------------------------
-- one clock cycle
------------------------------------------------------------------------

-- R stages: the response, beat or record read of this cycle
procedure Respond(var before: Bridge; var b: Bridge);
var i: Index; t: Index; lower: Index; youngest: Arrival;
begin
  i := event_index;

  switch event
  case Idle:

  case Answer:
    switch before.entry[i].class
    case FREQ:
      CheckRead(before, i);
      b.entry[i].answered := true;
      if !before.entry[i].pair then
        CheckOrder(before, i, i);
        Release(b, i);
      else
        -- the one CompAck frees both entries of a pair
        lower := i - (i % 2);
        if b.entry[lower].answered & b.entry[lower + 1].answered then
          CheckOrder(before, lower, lower);
          Release(b, lower);
          Release(b, lower + 1);
        endif;
      endif;
    case HREQ:
      if before.entry[i].kind = Read then
        CheckRead(before, i);
      else
        for k: Lane do
          memory[D0][k] := before.entry[i].arrival;
        endfor;
      endif;
      CheckOrder(before, i, i);
      Release(b, i);
    case HSNP:
      Release(b, i);
    endswitch;

  case Beat:
    if Merged(before, i) then
      t := before.entry[i].target;
      assert before.entry[t].phase != HostIssued "merged beat arrived after its line left";
    else
      t := i;
    endif;
    for k: Lane do
      if before.entry[i].mask[k] then
        b.entry[t].buffer[k] := before.entry[i].arrival;
      endif;
    endfor;
    b.entry[i].beat := true;

  case Pull:
    assert MergedBeatsIn(before, i) "line left before every merged beat";

    -- every lane holds the youngest write of the group
    for k: Lane do
      youngest := 0;
      for m: Index do
        if Live(before, m) & InGroup(before, m, i) & before.entry[m].mask[k]
           & before.entry[m].arrival > youngest then
          youngest := before.entry[m].arrival;
        endif;
      endfor;
      if youngest > 0 then
        assert !isundefined(before.entry[i].buffer[k]) & before.entry[i].buffer[k] = youngest
          "merged line does not hold the youngest write";
        memory[before.entry[i].line][k] := youngest;
      endif;
    endfor;

    -- Comp to the write and to every write merged into it
    for m: Index do
      if Live(before, m) & InGroup(before, m, i) then
        CheckOrder(before, m, i);
        Release(b, m);
      endif;
    endfor;

  case Reissue:
    switch before.entry[i].phase
    case Waiting, Merging:
      b.entry[i].phase := Issued;
      undefine b.entry[i].after;
      undefine b.entry[i].after_generation;
      if before.entry[i].pair then
        b.entry[i + 1].phase := Issued;
      endif;
    case Issued:
      b.entry[i].phase := HostIssued;
    endswitch;

  case Late:
    assert !(Live(before, i) & before.entry[i].generation = late_generation)
      "late response completed a reused entry";
    undefine late_index;
    undefine late_generation;
    late_left := late_left - 1;
  endswitch;
end;

-- A: the output channel takes the message at the end of the cycle
procedure Send(var before: Bridge; var b: Bridge; p: Port);
var r: Request;
begin
  r := before.stage[p].a;
  if Empty(r) then
    return;
  endif;
  b.entry[r.index].phase := Issued;
  if r.pair then
    b.entry[r.index + 1].phase := Issued;
  endif;
end;

function LeavesNow(var b: Bridge; j: Index): boolean;
begin
  return event = Reissue & event_index = j & b.entry[j].phase = Issued;
end;

-- L2: age-priority select, merge check and the decision issue, wait or merge
procedure Decide(var before: Bridge; var b: Bridge; p: Port);
var r: Request; i: Index; merge: boolean; t: Index;
begin
  r := before.stage[p].l2;
  if Empty(r) then
    return;
  endif;
  i := r.index;

  if r.class = HSNP then
    b.entry[i].phase := Sending;
    b.stage[p].a := r;
    return;
  endif;

  -- merge into an open write of the same full line address
  merge := false;
  if r.kind = Write & !(r.mask[0] & r.mask[1]) then
    for j: Index do
      if !merge & Open(before, j) & before.entry[j].line = r.line then
        merge := true;
        t := j;
      endif;
    endfor;
  endif;

  -- A write goes to the host only after it has closed, so the merge check
  -- needs no bypass from the re-issue select. A merge into a write that
  -- leaves in this cycle would lose its beat.
  if merge then
    assert !LeavesNow(before, t) "merge joined a write that goes to the host in this cycle";
    b.entry[i].phase := Merging;
    b.entry[i].target := t;
    return;
  endif;

  -- the youngest older request of the class and tag is the hit with its tail
  for j: Index do
    if r.hits[j] & Live(before, j) & before.entry[j].class = r.class
       & !isundefined(before.entry[j].tail) & before.entry[j].tail then
      assert isundefined(b.entry[i].after) "two tails hit";
      b.entry[i].after := j;
      b.entry[i].after_generation := before.entry[j].generation;
      if Live(b, j) then
        b.entry[j].tail := false;
      endif;
    endif;
  endfor;
  b.entry[i].tail := true;

  -- a younger request of the tag closes the window
  if r.class = FREQ then
    for j: Index do
      if Open(before, j) & TagOf(before.entry[j].line) = TagOf(r.line) & Live(b, j) then
        b.entry[j].open := false;
      endif;
    endfor;
    if r.kind = Write & !r.pair then
      b.entry[i].open := true;
      b.entry[i].window := true;
    endif;
  endif;

  if isundefined(b.entry[i].after) then
    b.entry[i].phase := Sending;
    b.stage[p].a := r;
  else
    b.entry[i].phase := Waiting;
    if r.pair then
      b.entry[i + 1].phase := Waiting;
    endif;
  endif;
end;

-- Window: close a write in the cycle after its beat and every merged beat
-- are in, and release it once it is closed with every merged beat in. A
-- merge decided in the cycle of the close still joins and holds the release
-- until its beat is in. The write leaves the window at its release, a cycle
-- earlier than in the RTL, which only widens the cycles in which the free
-- re-issue event may send it.
procedure Window(var before: Bridge; var b: Bridge);
begin
  for i: Index do
    if InWindow(before, i) & Live(b, i) & before.entry[i].beat & MergedBeatsIn(before, i) then
      if before.entry[i].open then
        b.entry[i].open := false;
      else
        b.entry[i].window := false;
      endif;
    endif;
  endfor;
end;

procedure Enter(var b: Bridge; i: Index; r: Request; line: Line; upper: boolean);
begin
  b.entry[i].reserved := false;
  b.entry[i].class := r.class;
  b.entry[i].kind := r.kind;
  b.entry[i].line := line;
  b.entry[i].mask := r.mask;
  b.entry[i].pair := r.pair;
  b.entry[i].upper := upper;
  b.entry[i].arrival := r.arrival;
  b.entry[i].phase := Deciding;
  b.entry[i].beat := false;
  b.entry[i].answered := false;
end;

-- L1: compare with the CAM, which holds every entry allocated up to the
-- previous cycle, and with the other port's new tag (the host port is older)
procedure Lookup(var before: Bridge; var b: Bridge; p: Port);
var r: Request; other: Request;
begin
  r := before.stage[p].l1;
  if Empty(r) then
    return;
  endif;
  for j: Index do
    r.hits[j] := Live(before, j) & TagOf(before.entry[j].line) = TagOf(r.line);
  endfor;
  if p = FabricPort then
    other := before.stage[HostPort].l1;
    if !Empty(other) & TagOf(other.line) = TagOf(r.line) then
      r.hits[other.index] := true;
    endif;
  endif;

  -- write the tag at the end of the cycle
  Enter(b, r.index, r, r.line, false);
  b.entry[r.index].expected := r.expected;

  -- No write of the model addresses L1 alone, so the upper line of a pair
  -- expects what L1 held at the start.
  if r.pair then
    Enter(b, r.index + 1, r, L1, true);
    b.entry[r.index + 1].arrival := r.arrival + 1;
    b.entry[r.index + 1].expected := last_write[L1];
  endif;
  b.stage[p].l2 := r;
end;

-- Free indices are prepared from the state at the start of the cycle, so an
-- entry freed in this cycle is not handed out before the next one.
function Free(var before: Bridge; var b: Bridge; i: Index): boolean;
begin
  return !Taken(before, i) & !b.entry[i].reserved;
end;

function FreeIndex(var before: Bridge; var b: Bridge; class: Class; pair: boolean): boolean;
begin
  return exists i: Index do
    Allowed(class, i) & Free(before, b, i)
    & (!pair | i % 2 = 0 & Free(before, b, i + 1))
  endexists;
end;

function FirstIndex(var before: Bridge; var b: Bridge; class: Class; pair: boolean): Index;
begin
  for i: Index do
    if Allowed(class, i) & Free(before, b, i) & (!pair | i % 2 = 0 & Free(before, b, i + 1)) then
      return i;
    endif;
  endfor;
  error "no free entry";
end;

procedure Stamp(var r: Request);
begin
  for k: Lane do
    r.expected[k] := last_write[r.line][k];
  endfor;
  arrivals := arrivals + 1;
  r.arrival := arrivals;
  if r.pair then
    arrivals := arrivals + 1;
  endif;
  for k: Lane do
    if r.kind = Write & r.mask[k] then
      last_write[r.line][k] := r.arrival;
    endif;
  endfor;
end;

procedure Admit(var before: Bridge; var b: Bridge; p: Port; var queue: Request);
var r: Request;
begin
  r := queue;
  undefine queue;
  r.index := FirstIndex(before, b, r.class, r.pair);
  b.entry[r.index].reserved := true;
  if r.pair then
    b.entry[r.index + 1].reserved := true;
  endif;
  Stamp(r);
  b.stage[p].i1 := r;
end;

-- Ingress: a request enters I1 only with an entry prepared for its class,
-- so a request without one never holds up a snoop behind it. The host port
-- picks first.
procedure Ingress(var before: Bridge; var b: Bridge);
begin
  if !Empty(snoop_queue) & FreeIndex(before, b, HSNP, false) then
    Admit(before, b, HostPort, snoop_queue);
  elsif !Empty(host_queue) & FreeIndex(before, b, HREQ, false) then
    Admit(before, b, HostPort, host_queue);
  endif;
  if !Empty(fabric_queue) & FreeIndex(before, b, FREQ, fabric_queue.pair) then
    Admit(before, b, FabricPort, fabric_queue);
  endif;
end;

procedure Cycle();
var before: Bridge;
begin
  before := bridge;
  for p: Port do
    undefine bridge.stage[p];
  endfor;

  Respond(before, bridge);
  for p: Port do
    Send(before, bridge, p);
    Decide(before, bridge, p);
    Lookup(before, bridge, p);
    bridge.stage[p].l1 := before.stage[p].i1;
  endfor;
  Window(before, bridge);
  Ingress(before, bridge);

  undefine event;
  undefine event_index;
end;

------------------------------------------------------------------------
-- rules
------------------------------------------------------------------------

procedure Initialise();
begin
  undefine bridge;
  for i: Index do
    bridge.entry[i].reserved := false;
    bridge.entry[i].generation := 0;
  endfor;
  undefine fabric_queue;
  undefine host_queue;
  undefine snoop_queue;
  fabric_left := FABRIC_REQUESTS;
  host_left := HOST_MESSAGES;
  late_left := LATE_RESPONSES;
  undefine late_index;
  undefine late_generation;
  undefine event;
  undefine event_index;
  for l: Line do
    for k: Lane do
      memory[l][k] := 0;
      last_write[l][k] := 0;
    endfor;
  endfor;
  arrivals := 0;
end;

startstate
  Initialise();
end;

-- one cycle, with at most one response, beat or record read
ruleset kind: EventKind; i: Index do
rule "clock"
  EventReady(bridge, kind, i)
==>
begin
  event := kind;
  event_index := i;
  Cycle();
end;
end;

ruleset operation: FabricOperation do
rule "fabric request arrives"
  fabric_left > 0 & Empty(fabric_queue)
==>
begin
  undefine fabric_queue;
  fabric_queue.class := FREQ;
  fabric_queue.pair := operation = ReadPair;
  if operation = ReadL0 | operation = ReadL2 | operation = ReadPair then
    fabric_queue.kind := Read;
  else
    fabric_queue.kind := Write;
  endif;
  if operation = ReadL2 | operation = WriteLowL2 then
    fabric_queue.line := L2;
  else
    fabric_queue.line := L0;
  endif;
  fabric_queue.mask[0] := operation = WriteFullL0 | operation = WriteLowL0 | operation = WriteLowL2;
  fabric_queue.mask[1] := operation = WriteFullL0 | operation = WriteHighL0;
  for j: Index do
    fabric_queue.hits[j] := false;
  endfor;
  fabric_left := fabric_left - 1;
end;
end;

ruleset kind: Kind do
rule "host message arrives"
  host_left > 0 & (kind = Snoop & Empty(snoop_queue) | kind != Snoop & Empty(host_queue))
==>
var r: Request;
begin
  undefine r;
  r.kind := kind;
  r.pair := false;
  for j: Index do
    r.hits[j] := false;
  endfor;
  if kind = Snoop then
    r.class := HSNP;
    r.line := L0;
    r.mask[0] := false;
    r.mask[1] := false;
    snoop_queue := r;
  else
    r.class := HREQ;
    r.line := D0;
    r.mask[0] := kind = Write;
    r.mask[1] := kind = Write;
    host_queue := r;
  endif;
  host_left := host_left - 1;
end;
end;

-- A finished run starts again, so that the deadlock check (a state whose
-- every rule leaves it unchanged) can only fire with work outstanding.
rule "restart"
  fabric_left = 0 & host_left = 0 & Empty(fabric_queue) & Empty(host_queue) & Empty(snoop_queue)
  & forall i: Index do !Taken(bridge, i) endforall
==>
begin
  Initialise();
end;

------------------------------------------------------------------------
-- properties
------------------------------------------------------------------------

-- A merged write and the upper entry of a pair hold no place in the chain.
-- Every other decided entry has its tail set exactly when it is the
-- youngest of its class and tag.
function Chained(var b: Bridge; i: Index): boolean;
begin
  return Live(b, i) & b.entry[i].class != HSNP & b.entry[i].phase != Deciding
    & !Merged(b, i) & !b.entry[i].upper;
end;

invariant "no lost tail"
  forall i: Index do
    Chained(bridge, i)
    -> bridge.entry[i].tail
       = !exists j: Index do
            Chained(bridge, j) & bridge.entry[j].class = bridge.entry[i].class
            & TagOf(bridge.entry[j].line) = TagOf(bridge.entry[i].line)
            & bridge.entry[j].arrival > bridge.entry[i].arrival
          endexists
  endforall;

-- A write that could go to the host while open would make the merges
-- depend on the picker order. With this, the free choice of the re-issue
-- event covers every picker order.
invariant "no open write is ready to be re-issued to the host"
  forall i: Index do
    Open(bridge, i) -> !(bridge.entry[i].phase = Issued & HostReady(bridge, i))
  endforall;

invariant "a request waits only on its own class"
  forall i: Index do
    (Live(bridge, i) & !isundefined(bridge.entry[i].after) & Live(bridge, bridge.entry[i].after))
    -> bridge.entry[bridge.entry[i].after].class = bridge.entry[i].class
       | bridge.entry[bridge.entry[i].after].generation != bridge.entry[i].after_generation
  endforall;
