-- Ordering protocol message model

const
  GROUP_COUNT: 1;
  MODULUS: 8;
  WINDOW: 2;
  SENDER_WINDOW: 4;
  HISTORY: 2;
  HOLD_SLOTS: 2;
  FLIT_SLOTS: 1;
  QUEUE_DEPTH: 2;
  HELD_CREDITS: 1;
  SHAPE_CHOICES: 3;

  -- Clear a switch to get the plan's first form back and see its fault.
  TOKEN_PER_SLICE: true;
  DUPLICATE_REFUSED: true;

type
  Group: scalarset(GROUP_COUNT);
  Slice: 0..1;
  Seq: 0..MODULUS-1;
  Early: 1..WINDOW;
  HoldSlot: 0..HOLD_SLOTS-1;
  OpCount: 0..FLIT_SLOTS;
  OpIndex: 0..FLIT_SLOTS-1;
  Offset: 0..SENDER_WINDOW-1;
  Credit: 0..HELD_CREDITS;
  Shape: array [Slice] of OpCount;
  Result: enum { Ok, RetryResult, ErrorResult };

  SenderState: enum { Waiting, Accepted };
  Sender: record
    base: Seq;
    issued: 0..SENDER_WINDOW;
    state: array [Offset] of SenderState;
  end;

  OrderEntry: record
    expected: Seq;
    arrived: array [Early] of boolean;
  end;

  HoldEntry: record
    busy: boolean;
    group: Group;
    seq: Seq;
  end;

  Release: record
    length: 0..HOLD_SLOTS;
    slot: array [0..HOLD_SLOTS-1] of HoldSlot;
  end;

  EntryKind: enum { Request, HeldRequest, Token };
  Entry: record
    kind: EntryKind;
    group: Group;
    seq: Seq;
    index: OpIndex;
    slot: HoldSlot;
    release: Release;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Entry;
  end;

  PendingTokens: record
    count: 0..HOLD_SLOTS;
    slot: array [0..HOLD_SLOTS-1] of HoldSlot;
  end;

  HoldList: record
    count: OpCount;
    group: Group;
    seq: Seq;
  end;

  Progress: record
    next: Seq;
    done: OpCount;
  end;

var
  sender: array [Group] of Sender;
  order: array [Group] of OrderEntry;
  hold: array [HoldSlot] of HoldEntry;
  credit: array [Slice] of Credit;
  queue: array [Slice] of Queue;
  pending: array [Slice] of PendingTokens;
  holdList: array [Slice] of array [HoldSlot] of HoldList;

  -- ghost state for the checks
  shape: array [Group] of array [Seq] of Shape;
  tail: array [Group] of Seq;
  progress: array [Slice] of array [Group] of Progress;

function Distance(first: Seq; last: Seq): Seq;
begin
  return (last + MODULUS - first) % MODULUS;
end;

function Add(s: Seq; n: 0..MODULUS): Seq;
begin
  return (s + n) % MODULUS;
end;

-- Queues

procedure Push(x: Slice; e: Entry);
begin
  assert queue[x].count < QUEUE_DEPTH "request queue overflow";
  queue[x].entry[queue[x].count] := e;
  queue[x].count := queue[x].count + 1;
end;

procedure Pop(x: Slice);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue[x].count then
      queue[x].entry[i] := queue[x].entry[i + 1];
    end;
  end;
  queue[x].count := queue[x].count - 1;
  undefine queue[x].entry[queue[x].count];
end;

function RequestEntry(g: Group; s: Seq; i: OpIndex): Entry;
var e: Entry;
begin
  undefine e;
  e.kind := Request;
  e.group := g;
  e.seq := s;
  e.index := i;
  return e;
end;

function HeldEntry(g: Group; s: Seq; i: OpIndex; h: HoldSlot): Entry;
var e: Entry;
begin
  undefine e;
  e.kind := HeldRequest;
  e.group := g;
  e.seq := s;
  e.index := i;
  e.slot := h;
  return e;
end;

function TokenEntry(r: Release): Entry;
var e: Entry;
begin
  undefine e;
  e.kind := Token;
  e.release := r;
  return e;
end;

-- Ghost checks at the slices

procedure Skip(x: Slice; g: Group);
var last: Seq;
begin
  last := Add(sender[g].base, sender[g].issued);
  while progress[x][g].next != last & progress[x][g].done = 0
        & shape[g][progress[x][g].next][x] = 0 do
    progress[x][g].next := Add(progress[x][g].next, 1);
  end;
