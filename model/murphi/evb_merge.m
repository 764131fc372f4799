-- EVB merger: merge order, time reference, floors and drop accounting

const
  PORTS: 2;
  DEPTH: 2;
  STAMPS: 8;
  REACH: 1;
  ANCIENT: STAMPS - REACH - 1;

type
  Port: 0..PORTS-1;
  Stamp: 0..STAMPS-1;
  Fill: 0..DEPTH;
  Slot: 0..DEPTH-1;
  Kind: enum { PULSE, MARKER, CONFIG };
  Setting: enum { ENABLE_TOGGLE, RESET_PORT, OTHER_REGISTER };

  Entry: record
    kind: Kind;
    time: Stamp;
  end;

  Queue: record
    fill: Fill;
    entry: array [Slot] of Entry;
  end;

  Link: record
    queue: Queue;
    floor: Stamp;
    enabled: boolean;
    resetting: boolean;
    timedOut: boolean;
    caughtUp: boolean;
    ledger: -1..DEPTH+1;
  end;

var
  link: array [Port] of Link;
  reference: Stamp;
  lastOut: Stamp;

-- serial-number order

function before(a: Stamp; b: Stamp): boolean;
begin
  return (b - a + STAMPS) % STAMPS >= 1 & (b - a + STAMPS) % STAMPS < STAMPS / 2;
end;

function notAfter(a: Stamp; b: Stamp): boolean;
begin
  return a = b | before(a, b);
end;

-- Board time is kept at zero: when it moves on, every stamp is moved back by
-- one instead, so stamps are ages and comparisons still cross the wrap.
function inReach(a: Stamp): boolean;
begin
  return (STAMPS - a) % STAMPS <= REACH;
end;

function olderStamp(a: Stamp): Stamp;
begin
  return (a + STAMPS - 1) % STAMPS;
end;

-- queue access

function empty(p: Port): boolean;
begin
  return link[p].queue.fill = 0;
end;

function headKind(p: Port): Kind;
begin
  return link[p].queue.entry[0].kind;
end;

function headTime(p: Port): Stamp;
begin
  return link[p].queue.entry[0].time;
end;

procedure pop(p: Port);
begin
  alias q: link[p].queue do
    for s: Slot do
      if s < q.fill - 1 then
        q.entry[s] := q.entry[s + 1];
      end;
    end;
    undefine q.entry[q.fill - 1];
    q.fill := q.fill - 1;
  end;
end;

procedure push(p: Port; k: Kind; t: Stamp);
begin
  alias q: link[p].queue do
    q.entry[q.fill].kind := k;
    if k != CONFIG then
      q.entry[q.fill].time := t;
    end;
    q.fill := q.fill + 1;
  end;
end;

function queuedRecords(p: Port): Fill;
var n: Fill;
begin
  n := 0;
  for s: Slot do
    if s < link[p].queue.fill & link[p].queue.entry[s].kind != MARKER then
      n := n + 1;
    end;
  end;
  return n;
end;

-- merge membership

function staleFloor(p: Port): boolean;
begin
  return !isundefined(link[p].floor) & !isundefined(reference)
         & before(link[p].floor, reference);
end;

-- A configuration record at port 0's head has no time, so the port stands in
-- the merge by its floor, as if its queue were empty.
function timedHead(p: Port): boolean;
begin
  return !empty(p) & headKind(p) != CONFIG;
end;

-- A port stands in the merge by its floor only while the floor is not before
-- the reference. Setting "behind" on a late pulse alone lets an old marker
-- hold the merge until the next link timeout.
function inMerge(p: Port): boolean;
begin
  return link[p].enabled & !link[p].resetting & !link[p].timedOut
         & (timedHead(p) | !staleFloor(p));
end;

function holdsBelow(q: Port; p: Port; t: Stamp): boolean;
begin
  if !inMerge(q) then
    return false;
  end;
  if timedHead(q) then
    if headKind(q) = PULSE & headTime(q) = t then
      return q < p;
    end;
    return before(headTime(q), t);
  end;
  if isundefined(link[q].floor) then
    return true;
  end;
  return before(link[q].floor, t);
end;

