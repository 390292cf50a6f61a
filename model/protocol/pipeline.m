-- one rule is one clock cycle. A line's age counts cycles from req_valid at the memory boundary

const
  TILES : 2;
  BANKS : 2;
  OUTSTANDING : 3;
  UNCONTENDED_LATENCY : 3;
  LATENCY_BOUND : 5;
  CHOICES : (BANKS + 1) * (BANKS + 1);

  -- broken variants, selected by the makefile
  VARIANT : 0;
  GRANT_ON_OCCUPANCY : 1;
  SELECT_ON_HEAD : 2;
  FIXED_PRIORITY : 3;
  NO_CREDIT : 4;
  SINGLE_REGISTER : 5;

type
  tile_t : 0..TILES-1;
  bank_t : 0..BANKS-1;
  choice_t : 0..BANKS;
  code_t : 0..CHOICES-1;
  age_t : 0..LATENCY_BOUND;

  item_r : record
    valid : boolean;
    tile : tile_t;
    bank : bank_t;
    age : age_t;
    contended : boolean;
  end;

  bank_r : record
    slot : array [tile_t] of item_r;
    last : tile_t;
    credit : array [tile_t] of boolean;
    read : item_r;
    head : item_r;
    second : item_r;
  end;

  tile_r : record
    request : item_r;
    credit : array [bank_t] of boolean;
    outstanding : 0..OUTSTANDING;
    select : choice_t;
    last : bank_t;
  end;

var
  banks : array [bank_t] of bank_r;
  tiles : array [tile_t] of tile_r;

procedure clear_item(var x : item_r);
begin
  x.valid := false;
  undefine x.tile;
  undefine x.bank;
  undefine x.age;
  undefine x.contended;
end;

-- the registered return selects pop the bank's head at the end of this cycle
function popping(b : bank_t) : boolean;
begin
  return exists t : tile_t do tiles[t].select = b end;
end;

-- head of the next cycle belongs to tile t
function ready(b : bank_t; t : tile_t) : boolean;
begin
  if VARIANT = SELECT_ON_HEAD then
    return banks[b].head.valid & banks[b].head.tile = t;
  end;
  if popping(b) then
    if banks[b].second.valid then
      return banks[b].second.tile = t;
    end;
  elsif banks[b].head.valid then
    return banks[b].head.tile = t;
  end;
  return banks[b].read.valid & banks[b].read.tile = t;
end;

function space_for_grant(b : bank_t) : boolean;
var n : 0..4;
begin
  if VARIANT = SINGLE_REGISTER then
    return true;
  end;
  n := (banks[b].head.valid ? 1 : 0) + (banks[b].second.valid ? 1 : 0);
  if VARIANT = GRANT_ON_OCCUPANCY then
    return n <= 1;
  end;
  n := n + (banks[b].read.valid ? 1 : 0);
  if popping(b) then
    n := n - 1;
  end;
  return n <= 1;
end;

-- lines in flight that share a bank or a tile with x
function meets(x : item_r) : boolean;
var same_bank : 0..16;
var same_tile : 0..16;
begin
  same_bank := 0;
  same_tile := 0;
  for t : tile_t do
    if tiles[t].request.valid then
      if tiles[t].request.bank = x.bank then same_bank := same_bank + 1; end;
      if tiles[t].request.tile = x.tile then same_tile := same_tile + 1; end;
    end;
  end;
  for b : bank_t do
    for t : tile_t do
      if banks[b].slot[t].valid then
        if banks[b].slot[t].bank = x.bank then same_bank := same_bank + 1; end;
        if banks[b].slot[t].tile = x.tile then same_tile := same_tile + 1; end;
      end;
    end;
    if banks[b].read.valid then
      if banks[b].read.bank = x.bank then same_bank := same_bank + 1; end;
      if banks[b].read.tile = x.tile then same_tile := same_tile + 1; end;
    end;
    if banks[b].head.valid then
      if banks[b].head.bank = x.bank then same_bank := same_bank + 1; end;
      if banks[b].head.tile = x.tile then same_tile := same_tile + 1; end;
    end;
    if banks[b].second.valid then
      if banks[b].second.bank = x.bank then same_bank := same_bank + 1; end;
      if banks[b].second.tile = x.tile then same_tile := same_tile + 1; end;
    end;
  end;
  return same_bank > 1 | same_tile > 1;
end;

procedure mark(var x : item_r);
begin
  if x.valid & meets(x) then
    x.contended := true;
  end;
end;

procedure grow(var x : item_r);
begin
  if x.valid then
    if x.age = LATENCY_BOUND then
      error "line not returned within the latency bound";
    end;
    x.age := x.age + 1;
  end;
end;

-- each tile's request this cycle, BANKS for none
function choice_of(code : code_t; t : tile_t) : choice_t;
var n : code_t;
begin
  n := code;
  for i : tile_t do
    if i < t then
      n := n / (BANKS + 1);
    end;
  end;
  return n % (BANKS + 1);
end;