end;

procedure Retire(g: Group);
begin
  while tail[g] != sender[g].base
        & forall x: Slice do progress[x][g].next != tail[g] end do
    undefine shape[g][tail[g]];
    tail[g] := Add(tail[g], 1);
  end;
end;

procedure Apply(x: Slice; g: Group; s: Seq; i: OpIndex);
begin
  if s != progress[x][g].next then
    error "operation applied out of sequence order or twice";
  end;
  if i != progress[x][g].done then
    error "operation applied out of slot order or twice";
  end;
  progress[x][g].done := i + 1;
  if progress[x][g].done = shape[g][s][x] then
    progress[x][g].next := Add(s, 1);
    progress[x][g].done := 0;
    Skip(x, g);
    Retire(g);
  end;
end;

-- Sender replies

procedure Slide(g: Group);
begin
  while sender[g].issued > 0 & sender[g].state[0] = Accepted do
    for i: 0..SENDER_WINDOW-1 do
      if i + 1 < sender[g].issued then
        sender[g].state[i] := sender[g].state[i + 1];
      end;
    end;
    sender[g].issued := sender[g].issued - 1;
    undefine sender[g].state[sender[g].issued];
    sender[g].base := Add(sender[g].base, 1);
  end;
  Retire(g);
end;

procedure Reply(g: Group; s: Seq; copy: boolean; result: Result);
var i: Seq;
begin
  i := Distance(sender[g].base, s);
  if !copy then
    switch result
    case Ok:
      sender[g].state[i] := Accepted;
    case RetryResult:
      -- resent at once, since the link delay covers the sender's delay
    case ErrorResult:
      error "a flit that was never accepted is refused";
    end;
  elsif i >= sender[g].issued then
    -- stale copy of an acknowledged flit
    if result = Ok then
      error "a stale copy is accepted";
    end;
  else
    switch result
    case Ok:
      if sender[g].state[i] = Accepted then
        error "a copy of an accepted flit is accepted again";
      end;
      sender[g].state[i] := Accepted;
    case RetryResult:
    case ErrorResult:
      if sender[g].state[i] != Accepted then
        error "a copy of a live flit is refused";
      end;
    end;
  end;
  Slide(g);
end;

-- Top decision

function FreedCount(g: Group): 0..WINDOW;
var k: 0..WINDOW;
begin
  k := 0;
  while k < WINDOW & order[g].arrived[k + 1] do
    k := k + 1;
  end;
  return k;
end;

function FreeSlotExists(): boolean;
begin
  return exists h: HoldSlot do !hold[h].busy end;
end;

function CreditsCover(f: Shape): boolean;
begin
  return forall x: Slice do f[x] <= credit[x] end;
end;

function RoomFor(f: Shape; tokens: 0..1): boolean;
begin
  return forall x: Slice do queue[x].count + f[x] + tokens <= QUEUE_DEPTH end;
end;

-- A flit that will dispatch waits while the queues lack room.
function CanDecide(g: Group; s: Seq): boolean;
var d: Seq; f: Shape; k: 0..WINDOW;
begin
  d := Distance(order[g].expected, s);
  if d >= MODULUS / 2 then
    return true;
  end;
  f := shape[g][s];
  if d = 0 then
    k := FreedCount(g);
    if TOKEN_PER_SLICE then
      return RoomFor(f, k > 0 ? 1 : 0);
    else
      return RoomFor(f, 0) & forall x: Slice do pending[x].count + k <= HOLD_SLOTS end;
    end;
  elsif d <= WINDOW then
    if order[g].arrived[d] & DUPLICATE_REFUSED then
      return true;
    elsif !FreeSlotExists() | !CreditsCover(f) then
      return true;
    else
      return RoomFor(f, 0);
    end;
  else
    return true;
  end;
end;

function SingleRelease(h: HoldSlot): Release;
var r: Release;
begin
  undefine r;
  r.length := 1;
  r.slot[0] := h;
  return r;
end;

procedure ReleaseHeld(g: Group; k: 0..WINDOW);
var r: Release; s: Seq;
begin
  undefine r;
  r.length := 0;
  for j: 1..WINDOW do
    if j <= k then
      s := Add(order[g].expected, j);
      for h: HoldSlot do
        if hold[h].busy & hold[h].group = g & hold[h].seq = s then
          r.slot[r.length] := h;
          r.length := r.length + 1;
          undefine hold[h];
          hold[h].busy := false;
          if !TOKEN_PER_SLICE then
            for x: Slice do
              if pending[x].count = 0 & queue[x].count < QUEUE_DEPTH then
                Push(x, TokenEntry(SingleRelease(h)));
              else
                pending[x].slot[pending[x].count] := h;
                pending[x].count := pending[x].count + 1;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  if TOKEN_PER_SLICE then
    for x: Slice do
      Push(x, TokenEntry(r));
    end;
  end;
