-- Frame and message model of the resequencer

const
  SLOTS : 2;
  SEQS : 8;
  HALF : 4;
  FLOWS : 2;
  LANES : 2;
  PAGES : 5;
  ENTRIES : 2;
  RELEASE_DEPTH : PAGES - LANES;
  FIFO_DEPTH : 2;
  EPOCHS : 4;

  -- Limit the sources
  FULL_SECOND_FLOW : false;
  BAD_FRAMES : false;

  -- Set a rule to false to see the failure that it prevents.
  JOIN_WALK : true;
  HOLD_UNREAD_SLOT : true;
  MASK_UNREAD_SLOTS : true;
  DROP_OLD_COUNT : true;
  GUARD_AFTER_FIRST_FRAME : true;
  ADMIT_BY_QUEUE : true;
  RETURN_HELD_ENTRIES : true;
  SIZE_QUEUE_BY_PAGES : true;

type
  seq_t : 0..SEQS-1;
  slot_t : 0..SLOTS-1;
  flow_t : 0..FLOWS-1;
  lane_t : scalarset(LANES);
  epoch_t : 0..EPOCHS-1;
  page_t : scalarset(PAGES);
  owner_t : enum {FREE, PREFETCH, OPEN, TRANSIT, HELD, QUEUED};

  page_state : record
    owner : owner_t;
    flow : flow_t;
    seq : seq_t;
    epoch : epoch_t;
  end;

  lane_state : record
    has_prefetch : boolean;
    prefetch : page_t;
    refill_pending : boolean;
    busy : boolean;
    page : page_t;
  end;

  context_state : record
    fresh : boolean;
    restart : boolean;
    draining : boolean;
    count : 0..1;
    guard : boolean;
    walk_start : seq_t;
    walk_end : seq_t;
    held : array [slot_t] of boolean;
    head : array [slot_t] of page_t;
  end;

  source_state : record
    next : seq_t;
    epoch : epoch_t;
    recent_change : boolean;
    seen : boolean;
  end;

  egress_check : record
    valid : boolean;
    seq : seq_t;
    epoch : epoch_t;
  end;

var
  pages : array [page_t] of page_state;
  lanes : array [lane_t] of lane_state;
  contexts : array [flow_t] of context_state;
  sources : array [flow_t] of source_state;
  fifo : array [0..FIFO_DEPTH-1] of page_t;
  fifo_count : 0..FIFO_DEPTH;
  queue : array [0..RELEASE_DEPTH-1] of page_t;
  queue_count : 0..RELEASE_DEPTH;
  reserved : 0..LANES;
  entries_used : 0..PAGES;
  last_out : array [flow_t] of egress_check;

-- Sequence arithmetic

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function plus(a : seq_t; n : 0..SEQS) : seq_t;
begin
  return (a + n) % SEQS;
end;

-- Page tokens

procedure move(p : page_t; source : owner_t; target : owner_t);
begin
  assert pages[p].owner = source "page token in an unexpected owner";
  pages[p].owner := target;
  if target = FREE then
    undefine pages[p].flow;
    undefine pages[p].seq;
    undefine pages[p].epoch;
  end;
end;

function free_pages() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if pages[p].owner = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Page manager: refill lane prefetches

-- Refill in the step that frees or takes a page. A lane can admit only while
-- the free pages exceed the reserved ones, and every lane then has its
-- refill, so a later refill would only delay admission.
procedure refill_lanes();
begin
  for l : lane_t do
    for p : page_t do
      if lanes[l].refill_pending & pages[p].owner = FREE then
        assert !lanes[l].has_prefetch "refill for a lane that holds a prefetch";
        move(p, FREE, PREFETCH);
        lanes[l].prefetch := p;
        lanes[l].has_prefetch := true;
        lanes[l].refill_pending := false;
        reserved := reserved - 1;
      end;
    end;
  end;
end;

-- Release-queue entries and room

function entry_room() : boolean;
begin
  return !ADMIT_BY_QUEUE | entries_used < ENTRIES;
end;

-- Without the rule the queue has the old depth of one entry per admission.
function queue_room() : boolean;
begin
  if SIZE_QUEUE_BY_PAGES then
    return queue_count < RELEASE_DEPTH;
  else
    return queue_count < ENTRIES;
  end;
end;

-- Frames by their page tokens

