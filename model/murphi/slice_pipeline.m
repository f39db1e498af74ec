-- Slice pipeline model

const
  OPS: 4;
  VALUES: 2;
  MSHRS: 3;
  ENTRIES: 5;
  HELD_LIMIT: 1;
  L2_WRITES: 2;
  FP_ADDRESS: 0;
  HELD_ADDRESS: 0;

  -- Clear a switch to get the plan's first form back and see its fault.
  HAZARD_COVERS_S2: true;
  VICTIM_WAITS: true;
  WRITEBACK_UNTIL_ACK: true;
  RESERVED_MSHR: true;
  ADMIT_COUNTS_PIPELINE: true;
  FP_DEPENDENT_WAITS: true;
  FORWARD_LAST_WRITE: true;

type
  Data: 0..VALUES-1;
  Value: 0..VALUES;
  Line: 0..3;
  Index: 0..2;
  Tag: 0..1;
  Word: 0..1;
  Address: 0..4;
  Kind: enum { IntAdd, FpAdd };
  Origin: enum { Fresh, Released, Replayed };
  Action: enum { Idle, FreshOp, HeldOp, Token };
  Count: 0..OPS;
  Ticket: 0..OPS-1;
  MshrId: 0..MSHRS-1;
  MshrState: enum { Free, Blocked, Pending, Filled, Replaying };
  WritebackState: enum { Empty, Queued, Sent };
  Outcome: enum { NoOp, Stall, Hit, Miss };

  Op: record
    kind: Kind;
    line: Line;
    word: Word;
    origin: Origin;
    source: MshrId;
    expect: Data;
    ticket: Ticket;
  end;

  TagEntry: record
    valid: boolean;
    tag: Tag;
    dirty: boolean;
  end;

  StoreEntry: record
    tag: TagEntry;
    word: array [Word] of Data;
  end;

  ReadData: record
    tagUnknown: boolean;
    tag: TagEntry;
    word: array [Word] of Value;
  end;

  Front: record
    valid: boolean;
    op: Op;
    read: ReadData;
  end;

  Back: record
    valid: boolean;
    op: Op;
    result: Data;
  end;

  Write: record
    valid: boolean;
    fill: boolean;
    line: Line;
    word: Word;
    ticket: Ticket;
    data: array [Word] of Data;
  end;

  Mshr: record
    state: MshrState;
    line: Line;
    count: 0..ENTRIES;
    batch: array [0..ENTRIES-1] of Op;
  end;

  Writeback: record
    state: WritebackState;
    line: Line;
    data: array [Word] of Data;
  end;

  L2Write: record
    line: Line;
    data: array [Word] of Data;
  end;

  Hold: record
    count: 0..HELD_LIMIT;
    op: array [0..HELD_LIMIT-1] of Op;
    releasing: boolean;
  end;

var
  s1: Front;
  s2: Front;
  s3: Back;
  s4: Back;
  s5: Back;
  w: Write;
  lastWrite: Write;
  store: array [Index] of StoreEntry;
  mshr: array [MshrId] of Mshr;
  hold: Hold;
  writeback: Writeback;
  l2: array [Line] of array [Word] of Data;
  l2Count: 0..L2_WRITES;
  l2Queue: array [0..L2_WRITES-1] of L2Write;

  -- ghost state for the checks
  memory: array [Line] of array [Word] of Data;
  serial: array [Line] of array [Word] of Count;
  written: array [Line] of array [Word] of Count;
  requests: Count;

-- Addresses

function IndexOf(l: Line): Index;
begin
  return l = 0 ? 0 : l - 1;
end;

function TagOf(l: Line): Tag;
begin
  return l = 1 ? 1 : 0;
end;

function LineAt(i: Index; t: Tag): Line;
begin
  return i = 0 ? t : i + 1;
end;

function LineOfAddress(a: Address): Line;
begin
  switch a
  case 0, 1: return 0;
  else return a - 1;
  end;
end;

function WordOfAddress(a: Address): Word;
begin
  return a = 1 ? 1 : 0;
