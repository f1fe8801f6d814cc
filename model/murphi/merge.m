-- Merge tree protocol model

const
  LINKS: 3;
  DEPTH: 1;
  TOP: 2;
  KILLS: 1;
  NAIVE_JOIN: false;
  RELOCK_CHECK: true;
  JOIN_MARK: true;
  MARK_ABOVE: true;
  MARKER_STAYS: true;
  STABLE: 1;
  ROOT_CANDIDATE: 2;
  NO_CANDIDATE: 3;

type
  Link: 0..LINKS-1;
  Number: 0..LINKS;
  Time: 0..TOP;
  Seq: 0..7;
  Arrival: 0..2*TOP+2;
  Side: 0..1;
  Candidate: 0..ROOT_CANDIDATE;
  Winner: 0..NO_CANDIDATE;

  Item: record
    valid: boolean;
    marker: boolean;
    time: Time;
    link: Number;
    seq: Seq;
  end;

  Key: record
    valid: boolean;
    time: Time;
    link: Number;
  end;

  Slot: record
    time: Time;
    seq: Seq;
  end;

  Candidates: array[Candidate] of Key;

  LinkState: record
    enabled: boolean;
    locked: boolean;
    present: boolean;
    joining: boolean;
    pending: Item;
    count: 0..DEPTH;
    buffer: array[0..DEPTH-1] of Slot;
    bound: Key;
    marked: boolean;
    relocked: boolean;
    next: Seq;
  end;

var
  links: array[Link] of LinkState;
  level1: array[Side] of Item;
  root: Item;
  candidate: array[Side] of Key;
  high: Key;
  lastMarker: Key;
  markerCurrent: boolean;
  lastOut: Key;
  hold: boolean;
  kills: 0..KILLS;

-- key order: time first, then the lower link
function KeyBefore(timeA: Time; linkA: Number; timeB: Time; linkB: Number): boolean;
begin
  return timeA < timeB | (timeA = timeB & linkA < linkB);
end;

procedure ClearItem(var item: Item);
begin
  item.valid := false;
  undefine item.marker;
  undefine item.time;
  undefine item.link;
  undefine item.seq;
end;

procedure ClearKey(var key: Key);
begin
  key.valid := false;
  undefine key.time;
  undefine key.link;
end;

procedure RaiseKey(var key: Key; time: Time; link: Number);
begin
  if !key.valid | KeyBefore(key.time, key.link, time, link) then
    key.valid := true;
    key.time := time;
    key.link := link;
  endif;
end;

procedure KeyOfItem(var key: Key; item: Item);
begin
  if item.valid then
    RaiseKey(key, item.time, item.link);
  endif;
end;

-- Pick the latest valid candidate with every pair compared, as the tree
-- does, so that equal keys go to the lower index.
function Latest(keys: Candidates): Winner;
var winner: array[Candidate] of boolean;
begin
  for i: Candidate do
    winner[i] := keys[i].valid;
  endfor;
  for first: Candidate do
    for second: Candidate do
      if first < second & keys[first].valid & keys[second].valid then
        if KeyBefore(keys[first].time, keys[first].link, keys[second].time, keys[second].link) then
          winner[first] := false;
        else
          winner[second] := false;
        endif;
      endif;
    endfor;
  endfor;
  for i: Candidate do
    if winner[i] then return i; endif;
  endfor;
  return NO_CANDIDATE;
end;

-- head shown by a link to its level-1 node
function LinkHead(l: Link): Item;
var head: Item;
begin
  ClearItem(head);
  if links[l].present & !links[l].joining then
    if links[l].count > 0 then
      head.valid := true;
      head.marker := false;
      head.time := links[l].buffer[0].time;
      head.link := l;
      head.seq := links[l].buffer[0].seq;
    elsif links[l].bound.valid then
      head.valid := true;
      head.marker := true;
      head.time := links[l].bound.time;
      head.link := l;
      -- A join mark of a higher link is shown above every link, since the
      -- link's own key of that time lies before the high mark.
      if MARK_ABOVE & links[l].marked & links[l].bound.link > l then
        head.link := LINKS;
      endif;
    endif;
  endif;
  return head;