end;

procedure Advance(g: Group; n: 1..WINDOW + 1);
begin
  for j: Early do
    if j + n <= WINDOW then
      order[g].arrived[j] := order[g].arrived[j + n];
    else
      order[g].arrived[j] := false;
    end;
  end;
  order[g].expected := Add(order[g].expected, n);
end;

procedure Decide(g: Group; s: Seq; copy: boolean);
var d: Seq; f: Shape; k: 0..WINDOW; h: HoldSlot;
begin
  d := Distance(order[g].expected, s);
  if d < MODULUS / 2 then
    f := shape[g][s];
  end;
  if d = 0 then
    k := FreedCount(g);
    for x: Slice do
      for i: OpIndex do
        if i < f[x] then
          Push(x, RequestEntry(g, s, i));
        end;
      end;
    end;
    if k > 0 then
      cover "an in-order flit frees held flits" true;
      ReleaseHeld(g, k);
    end;
    Advance(g, k + 1);
    Reply(g, s, copy, Ok);
  elsif d <= WINDOW then
    if order[g].arrived[d] & DUPLICATE_REFUSED then
      cover "a duplicate of a held flit is refused" true;
      Reply(g, s, copy, ErrorResult);
    elsif !FreeSlotExists() | !CreditsCover(f) then
      cover "an early flit is retried" true;
      Reply(g, s, copy, RetryResult);
    else
      -- take the lowest free hold slot
      for j: HoldSlot do
        if !hold[HOLD_SLOTS - 1 - j].busy then
          h := HOLD_SLOTS - 1 - j;
        end;
      end;
      hold[h].busy := true;
      hold[h].group := g;
      hold[h].seq := s;
      order[g].arrived[d] := true;
      cover "an early flit is held" true;
      for x: Slice do
        credit[x] := credit[x] - f[x];
        for i: OpIndex do
          if i < f[x] then
            Push(x, HeldEntry(g, s, i, h));
          end;
        end;
      end;
      Reply(g, s, copy, Ok);
    end;
  elsif d < MODULUS / 2 then
    Reply(g, s, copy, RetryResult);
  else
    cover "a stale copy is refused" copy;
    Reply(g, s, copy, ErrorResult);
  end;
end;

-- Late tokens of the first plan

ruleset x: Slice do
  rule "top queues a late release token"
    !TOKEN_PER_SLICE & pending[x].count > 0 & queue[x].count < QUEUE_DEPTH
  ==>
  begin
    Push(x, TokenEntry(SingleRelease(pending[x].slot[0])));
    for i: 0..HOLD_SLOTS-1 do
      if i + 1 < pending[x].count then
        pending[x].slot[i] := pending[x].slot[i + 1];
      end;
    end;
    pending[x].count := pending[x].count - 1;
    undefine pending[x].slot[pending[x].count];
  end;
end;

-- Sender

function ShapeOf(c: 0..4): Shape;
var f: Shape;
begin
  switch c
  case 0: f[0] := 1; f[1] := 0;
  case 1: f[0] := 0; f[1] := 1;
  case 2: f[0] := 1; f[1] := 1;
  case 3: f[0] := 2; f[1] := 0;
  case 4: f[0] := 0; f[1] := 2;
  end;
  return f;
end;

ruleset g: Group; c: 0..SHAPE_CHOICES-1 do
  -- Hold back a flit whose number would alias in the ghost state.
  rule "sender issues a flit"
    sender[g].issued < SENDER_WINDOW
    & Distance(tail[g], sender[g].base) + sender[g].issued < MODULUS - 1
  ==>
  var s: Seq;
  begin
    s := Add(sender[g].base, sender[g].issued);
    assert isundefined(shape[g][s][0]) "sequence numbers alias in the ghost state";
    shape[g][s] := ShapeOf(c);
    sender[g].state[sender[g].issued] := Waiting;
    sender[g].issued := sender[g].issued + 1;
    for x: Slice do
      Skip(x, g);
    end;
  end;
end;