end;

-- Forwarding into S2

function BackMatches(b: Back; l: Line; v: Word): boolean;
begin
  return b.valid & b.op.line = l & b.op.word = v;
end;

function WriteMatches(x: Write; l: Line; v: Word): boolean;
begin
  return x.valid & x.line = l & (x.fill | x.word = v);
end;

-- An FP32 add has no result before the end of S5.
function WordView(l: Line; v: Word; r: ReadData; stages: boolean): Value;
begin
  if stages then
    if BackMatches(s3, l, v) then
      return s3.op.kind = FpAdd ? VALUES : s3.result;
    elsif BackMatches(s4, l, v) then
      return s4.op.kind = FpAdd ? VALUES : s4.result;
    elsif BackMatches(s5, l, v) then
      return s5.result;
    end;
  end;
  if WriteMatches(w, l, v) then
    return w.data[v];
  end;
  if FORWARD_LAST_WRITE & WriteMatches(lastWrite, l, v) then
    return lastWrite.data[v];
  end;
  return r.word[v];
end;

function FpBusy(l: Line; v: Word): boolean;
begin
  if BackMatches(s3, l, v) then
    return s3.op.kind = FpAdd;
  elsif BackMatches(s4, l, v) then
    return s4.op.kind = FpAdd;
  end;
  return false;
end;

function BackTag(b: Back): ReadData;
var t: ReadData;
begin
  undefine t;
  t.tagUnknown := false;
  t.tag.valid := true;
  t.tag.tag := TagOf(b.op.line);
  t.tag.dirty := true;
  return t;
end;

function WriteTag(x: Write): ReadData;
var t: ReadData;
begin
  undefine t;
  t.tagUnknown := false;
  t.tag.valid := true;
  t.tag.tag := TagOf(x.line);
  t.tag.dirty := !x.fill;
  return t;
end;

function TagView(i: Index; r: ReadData; stages: boolean): ReadData;
var t: ReadData;
begin
  if stages then
    if s3.valid & IndexOf(s3.op.line) = i then
      return BackTag(s3);
    elsif s4.valid & IndexOf(s4.op.line) = i then
      return BackTag(s4);
    elsif s5.valid & IndexOf(s5.op.line) = i then
      return BackTag(s5);
    end;
  end;
  if w.valid & IndexOf(w.line) = i then
    return WriteTag(w);
  end;
  if FORWARD_LAST_WRITE & lastWrite.valid & IndexOf(lastWrite.line) = i then
    return WriteTag(lastWrite);
  end;
  undefine t;
  t.tagUnknown := r.tagUnknown;
  if !r.tagUnknown then
    t.tag := r.tag;
  end;
  return t;
end;

function OlderOnIndex(i: Index): boolean;
begin
  return (s3.valid & IndexOf(s3.op.line) = i)
       | (s4.valid & IndexOf(s4.op.line) = i)
       | (s5.valid & IndexOf(s5.op.line) = i)
       | (w.valid & !w.fill & IndexOf(w.line) = i);
end;

-- Macro read, unknown where the same entry is written in the same cycle
function Read(i: Index; x: Write): ReadData;
var r: ReadData;
begin
  undefine r;
  r.tagUnknown := false;
  r.tag.valid := store[i].tag.valid;
  if store[i].tag.valid then
    r.tag := store[i].tag;
    for v: Word do
      r.word[v] := store[i].word[v];
    end;
  end;
  if x.valid & IndexOf(x.line) = i then
    r.tagUnknown := true;
    undefine r.tag;
    for v: Word do
      if x.fill | x.word = v then
        r.word[v] := VALUES;
      end;
    end;
  end;
  return r;
end;

-- Miss resources

function FreeMshrs(): 0..MSHRS;
var n: 0..MSHRS;
begin
  n := 0;
  for k: MshrId do
    if mshr[k].state = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function BatchEntries(): 0..MSHRS * ENTRIES;