function releasable(p: Port): boolean;
var t: Stamp;
begin
  if !link[p].enabled | link[p].resetting | !timedHead(p) then
    return false;
  end;
  if headKind(p) != PULSE then
    return false;
  end;
  t := headTime(p);
  if !isundefined(reference) then
    if before(t, reference) then
      return false;
    end;
  end;
  for q: Port do
    if q != p then
      if holdsBelow(q, p, t) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- reference advance to the earliest head or floor in the merge

procedure advanceReference();
var earliest: Stamp;
var found: boolean;
var blocked: boolean;
begin
  if isundefined(reference) then
    return;
  end;
  found := false;
  blocked := false;
  for p: Port do
    if inMerge(p) then
      if timedHead(p) then
        if !found | before(headTime(p), earliest) then
          earliest := headTime(p);
        end;
        found := true;
      elsif isundefined(link[p].floor) then
        blocked := true;
      else
        if !found | before(link[p].floor, earliest) then
          earliest := link[p].floor;
        end;
        found := true;
      end;
    end;
  end;
  if found & !blocked then
    if before(reference, earliest) then
      reference := earliest;
    end;
  end;
end;

-- record taken from a queue

procedure takeHead(p: Port);
var t: Stamp;
begin
  if headKind(p) != CONFIG then
    t := headTime(p);
    if inMerge(p) & (isundefined(reference) | !before(t, reference)) then
      link[p].caughtUp := true;
    end;
    link[p].floor := t;
  end;
  pop(p);
end;

procedure account(p: Port);
begin
  link[p].ledger := link[p].ledger - 1;
end;

-- The receive side refuses records for the whole reset, so the queue is
-- emptied once, when the reset starts.
procedure flush(p: Port);
begin
  while !empty(p) do
    if headKind(p) != MARKER then
      account(p);
    end;
    pop(p);
  end;
end;

-- board time and link activity

-- Boards send in timestamp order. The model holds the board to the newest
-- stamp still in its queue, or else its floor, and forgets records dropped on
-- the way, which allows more orders than a board can send.
function notBeforeLastKnown(p: Port; t: Stamp): boolean;
begin
  for s: Slot do
    if s < link[p].queue.fill then
      if link[p].queue.entry[s].kind != CONFIG then
        if before(t, link[p].queue.entry[s].time) then
          return false;
        end;
      end;
    end;
  end;
  if link[p].timedOut | isundefined(link[p].floor) then
    return true;
  end;
  return notAfter(link[p].floor, t);
end;

ruleset p: Port; k: Kind; t: Stamp do
  rule "board sends"
    (k != CONFIG | p = 0)
    & (k = CONFIG | (inReach(t) & notBeforeLastKnown(p, t)))
    & (k != CONFIG | t = 0)
  ==>
  begin
    if k != MARKER then
      link[p].ledger := link[p].ledger + 1;
    end;

    if link[p].resetting then
      -- refused, pulses and configuration records are flushed
      if k != MARKER then
        account(p);
      end;
    elsif link[p].queue.fill = DEPTH then
      -- overflow, markers dropped uncounted
      if k != MARKER then
        account(p);
      end;
    else
      push(p, k, t);
      link[p].timedOut := false;
    end;

    advanceReference();
  end;
end;

ruleset p: Port do
  -- Any empty port may time out, which covers a board that stops its clock.
  -- The floor is kept. Once it is before the reference it holds nothing.
  rule "link timeout"
    empty(p) & !link[p].timedOut & !link[p].resetting
  ==>
  begin
    link[p].timedOut := true;
    link[p].caughtUp := false;
    advanceReference();
  end;
end;

-- Board time moves on only while every live stamp stays within REACH of it,
-- which stands for the 2^31-tick limit that rst_n covers. Stamps that no rule
-- reads again are undefined when they fall out of reach.
function staysInReach(a: Stamp): boolean;
begin
  return isundefined(a) | inReach(olderStamp(a));
end;

