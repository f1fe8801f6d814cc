-- Coincidence window pipeline model

const
  DEPTH: 2;
  HITS: 3;
  TOP: 3;
  COINC: 1;
  PIXELS: 3;
  LINKS: 1;
  TOT_MAX: 2;
  SUM_MAX: 3;
  FORCED_RELEASE: true;
  RESTART_WHEN_EMPTY: true;

type
  Time: 0..TOP;
  Deadline: 0..TOP+COINC;
  Pixel: 0..PIXELS-1;
  Link: 0..LINKS-1;
  Tot: 1..TOT_MAX;
  Sum: 0..SUM_MAX;
  HitId: 0..HITS-1;
  HitCount: 0..HITS;
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;
  Members: array[HitId] of boolean;

  Entry: record
    valid: boolean;
    link: Link;
    pixel: Pixel;
    time: Time;
    deadline: Deadline;
    largest: Tot;
    sum: Sum;
    members: Members;
  end;

  Input: record
    valid: boolean;
    marker: boolean;
    link: Link;
    pixel: Pixel;
    time: Time;
    tot: Tot;
    id: HitId;
  end;

  Hit: record
    link: Link;
    pixel: Pixel;
    time: Time;
    tot: Tot;
  end;

var
  slots: array[Slot] of Entry;
  head: Slot;
  count: Fill;
  newestValid: boolean;
  newest: Time;
  output: Entry;
  input: Input;

  -- stream source, and the values of each hit by arrival number
  running: boolean;
  lastValid: boolean;
  last: Time;
  used: HitCount;
  hits: array[HitId] of Hit;
  released: Members;
  lastFirstValid: boolean;
  lastFirst: HitId;

-- pixels lie on one row, so 0 and 2 are not neighbours
function Neighbours(a: Pixel; b: Pixel): boolean;
begin
  return a != b & (a + 1 = b | b + 1 = a);
end;

function Matches(entry: Entry; item: Input): boolean;
begin
  return entry.valid & entry.link = item.link & Neighbours(entry.pixel, item.pixel)
    & item.time <= entry.deadline;
end;

procedure ClearEntry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.link;
  undefine entry.pixel;
  undefine entry.time;
  undefine entry.deadline;
  undefine entry.largest;
  undefine entry.sum;
  for h: HitId do entry.members[h] := false; endfor;
end;

procedure ClearInput(var item: Input);
begin
  item.valid := false;
  undefine item.marker;
  undefine item.link;
  undefine item.pixel;
  undefine item.time;
  undefine item.tot;
  undefine item.id;
end;

-- check an event against the hits it was built from
procedure CheckRelease(entry: Entry);
var
  first: HitId;
  found: boolean;
  total: 0..HITS*TOT_MAX;
  best: HitId;
begin
  found := false;
  total := 0;
  for h: HitId do
    if entry.members[h] then
      assert !released[h] "hit released in two events";
      released[h] := true;
      total := total + hits[h].tot;
      if !found then
        first := h;
        best := h;
        found := true;
      elsif hits[h].tot > hits[best].tot then
        best := h;
      endif;
    endif;
  endfor;
  assert found "event without hits";
  assert entry.time = hits[first].time "event time is not its first hit's";
  assert entry.link = hits[first].link "event link is not its first hit's";
  if total > SUM_MAX then total := SUM_MAX; endif;
  assert entry.sum = total "time over threshold sum wrong";
  assert entry.pixel = hits[best].pixel "event pixel is not the largest single hit's";
  if lastFirstValid then
    assert lastFirst < first "events released out of insertion order";
  endif;
  lastFirstValid := true;
  lastFirst := first;
end;

-- one core cycle; the source may load the input register when it is empty
ruleset
  kind: 0..2; link: Link; pixel: Pixel; time: Time; tot: Tot; outReady: boolean
do
rule "cycle"
  (kind = 0 & link = 0 & pixel = 0 & time = 0 & tot = 1)
  | (kind = 2 & link = 0 & pixel = 0 & tot = 1 & running & !input.valid
     & (!lastValid | last <= time))
  | (kind = 1 & running & !input.valid & used < HITS & (!lastValid | last <= time))
==>
var
  flush: boolean;
  outFree: boolean;
  inReady: boolean;
  accept: boolean;
  matched: boolean;
  target: Slot;
  slot: Slot;
  release: boolean;
  insert: boolean;
  next: array[Slot] of Entry;
  nextOutput: Entry;
  entry: Entry;