var n: 0..MSHRS * ENTRIES;
begin
  n := 0;
  for k: MshrId do
    n := n + mshr[k].count;
  end;
  return n;
end;

function WritebackHolds(l: Line): boolean;
begin
  return writeback.state != Empty & writeback.line = l;
end;

-- Held entries stay set aside for the held credits, and the op in S2 may
-- still join a batch or take an MSHR.
function CanAdmit(): boolean;
var inflight: 0..1;
begin
  inflight := s2.valid ? 1 : 0;
  if BatchEntries() + inflight + 1 > ENTRIES - HELD_LIMIT then
    return false;
  end;
  if RESERVED_MSHR then
    if ADMIT_COUNTS_PIPELINE then
      return FreeMshrs() >= 2 + inflight;
    else
      return FreeMshrs() >= 2;
    end;
  end;
  return true;
end;

procedure Join(k: MshrId; y: Op);
begin
  if BatchEntries() + hold.count >= ENTRIES then
    error "reservation table overflow";
  end;
  mshr[k].batch[mshr[k].count] := y;
  mshr[k].count := mshr[k].count + 1;
end;

procedure Serialize(var y: Op);
begin
  y.expect := memory[y.line][y.word];
  y.ticket := serial[y.line][y.word];
  serial[y.line][y.word] := serial[y.line][y.word] + 1;
  memory[y.line][y.word] := (memory[y.line][y.word] + 1) % VALUES;
end;

-- One clock cycle of the slice and its L2 port

procedure Cycle(action: Action; kind: Kind; address: Address; fill: 0..MSHRS; l2Action: 0..3);
var
  freeze: boolean;
  outcome: Outcome;
  y: Op;
  i: Index;
  view: ReadData;
  victim: ReadData;
  victimLine: Line;
  value: Value;
  needWriteback: boolean;
  allocated: boolean;
  fresh: MshrId;
  entering: Back;
  previous: Write;
  moved: boolean;
  joined: boolean;
  target: MshrId;
  next: Front;
  picked: boolean;
  k: MshrId;
  incoming: Op;