end;

-- a node may choose only when every present input shows a head
function Ready(present0: boolean; head0: Item; present1: boolean; head1: Item): boolean;
begin
  return (present0 | present1) & (!present0 | head0.valid) & (!present1 | head1.valid);
end;

function Choose(present0: boolean; head0: Item; present1: boolean; head1: Item): Side;
begin
  if present0 & present1 then
    if KeyBefore(head1.time, head1.link, head0.time, head0.link) then
      return 1;
    endif;
    return 0;
  elsif present0 then
    return 0;
  endif;
  return 1;
end;

-- output of a node: its record, or a bound passed through, or nothing
function Shown(register: Item; present0: boolean; head0: Item; present1: boolean; head1: Item): Item;
var shown: Item;
begin
  ClearItem(shown);
  if register.valid then
    shown := register;
  elsif Ready(present0, head0, present1, head1) then
    if Choose(present0, head0, present1, head1) = 0 then
      if head0.marker then shown := head0; endif;
    else
      if head1.marker then shown := head1; endif;
    endif;
  endif;
  return shown;
end;

function Empty(): boolean;
begin
  return !level1[0].valid & !level1[1].valid & !root.valid;
end;

-- A present link's front-end sends in time order except after a relock;
-- an absent link, or one behind its join mark, may send any time. A link
-- sends one item per frame of 13 cycles, so none arrives while it joins.
function ArrivalValid(l: Link; a: Arrival): boolean;
var time: Time;
begin
  if a = 0 then return true; endif;
  if !(links[l].enabled & links[l].locked) | links[l].joining then return false; endif;
  if a <= TOP + 1 then time := a - 1; else time := a - TOP - 2; endif;
  return links[l].marked | links[l].relocked | !links[l].bound.valid | links[l].bound.time <= time;
end;

-- largest key the tree has taken: in a register or already sent
function Committed(): Key;
var key: Key;
begin
  key := lastOut;
  KeyOfItem(key, level1[0]);
  KeyOfItem(key, level1[1]);
  KeyOfItem(key, root);
  return key;
end;

procedure DropLate(l: Link; time: Time);
var committed: Key;
begin
  committed := Committed();
  assert !hold "late drop while the tree is held";
  assert committed.valid & !KeyBefore(committed.time, committed.link, time, l)
    "late drop of a record that is not late";
end;

procedure Append(l: Link; time: Time);
begin
  if links[l].count < DEPTH then
    links[l].buffer[links[l].count].time := time;
    links[l].buffer[links[l].count].seq := links[l].next;
    links[l].count := links[l].count + 1;
    links[l].next := links[l].next + 1;
  endif;
end;

procedure Deliver(l: Link; marker: boolean; time: Time);
begin
  -- Behind a join mark, only an item whose key is after the mark passes.
  -- After a relock while still present, an item older than the link's own
  -- bound is dropped as late.
  if links[l].marked then
    if !KeyBefore(links[l].bound.time, links[l].bound.link, time, l) then
      DropLate(l, time);
      return;
    endif;
  elsif RELOCK_CHECK & links[l].bound.valid & time < links[l].bound.time then
    return;
  endif;

  if !marker then
    Append(l, time);
  endif;
  links[l].marked := false;
  links[l].bound.valid := true;
  links[l].bound.time := time;
  links[l].bound.link := l;
end;

-- A joining item that is not after the high mark is dropped, and the link
-- stays present with the high mark as its join mark, which it shows as its
-- bound.
procedure Join(l: Link; marker: boolean; time: Time);
begin
  if !high.valid | KeyBefore(high.time, high.link, time, l) then
    Deliver(l, marker, time);
  else
    DropLate(l, time);
    if JOIN_MARK then
      links[l].marked := true;
      links[l].bound := high;
    endif;
  endif;
end;