begin
  next := slots;
  nextOutput := output;

  -- output register drains into the FIFO
  if output.valid & outReady then
    ClearEntry(nextOutput);
  endif;
  outFree := !output.valid | outReady;

  -- stall only for a forced release that cannot leave, decided from registers
  flush := !running & !input.valid;
  inReady := count < DEPTH | outFree;
  if !FORCED_RELEASE then
    inReady := count < DEPTH;
  endif;
  accept := input.valid & inReady;

  -- compare with every entry, oldest first
  matched := false;
  if accept & !input.marker then
    for i: Slot do
      slot := (head + i) % DEPTH;
      if !matched & i < count & Matches(slots[slot], input) then
        matched := true;
        target := slot;
      endif;
    endfor;
  endif;
  insert := accept & !input.marker & !matched;

  -- release the oldest: forced, flushed or past its deadline
  release := false;
  if count > 0 & outFree then
    if insert & count = DEPTH then
      release := true;
    elsif flush then
      release := true;
    elsif newestValid & slots[head].deadline < newest then
      release := true;
    endif;
  endif;
  if release then
    CheckRelease(slots[head]);
    nextOutput := slots[head];
    ClearEntry(next[head]);
  endif;

  -- merge into the oldest matching entry
  if matched then
    entry := slots[target];
    entry.sum := (entry.sum + input.tot > SUM_MAX) ? SUM_MAX : entry.sum + input.tot;
    if input.tot > entry.largest then
      entry.pixel := input.pixel;
      entry.largest := input.tot;
    endif;
    entry.members[input.id] := true;
    if release & target = head then
      -- the slot is being released this cycle, so the hit would be lost
      error "hit merged into an entry released in the same cycle";
    endif;
    next[target] := entry;
  endif;

  -- insert at the young end
  if insert then
    ClearEntry(entry);
    entry.valid := true;
    entry.link := input.link;
    entry.pixel := input.pixel;
    entry.time := input.time;
    entry.deadline := input.time + COINC;
    entry.largest := input.tot;
    entry.sum := input.tot;
    entry.members[input.id] := true;
    next[(head + count) % DEPTH] := entry;
  endif;

  slots := next;
  output := nextOutput;
  if release then
    head := (head + 1) % DEPTH;
    count := count - 1;
  endif;
  if insert then
    count := count + 1;
  endif;
  assert count <= DEPTH "window overfilled";

  -- newest time at the window input
  if accept then
    newestValid := true;
    newest := input.time;
    ClearInput(input);
  endif;

  -- source loads the next item
  if kind = 1 then
    input.valid := true;
    input.marker := false;
    input.link := link;
    input.pixel := pixel;
    input.time := time;
    input.tot := tot;
    input.id := used;
    hits[used].link := link;
    hits[used].pixel := pixel;
    hits[used].time := time;
    hits[used].tot := tot;
    used := used + 1;
    lastValid := true;
    last := time;
  elsif kind = 2 then
    input.valid := true;
    input.marker := true;
    input.time := time;
    lastValid := true;
    last := time;
  endif;
end;
end;

-- every link leaves; flush runs while nothing arrives
rule "links leave"
  running & !input.valid
==>
begin
  running := false;
end;

-- A link returns. The stream may restart at any time only once the window
-- is empty, because the merge tree keeps its high mark valid until then.
rule "links return"
  !running
==>
begin
  running := true;
  if count = 0 | !RESTART_WHEN_EMPTY then
    lastValid := false;
    undefine last;
  endif;
end;

startstate
begin
  for s: Slot do ClearEntry(slots[s]); endfor;
  head := 0;
  count := 0;
  newestValid := false;
  undefine newest;
  ClearEntry(output);
  ClearInput(input);
  running := true;
  lastValid := false;
  undefine last;
  used := 0;
  for h: HitId do
    undefine hits[h];
    released[h] := false;
  endfor;
  lastFirstValid := false;
  undefine lastFirst;
end;

-- properties
invariant "entries lie in the occupied part of the ring"
  forall i: Slot do slots[(head + i) % DEPTH].valid = (i < count) endforall;

liveness "every hit leaves and the window empties"
  count = 0 & !input.valid & forall h: HitId do h >= used | released[h] endforall;
