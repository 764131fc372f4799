-- EVB window pipeline, one rule firing per core cycle

const
  DEPTH: 2;
  SLOT: 4;
  TIMES: 2;
  NUMBERS: 3;
  SEQS: 4;

type
  Entry: 0..DEPTH-1;
  TimeChoice: 1..TIMES;
  WriteChoice: 0..TIMES;
  Timer: 0..SLOT*DEPTH-1;
  Seq: 0..SEQS-1;
  Number: 0..NUMBERS;
  Beats: 0..SLOT;
  Gap: 0..SLOT;
  Flag: enum { NONE, VETO_NEW, VETO_OLD, COINCIDENT };
  Use: enum { FREE, HELD, RELEASED };
  Fate: enum { IN_WINDOW };

  Slot: record
    use: Use;
    seq: Seq;
    timer: Timer;
    vetoed: boolean;
    number: Number;
  end;

  Copy: record
    seq: Seq;
    vetoed: boolean;
    number: Number;
  end;

var
  entry: array [Entry] of Slot;
  writePointer: Entry;
  broadcast: Seq;
  compared: Seq;
  flags: array [Entry] of Flag;
  framerBeats: Beats;
  windowTime: TimeChoice;
  pendingTime: TimeChoice;
  sinceOffer: Gap;
  nextNumber: 1..NUMBERS;
  nextSeq: Seq;

  -- scoreboard
  fate: array [Seq] of Fate;
  truthVetoed: array [Seq] of boolean;
  truthNumber: array [Seq] of Number;
  nextOut: Seq;
  sinceRelease: Gap;

function cycles(choice: TimeChoice): Timer;
begin
  return SLOT * choice - 1;
end;

function comparable(e: Entry): boolean;
begin
  return entry[e].use != FREE & !entry[e].vetoed;
end;

function due(e: Entry): boolean;
begin
  return entry[e].use = HELD & entry[e].timer = 0;
end;

function windowEmpty(): boolean;
begin
  return isundefined(broadcast) & isundefined(compared)
         & forall e: Entry do entry[e].use != HELD endforall;
end;

-- status start needs four clear cycles, this one included
function statusAllowed(): boolean;
begin
  return forall e: Entry do
           entry[e].use != HELD | entry[e].timer >= SLOT
         endforall;
end;

function pick(e: 0..2; f0: Flag; f1: Flag; f2: Flag): Flag;
begin
  if e = 0 then
    return f0;
  elsif e = 1 then
    return f1;
  end;
  return f2;
end;