-- A kept floor that falls out of reach stops at ANCIENT, one tick beyond
-- REACH. It still compares before every live stamp, as the real floor does,
-- and it must not be undefined because an undefined floor holds the merge.
function floorKeepsUp(p: Port): boolean;
begin
  return link[p].timedOut | link[p].resetting | isundefined(link[p].floor)
         | link[p].floor = ANCIENT | inReach(olderStamp(link[p].floor));
end;

procedure ageFloor(p: Port);
begin
  if !isundefined(link[p].floor) & link[p].floor != ANCIENT then
    link[p].floor := olderStamp(link[p].floor);
  end;
end;

procedure age(var a: Stamp);
begin
  if !isundefined(a) then
    a := olderStamp(a);
    if !inReach(a) then
      undefine a;
    end;
  end;
end;

rule "board time advances"
  staysInReach(reference)
  & forall p: Port do
      (forall s: Slot do
         s >= link[p].queue.fill | link[p].queue.entry[s].kind = CONFIG
         | inReach(olderStamp(link[p].queue.entry[s].time))
       endforall)
      & floorKeepsUp(p)
    endforall
==>
begin
  for p: Port do
    for s: Slot do
      if s < link[p].queue.fill & link[p].queue.entry[s].kind != CONFIG then
        link[p].queue.entry[s].time := olderStamp(link[p].queue.entry[s].time);
      end;
    end;
    ageFloor(p);
  end;
  age(reference);
  age(lastOut);
end;

-- merger read side

ruleset p: Port do
  rule "marker taken"
    !link[p].resetting & !empty(p) & headKind(p) = MARKER
  ==>
  begin
    takeHead(p);
    advanceReference();
  end;

  rule "pulse released"
    releasable(p)
  ==>
  var t: Stamp;
  begin
    t := headTime(p);
    if !isundefined(lastOut) then
      assert notAfter(lastOut, t) "output timestamps never decrease";
    end;
    lastOut := t;
    reference := t;
    takeHead(p);
    account(p);
    advanceReference();
  end;

  rule "late pulse dropped"
    link[p].enabled & !link[p].resetting & !empty(p) & headKind(p) = PULSE
    & !isundefined(reference) & before(headTime(p), reference)
  ==>
  begin
    assert !link[p].caughtUp "a pulse from a caught-up port is dropped as late";
    takeHead(p);
    account(p);
    advanceReference();
  end;

  rule "disabled pulse dropped"
    !link[p].enabled & !link[p].resetting & !empty(p) & headKind(p) = PULSE
  ==>
  begin
    takeHead(p);
    account(p);
    advanceReference();
  end;

  rule "port reset ends"
    link[p].resetting & empty(p)
  ==>
  begin
    link[p].resetting := false;
    link[p].timedOut := true;
    link[p].caughtUp := false;
    advanceReference();
  end;
end;

-- configuration records on port 0
ruleset target: Port; setting: Setting do
  rule "configuration record consumed"
    !link[0].resetting & !empty(0) & headKind(0) = CONFIG
    & (setting != OTHER_REGISTER | target = 0)
  ==>
  begin
    pop(0);
    account(0);
    if setting = ENABLE_TOGGLE then
      link[target].enabled := !link[target].enabled;
      link[target].caughtUp := false;
    elsif setting = RESET_PORT then
      if !link[target].resetting then
        link[target].resetting := true;
        link[target].caughtUp := false;
        flush(target);
      end;
    end;
    advanceReference();
  end;
end;

-- reset state, map sweep finished

startstate
begin
  undefine link;
  for p: Port do
    link[p].queue.fill := 0;
    link[p].enabled := true;
    link[p].resetting := false;
    link[p].timedOut := false;
    link[p].caughtUp := false;
    link[p].ledger := 0;
  end;
  undefine reference;
  undefine lastOut;
end;

-- checks

invariant "every pulse and configuration record is sent or counted once"
  forall p: Port do link[p].ledger = queuedRecords(p) endforall;

invariant "reference not before the last output"
  isundefined(lastOut) | (!isundefined(reference) & notAfter(lastOut, reference));

invariant "a port behind the reference never holds the merge"
  forall p: Port do
    !(inMerge(p) & !timedHead(p) & staleFloor(p))
  endforall;

liveness "queues can always drain"
  forall p: Port do empty(p) endforall;