function frames_outside_windows() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if pages[p].owner = OPEN | pages[p].owner = TRANSIT | pages[p].owner = QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function frames_held() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if pages[p].owner = HELD then
      n := n + 1;
    end;
  end;
  return n;
end;

function frames_before_resequencer() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if pages[p].owner = OPEN | pages[p].owner = TRANSIT then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure hold(p : page_t);
begin
  move(p, TRANSIT, HELD);
  if RETURN_HELD_ENTRIES then
    entries_used := entries_used - 1;
  end;
end;

-- Release queue

-- No release waits for egress, so every release must find room.
procedure release(p : page_t);
begin
  assert queue_room() "a release finds the release queue full";
  if pages[p].owner = HELD & RETURN_HELD_ENTRIES then
    entries_used := entries_used + 1;
  end;
  move(p, pages[p].owner, QUEUED);
  queue[queue_count] := p;
  queue_count := queue_count + 1;
end;

-- Free a frame on its free message, which the page manager takes at once
procedure free_frame(p : page_t; source : owner_t);
begin
  move(p, source, FREE);
  assert entries_used > 0 "free with no entry in use";
  entries_used := entries_used - 1;
  refill_lanes();
end;

procedure drop(p : page_t);
begin
  free_frame(p, TRANSIT);
end;

-- Context state

function walk_length(c : flow_t) : 0..SLOTS;
begin
  return distance(contexts[c].walk_end, contexts[c].walk_start);
end;

function holds_frames(c : flow_t) : boolean;
begin
  return exists s : slot_t do contexts[c].held[s] end;
end;

-- Release check

-- Extend the walk over the in-order run from its end. The slots of the
-- unfinished walk still have their bits set, so the search stops when the
-- walk covers the whole window.
procedure release_check(c : flow_t);
var steps : 0..SLOTS;
begin
  steps := 0;
  while steps < SLOTS
    & contexts[c].held[contexts[c].walk_end % SLOTS]
    & (!MASK_UNREAD_SLOTS | walk_length(c) < SLOTS) do
    contexts[c].walk_end := plus(contexts[c].walk_end, 1);
    steps := steps + 1;
  end;
end;

-- Start state

startstate
begin
  for p : page_t do
    pages[p].owner := FREE;
    undefine pages[p].flow;
    undefine pages[p].seq;
    undefine pages[p].epoch;
  end;

  for l : lane_t do
    lanes[l].has_prefetch := false;
    undefine lanes[l].prefetch;
    lanes[l].refill_pending := true;
    lanes[l].busy := false;
    undefine lanes[l].page;
  end;
  reserved := LANES;

  for c : flow_t do
    contexts[c].fresh := true;
    contexts[c].restart := false;
    contexts[c].draining := false;
    undefine contexts[c].count;
    contexts[c].guard := false;
    undefine contexts[c].walk_start;
    undefine contexts[c].walk_end;
    for s : slot_t do
      contexts[c].held[s] := false;
      undefine contexts[c].head[s];
    end;
    sources[c].next := 0;
    sources[c].epoch := 0;
    sources[c].recent_change := false;
    sources[c].seen := true;
    last_out[c].valid := false;
    undefine last_out[c].seq;
    undefine last_out[c].epoch;
  end;

  undefine fifo;
  fifo_count := 0;
  undefine queue;
  queue_count := 0;
  entries_used := 0;
  refill_lanes();
end;

-- Sources

-- The sources choose: 0 in order, 1 one frame lost, 2 a jump past the
-- window, 3 a copy of the frame before, 4 a sequence change.
function new_seq(f : flow_t; choice : 0..4) : seq_t;
begin
  if choice = 0 then return sources[f].next;
  elsif choice = 1 then return plus(sources[f].next, 1);
  elsif choice = 2 then return plus(sources[f].next, SLOTS);
  elsif choice = 3 then return plus(sources[f].next, SEQS - 1);
  else return plus(sources[f].next, HALF);
  end;
end;

function new_epoch(f : flow_t; choice : 0..4) : epoch_t;
begin
  if choice = 4 then
    return (sources[f].epoch + 1) % EPOCHS;
  else
    return sources[f].epoch;
  end;
end;