ruleset offer: boolean; write: WriteChoice;
        f0: Flag; f1: Flag; f2: Flag do
  rule "clock"
    (!offer | (sinceOffer = SLOT & isundefined(pendingTime)))
    & (write = 0 | isundefined(pendingTime))
    & forall e: 0..2 do
        pick(e, f0, f1, f2) = NONE
        | (e < DEPTH & !isundefined(broadcast) & comparable(e))
      endforall
  ==>
  var statusClear: boolean;
  var heldAtStart: array [Entry] of boolean;
  var seqAtStart: array [Entry] of Seq;
  var releasing: boolean;
  var released: Entry;
  var copy: Copy;
  var newVetoed: boolean;
  var newNumber: Number;
  var matched: boolean;
  var found: boolean;
  var oldest: Entry;
  var startsEvent: boolean;
  begin
    statusClear := statusAllowed();
    for e: Entry do
      heldAtStart[e] := entry[e].use = HELD;
      if heldAtStart[e] then
        seqAtStart[e] := entry[e].seq;
      end;
    end;

    -- framer beat
    if framerBeats > 0 then
      framerBeats := framerBeats - 1;
    end;

    -- timed release into the framer's copy
    assert (forall a: Entry do forall b: Entry do
              a = b | !(due(a) & due(b)) endforall endforall)
      "two entries fall due in one cycle";
    releasing := false;
    for e: Entry do
      if due(e) then
        releasing := true;
        released := e;
      end;
    end;
    if releasing then
      assert entry[released].seq = nextOut "release out of order";
      assert sinceRelease = SLOT "two releases in one slot";
      copy.seq := entry[released].seq;
      copy.vetoed := entry[released].vetoed;
      copy.number := entry[released].number;
      entry[released].use := RELEASED;
      undefine entry[released].seq;
      undefine entry[released].timer;
      undefine entry[released].number;
      nextOut := (nextOut + 1) % SEQS;
      sinceRelease := 1;
    elsif sinceRelease < SLOT then
      sinceRelease := sinceRelease + 1;
    end;

    -- entry timers
    for e: Entry do
      if entry[e].use = HELD then
        entry[e].timer := entry[e].timer - 1;
      end;
    end;

    if !isundefined(compared) then

      -- scoreboard, by record, from the entries held at the start of the cycle
      newVetoed := false;
      for e: Entry do
        if flags[e] = VETO_NEW then
          newVetoed := true;
        end;
        if flags[e] = VETO_OLD & heldAtStart[e] then
          truthVetoed[seqAtStart[e]] := true;
        end;
      end;
      newNumber := 0;
      if !newVetoed then
        matched := false;
        found := false;
        for step: 0..DEPTH-1 do
          oldest := (writePointer + step) % DEPTH;
          if flags[oldest] = COINCIDENT & heldAtStart[oldest] & !found then
            if !truthVetoed[seqAtStart[oldest]] then
              matched := true;
              if truthNumber[seqAtStart[oldest]] != 0 then
                newNumber := truthNumber[seqAtStart[oldest]];
                found := true;
              end;
            end;
          end;
        end;
        if matched & !found then
          newNumber := nextNumber;
          for e: Entry do
            if flags[e] = COINCIDENT & heldAtStart[e] then
              if !truthVetoed[seqAtStart[e]] then
                truthNumber[seqAtStart[e]] := newNumber;
              end;
            end;
          end;
        end;
      end;
      truthVetoed[compared] := newVetoed;
      truthNumber[compared] := newNumber;

      -- gather: held entries take the update in place, and the entry that
      -- leaves in this cycle takes it in the framer's copy
      for e: Entry do
        if flags[e] = VETO_OLD then
          if entry[e].use = HELD then
            entry[e].vetoed := true;
          elsif releasing & e = released then
            copy.vetoed := true;
          end;
        end;
      end;
      if !newVetoed then
        matched := false;
        found := false;
        for step: 0..DEPTH-1 do
          oldest := (writePointer + step) % DEPTH;
          if flags[oldest] = COINCIDENT & !found then
            if entry[oldest].use = HELD then
              if !entry[oldest].vetoed then
                matched := true;
                if entry[oldest].number != 0 then
                  newNumber := entry[oldest].number;
                  found := true;
                end;
              end;
            elsif releasing & oldest = released & !copy.vetoed then
              matched := true;
              if copy.number != 0 then
                newNumber := copy.number;
                found := true;
              end;
            end;
          end;
        end;
        if matched & !found then
          newNumber := nextNumber;
          nextNumber := nextNumber % NUMBERS + 1;
          for e: Entry do
            if flags[e] = COINCIDENT then
              if entry[e].use = HELD then
                if !entry[e].vetoed then
                  entry[e].number := newNumber;
                end;
              elsif releasing & e = released & !copy.vetoed then
                copy.number := newNumber;
              end;
            end;
          end;
        end;
      end;

      -- write at the pointer, whose record may leave in this cycle
      assert entry[writePointer].use != HELD "write over a held entry";
      assert newNumber = truthNumber[compared] "new record takes a wrong number";
      entry[writePointer].use := HELD;
      entry[writePointer].seq := compared;
      entry[writePointer].timer := cycles(windowTime);
      entry[writePointer].vetoed := newVetoed;
      entry[writePointer].number := newNumber;
      writePointer := (writePointer + 1) % DEPTH;
      undefine compared;
      undefine flags;
    end;

    -- framer load, an event never waits
    startsEvent := false;
    if releasing then
      assert copy.vetoed = truthVetoed[copy.seq] "framer copy misses a veto";
      assert copy.number = truthNumber[copy.seq] "framer copy misses a number";
      if !copy.vetoed then
        assert framerBeats = 0 "event record delayed by the framer";
        startsEvent := true;
      end;
      undefine fate[copy.seq];
      undefine truthVetoed[copy.seq];
      undefine truthNumber[copy.seq];
    end;
    if startsEvent then
      framerBeats := SLOT;
    elsif framerBeats = 0 & statusClear then
      framerBeats := SLOT;
    end;

    -- compare flags registered in every entry
    if !isundefined(broadcast) then
      compared := broadcast;
      for e: Entry do
        flags[e] := pick(e, f0, f1, f2);
      end;
      undefine broadcast;
    end;

    -- merger output into the broadcast register
    if offer then
      assert isundefined(fate[nextSeq]) "sequence number reused in flight";
      fate[nextSeq] := IN_WINDOW;
      broadcast := nextSeq;
      nextSeq := (nextSeq + 1) % SEQS;
      sinceOffer := 1;
    elsif sinceOffer < SLOT then
      sinceOffer := sinceOffer + 1;
    end;

    -- window time register
    if write != 0 then
      pendingTime := write;
    end;
    if !isundefined(pendingTime) & windowEmpty() then
      windowTime := pendingTime;
      undefine pendingTime;
    end;
  end;
end;

startstate
begin
  undefine entry;
  for e: Entry do
    entry[e].use := FREE;
  end;
  writePointer := 0;
  undefine broadcast;
  undefine compared;
  undefine flags;
  framerBeats := 0;
  windowTime := TIMES;
  undefine pendingTime;
  sinceOffer := SLOT;
  nextNumber := 1;
  nextSeq := 0;
  undefine fate;
  undefine truthVetoed;
  undefine truthNumber;
  nextOut := 0;
  sinceRelease := SLOT;
end;

invariant "a record in the window has a fate"
  forall e: Entry do
    entry[e].use != HELD | !isundefined(fate[entry[e].seq])
  endforall;