begin
  freeze := fill > 0;
  outcome := NoOp;
  allocated := false;
  undefine entering;

  -- S2: tag compare, forward, miss handling
  if s2.valid & freeze then
    outcome := Stall;
  elsif s2.valid then
    y := s2.op;
    i := IndexOf(y.line);
    view := TagView(i, s2.read, true);
    if FP_DEPENDENT_WAITS & FpBusy(y.line, y.word) then
      cover "an operation waits in S2 for an FP32 add" true;
      outcome := Stall;
    elsif view.tagUnknown then
      error "S2 uses an unknown tag";
    elsif view.tag.valid & view.tag.tag = TagOf(y.line) then
      value := WordView(y.line, y.word, s2.read, true);
      if value = VALUES then
        error "S2 uses an unknown word";
      end;
      cover "S2 takes a word from the last write" FORWARD_LAST_WRITE & !s3.valid & !s4.valid & !s5.valid
        & !WriteMatches(w, y.line, y.word) & WriteMatches(lastWrite, y.line, y.word);
      cover "S2 takes a released held operation" y.origin = Released;
      if value != y.expect then
        error "an operation reads a value that serial execution would not give";
      end;
      outcome := Hit;
      entering.valid := true;
      entering.op := y;
      entering.result := (value + 1) % VALUES;
    else
      outcome := Miss;
      for m: MshrId do
        if mshr[m].state != Free & IndexOf(mshr[m].line) = i
           & !(y.origin = Replayed & m = y.source & mshr[m].state = Replaying) then
          error "two MSHRs own one index";
        end;
      end;

      -- replacing miss waits for older updates of the index
      if VICTIM_WAITS & view.tag.valid & OlderOnIndex(i) then
        cover "a replacing miss waits for older updates of its index" true;
        outcome := Stall;
      end;
      victim := TagView(i, s2.read, false);
      if victim.tagUnknown then
        error "victim capture uses an unknown tag";
      end;
      needWriteback := victim.tag.valid & victim.tag.dirty;
      if outcome = Miss & needWriteback & writeback.state != Empty then
        outcome := Stall;
      end;
      if outcome = Miss then
        if RESERVED_MSHR & y.origin != Replayed then
          if FreeMshrs() < 2 then
            outcome := Stall;
          end;
        elsif FreeMshrs() < 1 then
          outcome := Stall;
        end;
      end;

      -- allocate the lowest free MSHR
      if outcome = Miss then
        for j: MshrId do
          if !allocated & mshr[j].state = Free then
            fresh := j;
            allocated := true;
          end;
        end;
        mshr[fresh].state := WritebackHolds(y.line) ? Blocked : Pending;
        cover "a read waits for the writeback of its line" mshr[fresh].state = Blocked;
        cover "a replayed operation misses" y.origin = Replayed;
        mshr[fresh].line := y.line;
        mshr[fresh].count := 0;
        Join(fresh, y);
        if needWriteback then
          victimLine := LineAt(i, victim.tag.tag);
          for v: Word do
            value := WordView(victimLine, v, s2.read, false);
            if value = VALUES then
              error "victim capture uses an unknown word";
            end;
            writeback.data[v] := value;
          end;
          writeback.state := Queued;
          writeback.line := victimLine;
          cover "a dirty victim is captured" true;
        end;
      end;
    end;
  end;

  -- S3 to W, or a fill that takes the W slot
  previous := w;
  if freeze then
    k := fill - 1;
    undefine w;
    w.valid := true;
    w.fill := true;
    w.line := mshr[k].line;
    for v: Word do
      w.data[v] := l2[mshr[k].line][v];
    end;
    mshr[k].state := Filled;
  else
    undefine w;
    w.valid := s5.valid;
    if s5.valid then
      w.fill := false;
      w.line := s5.op.line;
      w.word := s5.op.word;
      w.ticket := s5.op.ticket;
      w.data[s5.op.word] := s5.result;
    end;
    s5 := s4;
    s4 := s3;
    if outcome = Hit then
      s3 := entering;
    else
      undefine s3;
      s3.valid := false;
    end;
  end;

  -- W writes the line store
  if previous.valid then
    i := IndexOf(previous.line);
    if previous.fill then
      store[i].tag.valid := true;
      store[i].tag.tag := TagOf(previous.line);
      store[i].tag.dirty := false;
      for v: Word do
        store[i].word[v] := previous.data[v];
      end;
    else
      if !store[i].tag.valid | store[i].tag.tag != TagOf(previous.line) then
        error "W updates a line that has left the line store";
      end;
      if previous.ticket != written[previous.line][previous.word] then
        error "operations on one word are written out of request order";
      end;
      written[previous.line][previous.word] := written[previous.line][previous.word] + 1;
      store[i].word[previous.word] := previous.data[previous.word];
      store[i].tag.dirty := true;
    end;
  end;
  if FORWARD_LAST_WRITE then
    lastWrite := previous;
  end;

  -- S1: hazard check, then join a batch or move to S2
  undefine next;
  next.valid := false;
  if outcome = Stall then
    next := s2;
  end;
  moved := false;
  if s1.valid & !freeze & outcome != Stall then
    moved := true;
    joined := false;
    for m: MshrId do
      if !joined & mshr[m].state != Free & IndexOf(mshr[m].line) = IndexOf(s1.op.line)
         & !(s1.op.origin = Replayed & m = s1.op.source & mshr[m].state = Replaying)
         & (HAZARD_COVERS_S2 | !(allocated & m = fresh)) then
        joined := true;
        target := m;
      end;
    end;
    if joined then
      cover "an operation joins a batch allocated in the same cycle" allocated & target = fresh;
      Join(target, s1.op);
    else
      next.valid := true;
      next.op := s1.op;
    end;
  end;

  -- rest of a replaying batch follows the replayed miss
  if RESERVED_MSHR & allocated then
    if y.origin = Replayed then
      if y.source != fresh & mshr[y.source].state = Replaying then
        for e: 0..ENTRIES-1 do
          if e < mshr[y.source].count then
            mshr[fresh].batch[mshr[fresh].count] := mshr[y.source].batch[e];
            mshr[fresh].count := mshr[fresh].count + 1;
          end;
        end;
        undefine mshr[y.source];
        mshr[y.source].state := Free;
        mshr[y.source].count := 0;
      end;
    end;
  end;

  -- S2 reads the tag and line entries again every cycle it waits
  if next.valid then
    next.read := Read(IndexOf(next.op.line), previous);
  end;
  s2 := next;

  -- S1 takes a replay, a released held op or a new request
  if !freeze & (!s1.valid | moved) then
    undefine s1;
    s1.valid := false;
    picked := false;
    for m: MshrId do
      if !picked & mshr[m].state = Replaying then
        picked := true;
        k := m;
      end;
    end;
    for m: MshrId do
      if !picked & mshr[m].state = Filled then
        picked := true;
        k := m;
        mshr[k].state := Replaying;
      end;
    end;
    if picked then
      s1.valid := true;
      s1.op := mshr[k].batch[0];
      s1.op.origin := Replayed;
      s1.op.source := k;
      for e: 0..ENTRIES-2 do
        if e + 1 < mshr[k].count then
          mshr[k].batch[e] := mshr[k].batch[e + 1];
        end;
      end;
      mshr[k].count := mshr[k].count - 1;
      undefine mshr[k].batch[mshr[k].count];
      if mshr[k].count = 0 then
        undefine mshr[k];
        mshr[k].state := Free;
        mshr[k].count := 0;
      end;
    elsif hold.releasing then
      if CanAdmit() then
        s1.valid := true;
        s1.op := hold.op[0];
        for e: 0..HELD_LIMIT-1 do
          if e + 1 < hold.count then
            hold.op[e] := hold.op[e + 1];
          end;
        end;
        hold.count := hold.count - 1;
        undefine hold.op[hold.count];
        if hold.count = 0 then
          hold.releasing := false;
        end;
      end;
    else
      undefine incoming;
      incoming.kind := kind;
      incoming.line := LineOfAddress(address);
      incoming.word := WordOfAddress(address);
      switch action
      case FreshOp:
        if CanAdmit() then
          incoming.origin := Fresh;
          Serialize(incoming);
          s1.valid := true;
          s1.op := incoming;
          requests := requests + 1;
        end;
      case HeldOp:
        incoming.origin := Released;
        hold.op[hold.count] := incoming;
        hold.count := hold.count + 1;
        requests := requests + 1;
      case Token:
        -- a token takes the serial position of its held ops
        for e: 0..HELD_LIMIT-1 do
          if e < hold.count then
            Serialize(hold.op[e]);
          end;
        end;
        hold.releasing := true;
      end;
    end;
  end;

  -- L2 accepts a writeback, then performs and acknowledges a write
  if l2Action % 2 = 1 then
    l2Queue[l2Count].line := writeback.line;
    l2Queue[l2Count].data := writeback.data;
    l2Count := l2Count + 1;
    if WRITEBACK_UNTIL_ACK then
      writeback.state := Sent;
    else
      undefine writeback;
      writeback.state := Empty;
    end;
  end;
  if l2Action >= 2 then
    l2[l2Queue[0].line] := l2Queue[0].data;
    for e: 0..L2_WRITES-2 do
      if e + 1 < l2Count then
        l2Queue[e] := l2Queue[e + 1];
      end;
    end;
    l2Count := l2Count - 1;
    undefine l2Queue[l2Count];
    if WRITEBACK_UNTIL_ACK then
      undefine writeback;
      writeback.state := Empty;
    end;
  end;

  -- a read waits for the writeback of its line
  for m: MshrId do
    if mshr[m].state = Blocked & !WritebackHolds(mshr[m].line) then
      mshr[m].state := Pending;
    end;
  end;
