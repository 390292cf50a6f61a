-- tile 0 holds lanes 0 and 1, tile 1 holds lane 2
-- lane 0 runs streams, lanes 1 and 2 only issue and consume lines in one endless stream,
-- one line at a time

const
  TILES : 2;
  LANES : 3;
  BANKS : 2;
  CURRENT : 2;
  NEXT : 1;
  LINES : NEXT + BANKS;
  ENTRIES : CURRENT + NEXT;
  QUEUE : 2;
  WORK : 2;
  PLAIN_LINES : 1;

  -- request the next stream's lines as soon as their entries are free, not only after leader_last
  EARLY_NEXT : false;

  -- broken variants, selected by the makefile
  VARIANT : 0;
  FREE_EARLY : 1;
  FREE_OUT_OF_ORDER : 2;
  NEXT_IN_RING : 3;
  NO_CREDIT : 4;
  CLEAR_BUSY : 5;
  EARLY_REFETCH : 6;
  FULL_QUEUE : 7;
  TAG_WITHOUT_LANE : 8;

  RING : (VARIANT = NEXT_IN_RING) ? ENTRIES : CURRENT;

type
  tile_t : 0..TILES-1;
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  line_t : 0..LINES-1;
  entry_t : 0..ENTRIES-1;
  ring_t : 0..RING-1;
  queue_t : 0..QUEUE-1;

  entry_state : enum { free, waiting, filled };
  phase_t : enum { open, closing, idle };

  entry_r : record
    state : entry_state;
    line : line_t;
    drop : boolean;
    next : boolean;
  end;

  lane_r : record
    phase : phase_t;
    used : 0..WORK;
    head : ring_t;
    count : 0..RING;
    next_issued : 0..NEXT;
    entry : array [entry_t] of entry_r;
  end;

  request_r : record
    valid : boolean;
    lane : lane_t;
    entry : entry_t;
    line : line_t;
  end;

  line_r : record
    valid : boolean;
    lane : lane_t;
    entry : entry_t;
    line : line_t;
  end;

  bank_r : record
    slot : array [tile_t] of request_r;
    pointer : tile_t;
    count : 0..QUEUE;
    queue : array [queue_t] of line_r;
    credit_message : array [tile_t] of boolean;
  end;

  tile_r : record
    credit : array [bank_t] of boolean;
  end;

var
  lanes : array [lane_t] of lane_r;
  tiles : array [tile_t] of tile_r;
  banks : array [bank_t] of bank_r;
  clear_high : boolean;

function plain(l : lane_t) : boolean;
begin
  return l != 0;
end;

function tile_of(l : lane_t) : tile_t;
begin
  if l < 2 then
    return 0;
  end;
  return 1;
end;

function bank_of(n : line_t) : bank_t;
begin
  return n % BANKS;
end;

function current_line(b : bank_t) : line_t;
begin
  return NEXT + (b + BANKS - NEXT % BANKS) % BANKS;
end;

function ring_entry(l : lane_t; offset : 0..RING) : ring_t;
begin
  return (lanes[l].head + offset) % RING;
end;

function in_ring(l : lane_t; e : entry_t) : boolean;
begin
  if e >= RING then
    return false;
  end;
  return (e + RING - lanes[l].head) % RING < lanes[l].count;
end;