-- Keep every unreleased frame of the epoch within half the sequence space
-- of the new one, as a 16-bit space does for any real skew.
function fits(f : flow_t; s : seq_t; e : epoch_t) : boolean;
begin
  return forall q : page_t do
    !(pages[q].owner != FREE & pages[q].owner != PREFETCH
      & pages[q].flow = f
      & pages[q].epoch = e & distance(s, pages[q].seq) >= HALF)
  end;
end;

-- Rotate a flow's numbers so that its source starts from the first window
-- and the first two counts. Every rule depends only on differences of
-- numbers, on a number modulo the window and on the count bit, so this
-- keeps each state equivalent and cuts the state space by eight per flow.
procedure normalize(f : flow_t);
var shift : seq_t;
    turn : epoch_t;
begin
  shift := sources[f].next - sources[f].next % SLOTS;
  turn := sources[f].epoch - sources[f].epoch % 2;
  sources[f].next := distance(sources[f].next, shift);
  sources[f].epoch := (sources[f].epoch + EPOCHS - turn) % EPOCHS;
  for q : page_t do
    if pages[q].owner != FREE & pages[q].owner != PREFETCH & pages[q].flow = f then
      pages[q].seq := distance(pages[q].seq, shift);
      pages[q].epoch := (pages[q].epoch + EPOCHS - turn) % EPOCHS;
    end;
  end;
  if !contexts[f].fresh & !contexts[f].restart then
    contexts[f].walk_start := distance(contexts[f].walk_start, shift);
    contexts[f].walk_end := distance(contexts[f].walk_end, shift);
  end;
  if last_out[f].valid then
    last_out[f].seq := distance(last_out[f].seq, shift);
    last_out[f].epoch := (last_out[f].epoch + EPOCHS - turn) % EPOCHS;
  end;
end;

-- Allow a new count only while every frame of the flow that has yet to
-- leave carries the current one, and after a frame of the current count
-- has left. A one-bit count cannot tell apart two changes that the
-- resequencer saw as one.
function one_epoch(f : flow_t) : boolean;
begin
  return forall q : page_t do
    !((pages[q].owner = OPEN | pages[q].owner = TRANSIT
       | pages[q].owner = HELD | pages[q].owner = QUEUED)
      & pages[q].flow = f & pages[q].epoch != sources[f].epoch)
  end;
end;

-- Lane: admit a frame at header end

ruleset l : lane_t; f : flow_t; choice : 0..4 do
  rule "admit frame"
    !lanes[l].busy
    & lanes[l].has_prefetch
    & free_pages() > reserved
    & entry_room()
    & (choice != 4 | (!sources[f].recent_change & sources[f].seen & one_epoch(f)))
    & (FULL_SECOND_FLOW | f = 0 | choice = 0)
    & fits(f, new_seq(f, choice), new_epoch(f, choice))
  ==>
  var s : seq_t;
      e : epoch_t;
      p : page_t;
  begin
    s := new_seq(f, choice);
    e := new_epoch(f, choice);

    if choice != 3 then
      sources[f].next := plus(s, 1);
    end;
    if choice = 4 then
      if last_out[f].valid & last_out[f].epoch != sources[f].epoch then
        last_out[f].epoch := (sources[f].epoch + EPOCHS - 1) % EPOCHS;
      end;
      sources[f].epoch := e;
      sources[f].recent_change := true;
      sources[f].seen := false;
    end;

    p := lanes[l].prefetch;
    move(p, PREFETCH, OPEN);
    pages[p].flow := f;
    pages[p].seq := s;
    pages[p].epoch := e;
    lanes[l].page := p;
    lanes[l].busy := true;
    lanes[l].has_prefetch := false;
    undefine lanes[l].prefetch;
    lanes[l].refill_pending := true;
    reserved := reserved + 1;
    entries_used := entries_used + 1;
    refill_lanes();
    normalize(f);
  end;
end;

-- Lane writer: frame end

ruleset l : lane_t; good : boolean do
  rule "frame end"
    lanes[l].busy & (good | BAD_FRAMES)
  ==>
  var p : page_t;
  begin
    p := lanes[l].page;
    if good then
      -- The writer takes no last word while the descriptor path is full, and
      -- a lane's word FIFO then overflows, so a frame end must find room.
      assert fifo_count < FIFO_DEPTH "descriptor FIFO overflow";
      move(p, OPEN, TRANSIT);
      fifo[fifo_count] := p;
      fifo_count := fifo_count + 1;
    else
      free_frame(p, OPEN);
    end;
    lanes[l].busy := false;
    undefine lanes[l].page;
  end;