end;

ruleset action: Action; kind: Kind; address: Address; fill: 0..MSHRS; l2Action: 0..3 do
  rule "clock"
    (action = FreshOp | action = HeldOp | (kind = IntAdd & address = 0))
    & (action != FreshOp | kind = IntAdd | address = FP_ADDRESS)
    & ((action != FreshOp & action != HeldOp) | requests < OPS)
    & (action != HeldOp | (hold.count < HELD_LIMIT & !hold.releasing))
    & (action != HeldOp | (kind = IntAdd & address = HELD_ADDRESS))
    & (action != Token | (hold.count > 0 & !hold.releasing))
    & (fill = 0 | mshr[fill - 1].state = Pending)
    & (l2Action % 2 = 0 | (writeback.state = Queued & l2Count < L2_WRITES))
    & (l2Action < 2 | l2Count > 0)
  ==>
  begin
    Cycle(action, kind, address, fill, l2Action);
  end;
end;

-- Start states

procedure Reset(preload: 0..2);
begin
  undefine s1;
  undefine s2;
  undefine s3;
  undefine s4;
  undefine s5;
  undefine w;
  undefine lastWrite;
  undefine store;
  undefine mshr;
  undefine hold;
  undefine writeback;
  undefine l2Queue;
  s1.valid := false;
  s2.valid := false;
  s3.valid := false;
  s4.valid := false;
  s5.valid := false;
  w.valid := false;
  lastWrite.valid := false;
  for i: Index do
    store[i].tag.valid := false;
  end;
  for m: MshrId do
    mshr[m].state := Free;
    mshr[m].count := 0;
  end;
  hold.count := 0;
  hold.releasing := false;
  writeback.state := Empty;
  l2Count := 0;
  for l: Line do
    for v: Word do
      l2[l][v] := 0;
      memory[l][v] := 0;
      serial[l][v] := 0;
      written[l][v] := 0;
    end;
  end;
  requests := 0;

  -- dirty line A with a newer word 0 than L2, clean line C
  if preload = 1 then
    store[0].tag.valid := true;
    store[0].tag.tag := 0;
    store[0].tag.dirty := true;
    store[0].word[0] := 1;
    store[0].word[1] := 0;
    memory[0][0] := 1;
    store[1].tag.valid := true;
    store[1].tag.tag := 0;
    store[1].tag.dirty := false;
    store[1].word[0] := 0;
    store[1].word[1] := 0;
  end;

  -- writeback of line A queued, clean line B in its place
  if preload = 2 then
    store[0].tag.valid := true;
    store[0].tag.tag := 1;
    store[0].tag.dirty := false;
    store[0].word[0] := 0;
    store[0].word[1] := 0;
    writeback.state := Queued;
    writeback.line := 0;
    writeback.data[0] := 1;
    writeback.data[1] := 0;
    memory[0][0] := 1;
  end;
end;

ruleset preload: 0..2 do
  startstate "start"
  begin
    Reset(preload);
  end;
end;

function Drained(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid & !w.valid
       & (forall m: MshrId do mshr[m].state = Free end)
       & hold.count = 0 & !hold.releasing & writeback.state = Empty & l2Count = 0;
end;

ruleset preload: 0..2 do
  rule "next run"
    Drained() & requests = OPS
  ==>
  begin
    Reset(preload);
  end;
end;

-- Properties

function Current(l: Line; v: Word): Data;
begin
  if store[IndexOf(l)].tag.valid & store[IndexOf(l)].tag.tag = TagOf(l) then
    return store[IndexOf(l)].word[v];
  end;
  return l2[l][v];
end;

invariant "one MSHR per index waits for a fill"
  forall m1: MshrId do forall m2: MshrId do
    (m1 != m2 & mshr[m1].state != Free & mshr[m1].state != Replaying
     & mshr[m2].state != Free & mshr[m2].state != Replaying)
      -> IndexOf(mshr[m1].line) != IndexOf(mshr[m2].line)
  end end;

invariant "a drained slice holds what serial execution gives"
  Drained() ->
    forall l: Line do forall v: Word do Current(l, v) = memory[l][v] end end;