ruleset g: Group; i: Offset do
  rule "top takes a flit"
    i < sender[g].issued & sender[g].state[i] = Waiting
    & CanDecide(g, Add(sender[g].base, i))
  ==>
  begin
    Decide(g, Add(sender[g].base, i), false);
  end;

  rule "top takes a duplicate"
    i < sender[g].issued & CanDecide(g, Add(sender[g].base, i))
  ==>
  begin
    Decide(g, Add(sender[g].base, i), true);
  end;
end;

ruleset g: Group; back: 1..HISTORY do
  rule "top takes a stale copy"
    true
  ==>
  begin
    Decide(g, (sender[g].base + MODULUS - back) % MODULUS, true);
  end;
end;

-- Slices

ruleset x: Slice do
  rule "slice takes the queue head"
    queue[x].count > 0
  ==>
  var e: Entry; h: HoldSlot;
  begin
    e := queue[x].entry[0];
    Pop(x);
    switch e.kind
    case Request:
      Apply(x, e.group, e.seq, e.index);
    case HeldRequest:
      if holdList[x][e.slot].count = 0 then
        if e.index != 0 then
          error "held request starts a hold list at a later slot";
        end;
        holdList[x][e.slot].group := e.group;
        holdList[x][e.slot].seq := e.seq;
      elsif holdList[x][e.slot].group != e.group | holdList[x][e.slot].seq != e.seq
            | holdList[x][e.slot].count != e.index then
        error "held request for a hold list of another flit";
      end;
      holdList[x][e.slot].count := holdList[x][e.slot].count + 1;
    case Token:
      if e.release.length = 0 then
        error "release token lists no hold slot";
      end;
      -- replay every listed hold list in order before the next request
      for p: 0..HOLD_SLOTS-1 do
        if p < e.release.length then
          h := e.release.slot[p];
          for i: OpIndex do
            if i < holdList[x][h].count then
              Apply(x, holdList[x][h].group, holdList[x][h].seq, i);
            end;
          end;
          if credit[x] + holdList[x][h].count > HELD_CREDITS then
            error "held credit returned twice";
          end;
          credit[x] := credit[x] + holdList[x][h].count;
          undefine holdList[x][h];
          holdList[x][h].count := 0;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine sender;
  undefine order;
  undefine hold;
  undefine queue;
  undefine pending;
  undefine holdList;
  undefine shape;
  undefine progress;
  for g: Group do
    sender[g].base := 0;
    sender[g].issued := 0;
    order[g].expected := 0;
    for j: Early do
      order[g].arrived[j] := false;
    end;
    tail[g] := 0;
    for x: Slice do
      progress[x][g].next := 0;
      progress[x][g].done := 0;
    end;
  end;
  for h: HoldSlot do
    hold[h].busy := false;
  end;
  for x: Slice do
    credit[x] := HELD_CREDITS;
    queue[x].count := 0;
    pending[x].count := 0;
    for h: HoldSlot do
      holdList[x][h].count := 0;
    end;
  end;
end;

-- Properties

function HeldInLists(x: Slice): 0..HOLD_SLOTS * FLIT_SLOTS;
var n: 0..HOLD_SLOTS * FLIT_SLOTS;
begin
  n := 0;
  for h: HoldSlot do
    n := n + holdList[x][h].count;
  end;
  return n;
end;

function HeldInQueue(x: Slice): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue[x].count then
      if queue[x].entry[i].kind = HeldRequest then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "sender and order table agree on the next expected number"
  forall g: Group do sender[g].base = order[g].expected end;

invariant "every busy hold slot belongs to an early flit with its bit set"
  forall h: HoldSlot do
    hold[h].busy ->
      (Distance(order[hold[h].group].expected, hold[h].seq) >= 1
       & Distance(order[hold[h].group].expected, hold[h].seq) <= WINDOW
       & order[hold[h].group].arrived[Distance(order[hold[h].group].expected, hold[h].seq)])
  end;

invariant "every set bit owns a hold slot"
  forall g: Group do forall j: Early do
    order[g].arrived[j] ->
      exists h: HoldSlot do
        hold[h].busy & hold[h].group = g & hold[h].seq = Add(order[g].expected, j)
      end
  end end;

invariant "no flit owns two hold slots"
  forall h1: HoldSlot do forall h2: HoldSlot do
    (h1 != h2 & hold[h1].busy & hold[h2].busy) ->
      (hold[h1].group != hold[h2].group | hold[h1].seq != hold[h2].seq)
  end end;

invariant "held credits are conserved"
  forall x: Slice do
    credit[x] + HeldInLists(x) + HeldInQueue(x) = HELD_CREDITS
  end;