ruleset code : code_t do
  rule "cycle"
    forall t : tile_t do
      choice_of(code, t) = BANKS
      | ((tiles[t].credit[choice_of(code, t)] | VARIANT = NO_CREDIT) & tiles[t].outstanding < OUTSTANDING)
    end
  ==>
  var next_banks : array [bank_t] of bank_r;
  var next_tiles : array [tile_t] of tile_r;
  var winner : tile_t;
  var choice : 0..BANKS+TILES;
  var found : boolean;
  var x : item_r;
  begin
    -- contention seen in this cycle
    for t : tile_t do
      mark(tiles[t].request);
    end;
    for b : bank_t do
      for t : tile_t do
        mark(banks[b].slot[t]);
      end;
      mark(banks[b].read);
      mark(banks[b].head);
      mark(banks[b].second);
    end;

    next_banks := banks;
    next_tiles := tiles;

    -- return: registered select drives the mux into the tile's ret register
    for t : tile_t do
      if tiles[t].select != BANKS then
        x := banks[tiles[t].select].head;
        if !x.valid then
          error "return select points at an empty queue: line lost";
        end;
        if x.tile != t then
          error "data: line returned to the wrong tile";
        end;
        if !x.contended & x.age != UNCONTENDED_LATENCY then
          error "uncontended line missed its latency";
        end;
        next_tiles[t].outstanding := next_tiles[t].outstanding - 1;
      end;
    end;

    -- return arbiters, round robin from the bank after the last one taken
    for t : tile_t do
      next_tiles[t].select := BANKS;
      found := false;
      for offset : 1..BANKS do
        choice := (tiles[t].last + offset) % BANKS;
        if !found & ready(choice, t) then
          found := true;
          next_tiles[t].select := choice;
          next_tiles[t].last := choice;
        end;
      end;
    end;

    -- read data queue: pop, then push the read in flight
    for b : bank_t do
      if popping(b) then
        next_banks[b].head := banks[b].second;
        clear_item(next_banks[b].second);
      end;
      if banks[b].read.valid then
        if !next_banks[b].head.valid then
          next_banks[b].head := banks[b].read;
        elsif !next_banks[b].second.valid & VARIANT != SINGLE_REGISTER then
          next_banks[b].second := banks[b].read;
        else
          error "read data queue overflow";
        end;
      end;
    end;

    -- bank arbiters, round robin from the slot after the last grant
    for b : bank_t do
      clear_item(next_banks[b].read);
      for t : tile_t do
        next_banks[b].credit[t] := false;
      end;
      if space_for_grant(b) & exists t : tile_t do banks[b].slot[t].valid end then
        found := false;
        for offset : 1..TILES do
          if VARIANT = FIXED_PRIORITY then
            choice := offset - 1;
          else
            choice := (banks[b].last + offset) % TILES;
          end;
          if !found & banks[b].slot[choice].valid then
            found := true;
            winner := choice;
          end;
        end;
        next_banks[b].read := banks[b].slot[winner];
        clear_item(next_banks[b].slot[winner]);
        next_banks[b].credit[winner] := true;
        next_banks[b].last := winner;
      end;
    end;

    -- slots take the tiles' request registers
    for t : tile_t do
      if tiles[t].request.valid then
        if banks[tiles[t].request.bank].slot[t].valid then
          error "request without credit: slot already holds a request";
        end;
        next_banks[tiles[t].request.bank].slot[t] := tiles[t].request;
      end;
    end;

    -- every line in flight is one cycle older
    for t : tile_t do
      grow(next_tiles[t].request);
    end;
    for b : bank_t do
      for t : tile_t do
        grow(next_banks[b].slot[t]);
      end;
      grow(next_banks[b].read);
      grow(next_banks[b].head);
      grow(next_banks[b].second);
    end;

    -- tiles: credit pulses, then this cycle's request
    for t : tile_t do
      for b : bank_t do
        if banks[b].credit[t] then
          if tiles[t].credit[b] then
            error "credit for a bank with no outstanding request";
          end;
          next_tiles[t].credit[b] := true;
        end;
      end;
      choice := choice_of(code, t);
      clear_item(next_tiles[t].request);
      if choice != BANKS then
        next_tiles[t].credit[choice] := false;
        next_tiles[t].request.valid := true;
        next_tiles[t].request.tile := t;
        next_tiles[t].request.bank := choice;
        next_tiles[t].request.age := 0;
        next_tiles[t].request.contended := false;
        next_tiles[t].outstanding := next_tiles[t].outstanding + 1;
      end;
    end;

    banks := next_banks;
    tiles := next_tiles;
  end;
end;

startstate "reset"
begin
  for b : bank_t do
    for t : tile_t do
      clear_item(banks[b].slot[t]);
      banks[b].credit[t] := false;
    end;
    banks[b].last := TILES - 1;
    clear_item(banks[b].read);
    clear_item(banks[b].head);
    clear_item(banks[b].second);
  end;
  for t : tile_t do
    clear_item(tiles[t].request);
    for b : bank_t do
      tiles[t].credit[b] := true;
    end;
    tiles[t].outstanding := 0;
    tiles[t].select := BANKS;
    tiles[t].last := BANKS - 1;
  end;
end;

invariant "one credit per tile and bank"
  forall t : tile_t do
    forall b : bank_t do
      (tiles[t].credit[b] ? 1 : 0)
      + ((tiles[t].request.valid & tiles[t].request.bank = b) ? 1 : 0)
      + (banks[b].slot[t].valid ? 1 : 0)
      + (banks[b].credit[t] ? 1 : 0)
      = 1
    end
  end;

invariant "queue fills in order"
  forall b : bank_t do
    banks[b].second.valid -> banks[b].head.valid
  end;