end;

-- Resequencer: insert

rule "insert"
  fifo_count > 0 & !contexts[pages[fifo[0]].flow].draining
==>
var p : page_t;
    c : flow_t;
    s : seq_t;
    k : 0..1;
    d : seq_t;
    slot : slot_t;
    taken : boolean;
begin
  p := fifo[0];
  c := pages[p].flow;
  s := pages[p].seq;
  k := pages[p].epoch % 2;
  slot := s % SLOTS;
  taken := true;

  alias x : contexts[c] do
    if x.fresh | x.restart then
      if x.restart then
        if x.count != k then
          x.guard := true;
        end;
      else
        x.guard := GUARD_AFTER_FIRST_FRAME;
      end;
      x.fresh := false;
      x.restart := false;
      x.count := k;
      x.walk_start := plus(s, 1);
      x.walk_end := plus(s, 1);
      release(p);

    elsif k != x.count then
      if DROP_OLD_COUNT & x.guard then
        drop(p);
      else
        x.draining := true;
        taken := false;
      end;

    else
      d := distance(s, x.walk_end);
      if d = 0 & (walk_length(c) = 0 | !JOIN_WALK) then
        x.walk_start := plus(s, 1);
        x.walk_end := plus(s, 1);
        release(p);
      elsif d < SLOTS & HOLD_UNREAD_SLOT & d + walk_length(c) >= SLOTS then
        taken := false;
      elsif d < SLOTS then
        if x.held[slot] then
          assert pages[x.head[slot]].seq = s
            & pages[x.head[slot]].epoch = pages[p].epoch
            "duplicate drop of a different frame";
          drop(p);
        else
          hold(p);
          x.held[slot] := true;
          x.head[slot] := p;
        end;
      elsif d < HALF then
        x.draining := true;
        taken := false;
      elsif distance(x.walk_end, s) <= walk_length(c) then
        assert x.held[slot] & pages[x.head[slot]].seq = s
          "duplicate drop of a frame not in the walk";
        drop(p);
      else
        drop(p);
      end;
      release_check(c);
    end;
  end;

  if taken then
    for i := 0 to FIFO_DEPTH - 2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;
end;

-- Resequencer: release walk step

ruleset c : flow_t do
  rule "walk step"
    !contexts[c].fresh & !contexts[c].restart & walk_length(c) > 0
  ==>
  var slot : slot_t;
      p : page_t;
  begin
    alias x : contexts[c] do
      slot := x.walk_start % SLOTS;
      assert x.held[slot] "walk read an empty slot";
      p := x.head[slot];
      assert pages[p].seq = x.walk_start "walk read a frame of another number";
      release(p);
      x.held[slot] := false;
      undefine x.head[slot];
      x.walk_start := plus(x.walk_start, 1);
    end;
  end;
end;

-- Resequencer: seek for a skip or a drain

ruleset c : flow_t do
  rule "seek"
    !contexts[c].fresh & !contexts[c].restart
    & walk_length(c) = 0 & holds_frames(c)
  ==>
  var n : 0..SLOTS;
  begin
    alias x : contexts[c] do
      n := 0;
      while n < SLOTS & !x.held[plus(x.walk_end, n) % SLOTS] do
        n := n + 1;
      end;
      x.walk_end := plus(x.walk_end, n);
      x.walk_start := x.walk_end;
    end;
    release_check(c);
  end;
end;

ruleset c : flow_t do
  rule "drain done"
    contexts[c].draining & walk_length(c) = 0 & !holds_frames(c)
  ==>
  begin
    contexts[c].draining := false;
    contexts[c].restart := true;
    undefine contexts[c].walk_start;
    undefine contexts[c].walk_end;
  end;
end;

-- Skew timer: end of the late guard

-- The timeout is taken to exceed the skew between channels, so it lapses
-- only when every frame sent before it has arrived.
ruleset c : flow_t do
  rule "guard timeout"
    (sources[c].recent_change | contexts[c].guard)
    & forall q : page_t do
        !((pages[q].owner = OPEN | pages[q].owner = TRANSIT)
          & pages[q].flow = c)
      end
  ==>
  begin
    sources[c].recent_change := false;
    contexts[c].guard := false;
  end;