procedure Pop(l: Link);
begin
  for i: 0..DEPTH-1 do
    if i + 1 < links[l].count then
      links[l].buffer[i] := links[l].buffer[i + 1];
    endif;
  endfor;
  links[l].count := links[l].count - 1;
  undefine links[l].buffer[links[l].count];
end;

-- seen at the output: renumber so that the next record expected is 0
procedure Renumber(l: Link);
begin
  for i: 0..DEPTH-1 do
    if i < links[l].count then
      links[l].buffer[i].seq := links[l].buffer[i].seq - 1;
    endif;
  endfor;
  for s: Side do
    if level1[s].valid & !level1[s].marker & level1[s].link = l then
      level1[s].seq := level1[s].seq - 1;
    endif;
  endfor;
  if root.valid & !root.marker & root.link = l then
    root.seq := root.seq - 1;
  endif;
  links[l].next := links[l].next - 1;
end;

procedure Shift(amount: Time);
begin
  for l: Link do
    for i: 0..DEPTH-1 do
      if i < links[l].count then
        links[l].buffer[i].time := links[l].buffer[i].time - amount;
      endif;
    endfor;
    if links[l].bound.valid then links[l].bound.time := links[l].bound.time - amount; endif;
    if links[l].joining then links[l].pending.time := links[l].pending.time - amount; endif;
  endfor;
  for s: Side do
    if level1[s].valid then level1[s].time := level1[s].time - amount; endif;
    if candidate[s].valid then candidate[s].time := candidate[s].time - amount; endif;
  endfor;
  if root.valid then root.time := root.time - amount; endif;
  if high.valid then high.time := high.time - amount; endif;
  if lastMarker.valid then lastMarker.time := lastMarker.time - amount; endif;
  if lastOut.valid then lastOut.time := lastOut.time - amount; endif;
end;

procedure Lower(var least: Time; valid: boolean; time: Time);
begin
  if valid & time < least then least := time; endif;
end;

-- Times are relative. After every cycle all stored times are shifted down so
-- that the smallest is 1, which lets time run on without bound and keeps 0
-- free for a record older than all others.
procedure Normalize();
var least: Time;
begin
  least := TOP;
  for l: Link do
    for i: 0..DEPTH-1 do
      if i < links[l].count then Lower(least, true, links[l].buffer[i].time); endif;
    endfor;
    if links[l].bound.valid then Lower(least, true, links[l].bound.time); endif;
    if links[l].joining then Lower(least, true, links[l].pending.time); endif;
  endfor;
  for s: Side do
    if level1[s].valid then Lower(least, true, level1[s].time); endif;
    if candidate[s].valid then Lower(least, true, candidate[s].time); endif;
  endfor;
  if root.valid then Lower(least, true, root.time); endif;
  if high.valid then Lower(least, true, high.time); endif;
  if lastMarker.valid then Lower(least, true, lastMarker.time); endif;
  if lastOut.valid then Lower(least, true, lastOut.time); endif;
  if least >= 2 then Shift(least - 1); endif;
end;

procedure ResetLink(l: Link);
begin
  links[l].locked := false;
  links[l].present := false;
  links[l].joining := false;
  ClearItem(links[l].pending);
  -- dropped records give their numbers back
  links[l].next := links[l].next - links[l].count;
  links[l].count := 0;
  for i: 0..DEPTH-1 do undefine links[l].buffer[i]; endfor;
  ClearKey(links[l].bound);
  links[l].marked := false;
  links[l].relocked := false;
end;

-- One core cycle: level-1 node n0 merges links 0 and 1, n1 passes link 2,
-- and the root merges n0 and n1. At most one link delivers an item in a
-- cycle, and the root's output is taken every cycle, to keep the state
-- space small.
ruleset source: Link; delivered: Arrival do
rule "cycle"
  ArrivalValid(source, delivered) & (delivered > 0 | source = 0)
==>
var
  heads: array[Link] of Item;
  shown: array[Side] of Item;
  shownPresent: array[Side] of boolean;
  pick: Item;
  side: Side;
  rootTakes: array[Side] of boolean;
  levelTakes: array[Side] of boolean;
  taken: array[Side] of Item;
  newRoot: Item;
  emitted: boolean;
  keys: Candidates;
  winner: Winner;
  out: Item;
  arrival: Arrival;
  time: Time;
  marker: boolean;