-- every waiting entry has exactly one line in flight, no other entry has any
function ownership() : boolean;
var n : array [lane_t] of array [entry_t] of 0..16;
begin
  for l : lane_t do
    for e : entry_t do
      n[l][e] := 0;
    end;
  end;
  for b : bank_t do
    for t : tile_t do
      if banks[b].slot[t].valid then
        n[banks[b].slot[t].lane][banks[b].slot[t].entry] := n[banks[b].slot[t].lane][banks[b].slot[t].entry] + 1;
      end;
    end;
    for q : queue_t do
      if banks[b].queue[q].valid then
        n[banks[b].queue[q].lane][banks[b].queue[q].entry] := n[banks[b].queue[q].lane][banks[b].queue[q].entry] + 1;
      end;
    end;
  end;
  for l : lane_t do
    for e : entry_t do
      if n[l][e] != (lanes[l].entry[e].state = waiting ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

function lane_busy(l : lane_t) : boolean;
begin
  for e : entry_t do
    if lanes[l].entry[e].state = waiting & (VARIANT != CLEAR_BUSY | e < CURRENT) then
      return true;
    end;
  end;
  return !plain(l) & lanes[l].phase != idle;
end;

function memory_idle() : boolean;
begin
  for b : bank_t do
    if banks[b].count > 0 then
      return false;
    end;
    for t : tile_t do
      if banks[b].slot[t].valid | banks[b].credit_message[t] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure free_entry(l : lane_t; e : entry_t);
begin
  lanes[l].entry[e].state := free;
  undefine lanes[l].entry[e].line;
  undefine lanes[l].entry[e].drop;
  lanes[l].entry[e].next := false;
end;

procedure send_request(l : lane_t; e : entry_t; n : line_t);
var t : tile_t;
begin
  t := tile_of(l);
  if VARIANT != NO_CREDIT then
    assert tiles[t].credit[bank_of(n)] "issue without credit";
  end;
  tiles[t].credit[bank_of(n)] := false;
  if banks[bank_of(n)].slot[t].valid then
    error "request without credit: slot already holds a request";
  end;
  banks[bank_of(n)].slot[t].valid := true;
  banks[bank_of(n)].slot[t].lane := l;
  banks[bank_of(n)].slot[t].entry := e;
  banks[bank_of(n)].slot[t].line := n;
  if lanes[l].entry[e].state != free then
    error "ownership: request allocates an entry that is not free";
  end;
  lanes[l].entry[e].state := waiting;
  lanes[l].entry[e].line := n;
  lanes[l].entry[e].drop := false;
end;

procedure clear_request(var r : request_r);
begin
  r.valid := false;
  undefine r.lane;
  undefine r.entry;
  undefine r.line;
end;

procedure clear_line(var r : line_r);
begin
  r.valid := false;
  undefine r.lane;
  undefine r.entry;
  undefine r.line;
end;

-- lane: current stream requests, gallop or prefetch
-- lines NEXT..LINES-1 stand for every line of the current stream, one per bank
ruleset l : lane_t; b : bank_t do
  rule "issue"
    lanes[l].phase != idle
    & !clear_high
    & lanes[l].count < (plain(l) ? PLAIN_LINES : RING)
    & (tiles[tile_of(l)].credit[b] | VARIANT = NO_CREDIT)
  ==>
  begin
    send_request(l, ring_entry(l, lanes[l].count), current_line(b));
    lanes[l].count := lanes[l].count + 1;
  end;
end;

-- lane: next stream lines 0..NEXT-1
ruleset l : lane_t do
  rule "prefetch next stream"
    !plain(l)
    & (EARLY_NEXT | lanes[l].phase != open)
    & lanes[l].next_issued < NEXT
    & (!clear_high | VARIANT = EARLY_REFETCH)
    & (VARIANT != NEXT_IN_RING | lanes[l].count < RING)
    & (tiles[tile_of(l)].credit[bank_of(lanes[l].next_issued)] | VARIANT = NO_CREDIT)
  ==>
  var e : entry_t;
  begin
    if VARIANT = NEXT_IN_RING then
      e := ring_entry(l, lanes[l].count);
      send_request(l, e, lanes[l].next_issued);
      lanes[l].entry[e].next := true;
      lanes[l].count := lanes[l].count + 1;
      lanes[l].next_issued := lanes[l].next_issued + 1;
    else
      e := CURRENT + lanes[l].next_issued;
      send_request(l, e, lanes[l].next_issued);
      lanes[l].next_issued := lanes[l].next_issued + 1;
    end;
  end;
end;

-- lane: head line enters the window
ruleset l : lane_t do
  rule "line enters window"
    lanes[l].phase != idle
    & lanes[l].count > 0
    & lanes[l].entry[lanes[l].head].state = filled
    & !lanes[l].entry[lanes[l].head].drop
    & !lanes[l].entry[lanes[l].head].next
  ==>
  begin
    free_entry(l, lanes[l].head);
    lanes[l].head := (lanes[l].head + 1) % RING;
    lanes[l].count := lanes[l].count - 1;
    if plain(l) then
      lanes[l].head := 0;
    elsif lanes[l].used < WORK then
      lanes[l].used := lanes[l].used + 1;
    end;
  end;
end;

-- lane: dropped line has returned
ruleset l : lane_t; e : ring_t do
  rule "free dropped entry"
    lanes[l].count > 0
    & (e = lanes[l].head | (VARIANT = FREE_OUT_OF_ORDER & in_ring(l, e)))
    & lanes[l].entry[e].state = filled
    & lanes[l].entry[e].drop
  ==>
  begin
    free_entry(l, e);
    if e = lanes[l].head then
      lanes[l].head := (lanes[l].head + 1) % RING;
      lanes[l].count := lanes[l].count - 1;
    end;
  end;
end;

-- lane: gallop decision drops every line the ring holds
ruleset l : lane_t do
  rule "gallop"
    !plain(l)
    & lanes[l].phase != idle
    & exists e : ring_t do in_ring(l, e) & !lanes[l].entry[e].drop & !lanes[l].entry[e].next end
  ==>
  begin
    for e : ring_t do
      if in_ring(l, e) & !lanes[l].entry[e].next then
        lanes[l].entry[e].drop := true;
      end;
    end;
  end;
end;

ruleset l : lane_t do
  rule "leader_last enters fifo"
    !plain(l)
    & lanes[l].phase = open
  ==>
  begin
    lanes[l].phase := closing;
  end;
end;

-- lane: end record, stream no longer needs its lines
ruleset l : lane_t do
  rule "stream end"
    lanes[l].phase = closing
    & lanes[l].used = WORK
  ==>
  begin
    for e : ring_t do
      if in_ring(l, e) & !lanes[l].entry[e].next then
        lanes[l].entry[e].drop := true;
      end;
    end;
    if VARIANT = FREE_EARLY then
      for e : ring_t do
        if in_ring(l, e) then
          free_entry(l, e);
        end;
      end;
      lanes[l].count := 0;
    end;
    lanes[l].phase := idle;
    lanes[l].used := 0;
  end;
end;

-- lane: first leader of the next stream, lines 0..NEXT-1 enter together
ruleset l : lane_t do
  rule "next stream starts"
    lanes[l].phase = idle
    & !clear_high
    & lanes[l].next_issued = NEXT
    & forall e : entry_t do
        (VARIANT = NEXT_IN_RING ? lanes[l].entry[e].next : e >= CURRENT) -> lanes[l].entry[e].state = filled
      end
  ==>
  begin
    for e : entry_t do
      if VARIANT = NEXT_IN_RING then
        if lanes[l].entry[e].state != free & lanes[l].entry[e].next then
          lanes[l].entry[e].next := false;
          lanes[l].entry[e].drop := true;
        end;
      elsif e >= CURRENT then
        free_entry(l, e);
      end;
    end;
    lanes[l].phase := open;
    lanes[l].next_issued := 0;
  end;
end;

-- bank arbiter, round robin from pointer
ruleset b : bank_t do
  rule "grant"
    exists t : tile_t do banks[b].slot[t].valid end
    & (banks[b].count < QUEUE | VARIANT = FULL_QUEUE)
  ==>
  var winner : tile_t;
  begin
    if banks[b].slot[banks[b].pointer].valid then
      winner := banks[b].pointer;
    else
      winner := (banks[b].pointer + 1) % TILES;
    end;
    if banks[b].count = QUEUE then
      error "read data queue overflow";
    end;
    banks[b].queue[banks[b].count].valid := true;
    banks[b].queue[banks[b].count].lane := banks[b].slot[winner].lane;
    banks[b].queue[banks[b].count].entry := banks[b].slot[winner].entry;
    banks[b].queue[banks[b].count].line := banks[b].slot[winner].line;
    banks[b].count := banks[b].count + 1;
    clear_request(banks[b].slot[winner]);
    if banks[b].credit_message[winner] then
      error "credit pulse while the last one is still pending";
    end;
    banks[b].credit_message[winner] := true;
    banks[b].pointer := (winner + 1) % TILES;
  end;
end;

ruleset b : bank_t; t : tile_t do
  rule "credit"
    banks[b].credit_message[t]
  ==>
  begin
    if tiles[t].credit[b] then
      error "credit for a bank with no outstanding request";
    end;
    tiles[t].credit[b] := true;
    banks[b].credit_message[t] := false;
  end;
end;

-- tile writes the returned line into its entry
procedure write_line(t : tile_t; r : line_r);
var l : lane_t;
var e : entry_t;
begin
  l := r.lane;
  if VARIANT = TAG_WITHOUT_LANE then
    l := 2 * t;
  end;
  e := r.entry;
  if lanes[l].entry[e].state != waiting then
    error "return for an entry that is not waiting";
  end;
  if lanes[l].entry[e].line != r.line then
    error "data: returned line is not the line requested for the entry";
  end;
  lanes[l].entry[e].state := filled;
end;

-- return arbiter takes a queue head for its tile
ruleset b : bank_t; t : tile_t do
  rule "return"
    banks[b].count > 0
    & tile_of(banks[b].queue[0].lane) = t
  ==>
  begin
    write_line(t, banks[b].queue[0]);
    for q : queue_t do
      if q + 1 < QUEUE then
        banks[b].queue[q] := banks[b].queue[q + 1];
      end;
    end;
    clear_line(banks[b].queue[QUEUE - 1]);
    banks[b].count := banks[b].count - 1;
  end;
end;

-- load interlock: clear, fill or bist, clear falls
rule "clear rises"
  !clear_high
  & (memory_idle() | VARIANT = CLEAR_BUSY)
  & forall l : lane_t do !lane_busy(l) end
==>
begin
  clear_high := true;
  for l : lane_t do
    for e : entry_t do
      free_entry(l, e);
    end;
    lanes[l].head := 0;
    lanes[l].count := 0;
    lanes[l].next_issued := 0;
  end;
end;

rule "clear falls"
  clear_high
==>
begin
  clear_high := false;
end;

startstate "reset"
begin
  clear_high := false;
  for l : lane_t do
    lanes[l].phase := plain(l) ? open : idle;
    lanes[l].used := 0;
    lanes[l].head := 0;
    lanes[l].count := 0;
    lanes[l].next_issued := 0;
    for e : entry_t do
      free_entry(l, e);
    end;
  end;
  for t : tile_t do
    for b : bank_t do
      tiles[t].credit[b] := true;
    end;
  end;
  for b : bank_t do
    banks[b].pointer := 0;
    banks[b].count := 0;
    for t : tile_t do
      clear_request(banks[b].slot[t]);
      banks[b].credit_message[t] := false;
    end;
    for q : queue_t do
      clear_line(banks[b].queue[q]);
    end;
  end;
end;

invariant "ownership" ownership();

-- order: the allocated entries of the ring are exactly head..head+count-1
invariant "order"
  forall l : lane_t do
    forall e : ring_t do
      in_ring(l, e) = (lanes[l].entry[e].state != free)
    end
  end;

-- the array may change while clear is high, so nothing may be read or held then
invariant "no line read or held across a fill"
  clear_high -> (memory_idle() & forall l : lane_t do forall e : entry_t do lanes[l].entry[e].state = free end end);

invariant "next stream region"
  forall l : lane_t do
    forall e : entry_t do
      (e >= RING & e - CURRENT >= lanes[l].next_issued) -> lanes[l].entry[e].state = free
    end
  end;

invariant "one credit per tile and bank"
  forall t : tile_t do
    forall b : bank_t do
      (tiles[t].credit[b] ? 1 : 0)
      + (banks[b].slot[t].valid ? 1 : 0)
      + (banks[b].credit_message[t] ? 1 : 0)
      = 1
    end
  end;

liveness "lane 0 stream can end" lanes[0].phase = idle;
liveness "lane 0 next stream can start" lanes[0].phase = open;
liveness "lane 1 line can return" PLAIN_LINES = 0 | lanes[1].entry[0].state = filled;
liveness "lane 1 line can enter the window" lanes[1].entry[0].state = free;
liveness "lane 2 line can return" PLAIN_LINES = 0 | lanes[2].entry[0].state = filled;
liveness "lane 2 line can enter the window" lanes[2].entry[0].state = free;
liveness "clear can fall" !clear_high;