end;

-- Egress

rule "egress"
  queue_count > 0
==>
var p : page_t;
    f : flow_t;
begin
  p := queue[0];
  for i := 0 to RELEASE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  -- Check order within the flow
  f := pages[p].flow;
  if last_out[f].valid then
    assert (pages[p].epoch + EPOCHS - last_out[f].epoch) % EPOCHS <= 2
      "frame of an earlier sequence change count after a later one";
    if pages[p].epoch = last_out[f].epoch then
      assert distance(pages[p].seq, last_out[f].seq) >= 1
        & distance(pages[p].seq, last_out[f].seq) <= HALF
        "frames of one flow out of order";
    end;
  end;
  last_out[f].valid := true;
  last_out[f].seq := pages[p].seq;
  last_out[f].epoch := pages[p].epoch;
  if pages[p].epoch = sources[f].epoch then
    sources[f].seen := true;
  end;
  free_frame(p, QUEUED);
end;

-- Ownership

function holders(p : page_t) : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for l : lane_t do
    if lanes[l].has_prefetch & lanes[l].prefetch = p then n := n + 1; end;
    if lanes[l].busy & lanes[l].page = p then n := n + 1; end;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i] = p then n := n + 1; end;
  end;
  for c : flow_t do
    for s : slot_t do
      if contexts[c].held[s] & contexts[c].head[s] = p then n := n + 1; end;
    end;
  end;
  for i := 0 to RELEASE_DEPTH - 1 do
    if i < queue_count & queue[i] = p then n := n + 1; end;
  end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p : page_t do
    (pages[p].owner = FREE) = (holders(p) = 0)
    & holders(p) <= 1
  end;

invariant "entries in use match the page tokens"
  entries_used = frames_outside_windows() + (RETURN_HELD_ENTRIES ? 0 : frames_held())
  & frames_outside_windows() + frames_held() = PAGES - free_pages() - (LANES - reserved)
  & (!ADMIT_BY_QUEUE | frames_before_resequencer() <= ENTRIES);

-- A flow that holds frames behind its missing frame must be able to admit
-- that frame on a free page unless the frames outside the windows take every
-- entry.
invariant "held frames never refuse the missing frame"
  forall f : flow_t do
    (!contexts[f].fresh & !contexts[f].restart & !contexts[f].draining
     & walk_length(f) = 0 & holds_frames(f)
     & free_pages() > reserved
     & exists l : lane_t do !lanes[l].busy & lanes[l].has_prefetch end
     & frames_outside_windows() < ENTRIES)
    -> entry_room()
  end;

invariant "held frames lie in the window ahead of the walk"
  forall c : flow_t do
    forall s : slot_t do
      contexts[c].held[s] ->
        (!contexts[c].fresh & !contexts[c].restart
         & pages[contexts[c].head[s]].flow = c
         & pages[contexts[c].head[s]].seq % SLOTS = s
         & distance(pages[contexts[c].head[s]].seq, contexts[c].walk_start) < SLOTS)
    end
  end;

invariant "every slot of the walk holds its frame"
  forall c : flow_t do
    (!contexts[c].fresh & !contexts[c].restart) ->
      forall n : 0..SLOTS-1 do
        n < walk_length(c) ->
          contexts[c].held[plus(contexts[c].walk_start, n) % SLOTS]
      end
  end;

-- No deadlock and no leak

liveness "the block can always drain"
  queue_count = 0 & fifo_count = 0
  & forall p : page_t do pages[p].owner = FREE | pages[p].owner = PREFETCH end;

-- Reach

cover "a frame is held" exists s : slot_t do contexts[0].held[s] end;
cover "the walk covers the window" !contexts[0].fresh & !contexts[0].restart & walk_length(0) = SLOTS;
cover "a flush drains the context" contexts[0].draining;
cover "the late guard is active" contexts[0].guard;
cover "the release queue holds a frame on every page" queue_count = RELEASE_DEPTH;
cover "the walk releases past the admission entries"
  !contexts[0].fresh & !contexts[0].restart & walk_length(0) > 0 & queue_count >= ENTRIES;
cover "a frame is held beside a full count" frames_held() > 0 & frames_outside_windows() = ENTRIES;