begin
  -- show heads
  for l: Link do
    heads[l] := LinkHead(l);
  endfor;
  shown[0] := Shown(level1[0], links[0].present, heads[0], links[1].present, heads[1]);
  shownPresent[0] := level1[0].valid | links[0].present | links[1].present;
  shown[1] := Shown(level1[1], links[2].present, heads[2], false, heads[2]);
  shownPresent[1] := level1[1].valid | links[2].present;

  -- root: send, then take a record or emit a marker
  ClearItem(out);
  newRoot := root;
  if root.valid then
    out := root;
    ClearItem(newRoot);
  endif;
  rootTakes[0] := false;
  rootTakes[1] := false;
  emitted := false;
  if !hold & !newRoot.valid & Ready(shownPresent[0], shown[0], shownPresent[1], shown[1]) then
    side := Choose(shownPresent[0], shown[0], shownPresent[1], shown[1]);
    pick := shown[side];
    if !pick.marker then
      newRoot := pick;
      rootTakes[side] := true;
      -- a record after the last marker retires it
      if lastMarker.valid & KeyBefore(lastMarker.time, lastMarker.link, pick.time, pick.link) then
        ClearKey(lastMarker);
      endif;
    elsif !lastMarker.valid | KeyBefore(lastMarker.time, lastMarker.link, pick.time, pick.link) then
      newRoot := pick;
      lastMarker.valid := true;
      lastMarker.time := pick.time;
      lastMarker.link := pick.link;
      emitted := true;
    endif;
  endif;

  -- level 1: take a record when the register is free
  for s: Side do
    levelTakes[s] := false;
    ClearItem(taken[s]);
    if !hold & (!level1[s].valid | rootTakes[s]) then
      if s = 0 then
        if Ready(links[0].present, heads[0], links[1].present, heads[1]) then
          pick := heads[Choose(links[0].present, heads[0], links[1].present, heads[1])];
          if !pick.marker then
            levelTakes[s] := true;
            taken[s] := pick;
          endif;
        endif;
      else
        if Ready(links[2].present, heads[2], false, heads[2]) & !heads[2].marker then
          levelTakes[s] := true;
          taken[s] := heads[2];
        endif;
      endif;
    endif;
  endfor;

  -- check the output
  if out.valid then
    if lastOut.valid then
      assert !KeyBefore(out.time, out.link, lastOut.time, lastOut.link) "output out of key order";
    endif;
    lastOut.valid := true;
    lastOut.time := out.time;
    lastOut.link := out.link;
  endif;

  -- update the link side, with the high mark of the cycle's start
  for l: Link do
    if l = source then arrival := delivered; else arrival := 0; endif;
    marker := arrival > TOP + 1;
    if arrival > 0 then
      if marker then time := arrival - TOP - 2; else time := arrival - 1; endif;
      links[l].relocked := false;
    endif;
    for s: Side do
      if levelTakes[s] & taken[s].link = l then
        Pop(l);
      endif;
    endfor;

    if links[l].present & links[l].joining then
      -- confirm the claim made last cycle
      links[l].joining := false;
      Join(l, links[l].pending.marker, links[l].pending.time);
      ClearItem(links[l].pending);
    elsif links[l].present then
      if arrival > 0 then
        Deliver(l, marker, time);
      endif;
    elsif arrival > 0 then
      -- a marker behind the high mark leaves the link absent
      if marker & high.valid & !KeyBefore(high.time, high.link, time, l) then
        DropLate(l, time);
      elsif NAIVE_JOIN then
        links[l].present := true;
        Join(l, marker, time);
      else
        links[l].present := true;
        links[l].joining := true;
        links[l].pending.valid := true;
        links[l].pending.marker := marker;
        links[l].pending.time := time;
        links[l].pending.link := l;
      endif;
    endif;

    -- leave once drained after an unlock
    if links[l].present & !links[l].locked & !links[l].joining & links[l].count = 0 then
      links[l].present := false;
      ClearKey(links[l].bound);
      links[l].marked := false;
    endif;
  endfor;

  -- registers
  for s: Side do
    if levelTakes[s] then
      level1[s] := taken[s];
      candidate[s].valid := true;
      candidate[s].time := taken[s].time;
      candidate[s].link := taken[s].link;
    elsif rootTakes[s] then
      ClearItem(level1[s]);
    endif;
  endfor;
  root := newRoot;

  -- High mark: the latest of the level-1 keys and the root's last marker.
  -- A candidate that is not the latest is dropped unless it was loaded in
  -- this cycle, so the latest always stays.
  if MARKER_STAYS then
    markerCurrent := markerCurrent | emitted;
  else
    markerCurrent := emitted;
  endif;
  for s: Side do
    keys[s] := candidate[s];
  endfor;
  if lastMarker.valid & markerCurrent then
    keys[ROOT_CANDIDATE] := lastMarker;
  else
    ClearKey(keys[ROOT_CANDIDATE]);
  endif;
  winner := Latest(keys);
  assert !high.valid | winner != NO_CANDIDATE "high mark lost while the tree runs";
  if winner = NO_CANDIDATE then
    ClearKey(high);
  else
    high := keys[winner];
  endif;
  for s: Side do
    if candidate[s].valid & !levelTakes[s] & winner != s then
      ClearKey(candidate[s]);
    endif;
  endfor;
  if !emitted & winner != ROOT_CANDIDATE then
    markerCurrent := false;
  endif;

  -- records must leave in each link's own order, each exactly once
  if out.valid & !out.marker then
    assert out.seq = 0 "record lost or duplicated";
    Renumber(out.link);
  endif;

  Normalize();
end;
end;

-- link events, on every link but the stable one
ruleset l: Link do
  rule "unlock"
    l != STABLE & links[l].enabled & links[l].locked & kills < KILLS
  ==>
  begin
    links[l].locked := false;
    kills := kills + 1;
  end;

  rule "lock"
    l != STABLE & links[l].enabled & !links[l].locked
  ==>
  begin
    links[l].locked := true;
    links[l].relocked := true;
  end;

  rule "disable"
    l != STABLE & links[l].enabled & kills < KILLS
  ==>
  begin
    links[l].enabled := false;
    ResetLink(l);
    kills := kills + 1;
  end;

  rule "enable"
    l != STABLE & !links[l].enabled
  ==>
  begin
    links[l].enabled := true;
  end;
end;

-- A new segment starts once no link is present and the tree and the units
-- behind it are empty, which can take any number of cycles.
rule "pipeline drained"
  forall l: Link do !links[l].present endforall & Empty() & (high.valid | lastOut.valid)
==>
begin
  for s: Side do ClearKey(candidate[s]); endfor;
  ClearKey(high);
  ClearKey(lastMarker);
  markerCurrent := false;
  ClearKey(lastOut);
end;

rule "release hold"
  hold
==>
begin
  hold := false;
end;

-- start just after run arm, with merge_hold set
startstate
begin
  for l: Link do
    links[l].enabled := l = STABLE;
    links[l].next := 0;
    links[l].count := 0;
    ResetLink(l);
    links[l].locked := l = STABLE;
  endfor;
  for s: Side do
    ClearItem(level1[s]);
    ClearKey(candidate[s]);
  endfor;
  ClearItem(root);
  ClearKey(high);
  ClearKey(lastMarker);
  markerCurrent := false;
  ClearKey(lastOut);
  hold := true;
  kills := 0;
end;

-- properties
invariant "sequence numbers stay in range"
  forall l: Link do links[l].next <= DEPTH + 3 endforall;

invariant "bound never shown ahead of stored records"
  forall l: Link do
    links[l].count = 0 | !links[l].bound.valid | links[l].buffer[links[l].count - 1].time <= links[l].bound.time
  endforall;

ruleset l: Link do
  liveness "stored records drain"
    links[l].count = 0;
end;
