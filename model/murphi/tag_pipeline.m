-- TAG and ADDR stages of one layer group, cycle by cycle

const
  LANES: 2;
  SLOTS: 2;
  TILES: 3;
  BANKS: 2;
  WORDS: 2;
  INPUTS: 12;

type
  Lane: 0..LANES-1;
  Slot: 0..SLOTS-1;
  Tile: 0..TILES-1;
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  Generation: 0..1;

  HandlerState: enum { HANDLER_IDLE, HANDLER_REQUEST, HANDLER_FILL, HANDLER_TAG };

  -- A bank word names the tile, word and map generation that it was filled
  -- from, so that every read can be checked against what the lane wants.
  Data: record
    tile: Tile;
    word: Word;
    generation: Generation;
  end;

  AddrEntry: record
    valid: boolean;
    tile: Tile;
    word: array [Bank] of Word;
    hit: boolean;
    slot: Slot;
  end;

  TagEntry: record
    valid: boolean;
    tile: Tile;
  end;

  HeldAddress: record
    valid: boolean;
    slot: Slot;
    word: Word;
  end;

  Claim: record
    claimed: boolean;
    slot: Slot;
    word: Word;
  end;

  Served: record
    issue: array [Lane] of boolean;
    claim: array [Bank] of Claim;
  end;

var
  generation: Generation;
  applied: boolean;
  front_moved: boolean;

  tags: array [Slot] of TagEntry;
  recency: array [Slot] of Slot;
  memory: array [Slot] of array [Word] of Data;

  addr: array [Lane] of AddrEntry;
  held: array [Bank] of HeldAddress;
  read_register: array [Bank] of Data;

  handler: HandlerState;
  victim: Slot;
  missing: Tile;
  beats_written: 0..WORDS;

procedure ClearAddr(lane: Lane);
begin
  addr[lane].valid := false;
  undefine addr[lane].tile;
  undefine addr[lane].word;
  addr[lane].hit := false;
  undefine addr[lane].slot;
end;

procedure ClearHeld(bank: Bank);
begin
  held[bank].valid := false;
  undefine held[bank].slot;
  undefine held[bank].word;
  undefine read_register[bank];
end;

-- recency[0] is the least recently used slot
procedure Touch(slot: Slot);
var
  found: boolean;
begin
  found := false;
  for position: 0..SLOTS-2 do
    if recency[position] = slot then
      found := true;
    end;
    if found then
      recency[position] := recency[position + 1];
    end;
  end;
  recency[SLOTS-1] := slot;
end;

function SlotInAddr(slot: Slot): boolean;
begin
  for lane: Lane do
    if addr[lane].valid & addr[lane].hit & addr[lane].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function AddrMiss(): boolean;
begin
  for lane: Lane do
    if addr[lane].valid & !addr[lane].hit then
      return true;
    end;
  end;
  return false;
end;

function IsHeld(lane: Lane; bank: Bank): boolean;
begin
  return held[bank].valid & addr[lane].hit & held[bank].slot = addr[lane].slot
         & held[bank].word = addr[lane].word[bank];
end;

-- served set in lane order
function Serve(credit: 0..3): Served;
var
  served: Served;
  joins: boolean;
begin
  for bank: Bank do
    served.claim[bank].claimed := false;
    undefine served.claim[bank].slot;
    undefine served.claim[bank].word;
  end;
  for lane: Lane do
    joins := addr[lane].valid & !AddrMiss() & handler = HANDLER_IDLE
             & (credit / (lane + 1)) % 2 = 1;
    if joins then
      for bank: Bank do
        if !IsHeld(lane, bank) & served.claim[bank].claimed
           & !(served.claim[bank].slot = addr[lane].slot
               & served.claim[bank].word = addr[lane].word[bank]) then
          joins := false;
        end;
      end;
    end;
    served.issue[lane] := joins;
    if joins then
      for bank: Bank do
        if !IsHeld(lane, bank) & !served.claim[bank].claimed then
          served.claim[bank].claimed := true;
          served.claim[bank].slot := addr[lane].slot;
          served.claim[bank].word := addr[lane].word[bank];
        end;
      end;
    end;
  end;
  return served;
end;

-- Input n > 0 names tile (n - 1) / 4, bank 0 word (n - 1) % 2 and bank 1
-- word ((n - 1) / 2) % 2. Input 0 is a bubble.
procedure Enter(lane: Lane; input: 0..INPUTS);
begin
  assert !addr[lane].valid "fragment in ADDR is replaced before it issues";
  ClearAddr(lane);
  if input > 0 then
    addr[lane].valid := true;
    addr[lane].tile := (input - 1) / 4;
    addr[lane].word[0] := (input - 1) % 2;
    addr[lane].word[1] := ((input - 1) / 2) % 2;
    for slot: Slot do
      if tags[slot].valid & tags[slot].tile = addr[lane].tile then
        addr[lane].hit := true;
        addr[lane].slot := slot;
      end;
    end;
  end;
end;

startstate
  generation := 0;
  applied := false;
  front_moved := true;
  for slot: Slot do
    tags[slot].valid := false;
    undefine tags[slot].tile;
    recency[slot] := slot;
    for word: Word do
      undefine memory[slot][word];
    end;
  end;
  for lane: Lane do
    ClearAddr(lane);
  end;
  for bank: Bank do
    ClearHeld(bank);
  end;
  handler := HANDLER_IDLE;
  undefine victim;
  undefine missing;
  beats_written := 0;
end;

-- TAG to ADDR

-- The tag compare happens at the edge where TAG moves into ADDR, and the
-- front only moves when the handler is idle, so the fragment that TAG holds
-- is chosen at that edge and is not kept as state of its own.
ruleset input0: 0..INPUTS; input1: 0..INPUTS do
  rule "TAG moves into ADDR"
    front_moved
  ==>
  begin
    Enter(0, input0);
    Enter(1, input1);
    front_moved := false;
  end;
end;

-- one core clock edge

-- credit has one bit per lane, set when that lane's result queue has room
-- this cycle. Choices that cannot matter in the present state are pinned, so
-- that equal successors are not generated.
ruleset credit: 0..3; l1_answers: boolean do
  rule "clock edge"
    !front_moved
    & (!l1_answers | handler = HANDLER_REQUEST | handler = HANDLER_FILL)
    & forall lane: Lane do addr[lane].valid | (credit / (lane + 1)) % 2 = 1 end
  ==>
  var
    served: Served;
    stall: boolean;
    bank_read: boolean;
    old_read: Data;
    value: Data;
    found: boolean;
    first: Lane;
    choice: Slot;
    next_handler: HandlerState;
  begin
    served := Serve(credit);
    stall := exists lane: Lane do addr[lane].valid & !served.issue[lane] end;

    -- Bank read, read and held registers, texel select. The read register
    -- is loaded one edge after the address, but reads issued in the cycle
    -- before have landed by then, so both are done at the issue edge here.
    for bank: Bank do
      bank_read := served.claim[bank].claimed;
      old_read := read_register[bank];
      if bank_read then
        read_register[bank] := memory[served.claim[bank].slot][served.claim[bank].word];
        held[bank].valid := true;
        held[bank].slot := served.claim[bank].slot;
        held[bank].word := served.claim[bank].word;
      end;
      for lane: Lane do
        if served.issue[lane] then
          if !(bank_read & served.claim[bank].slot = addr[lane].slot
               & served.claim[bank].word = addr[lane].word[bank]) & bank_read then
            value := old_read;
          else
            value := read_register[bank];
          end;
          assert !isundefined(value.tile) "texel select picks an empty register";
          assert value.tile = addr[lane].tile & value.word = addr[lane].word[bank]
            "lane receives a word of another tile or address";
          assert value.generation = generation "lane receives a word of an old map";
        end;
      end;
    end;

    -- ADDR issue
    for lane: Lane do
      if served.issue[lane] then
        assert tags[addr[lane].slot].valid & tags[addr[lane].slot].tile = addr[lane].tile
          "issued lane reads a slot that does not hold its tile";
        assert handler = HANDLER_IDLE | addr[lane].slot != victim
          "issued lane reads a slot being refilled";
        Touch(addr[lane].slot);
        ClearAddr(lane);
      end;
    end;

    -- miss handler
    next_handler := handler;
    switch handler
    case HANDLER_IDLE:
      if AddrMiss() then
        found := false;
        for lane: Lane do
          if !found & addr[lane].valid & !addr[lane].hit then
            found := true;
            first := lane;
          end;
        end;
        missing := addr[first].tile;
        found := false;
        for slot: Slot do
          if !found & !tags[slot].valid & !SlotInAddr(slot) then
            found := true;
            choice := slot;
          end;
        end;
        for position: Slot do
          if !found & !SlotInAddr(recency[position]) then
            found := true;
            choice := recency[position];
          end;
        end;
        assert found "no victim slot is free of ADDR entries";
        victim := choice;
        tags[victim].valid := false;
        undefine tags[victim].tile;
        for word: Word do
          undefine memory[victim][word];
        end;
        next_handler := HANDLER_REQUEST;
      end;
    case HANDLER_REQUEST:
      if l1_answers then
        next_handler := HANDLER_FILL;
      end;
    case HANDLER_FILL:
      if l1_answers then
        memory[victim][beats_written].tile := missing;
        memory[victim][beats_written].word := beats_written;
        memory[victim][beats_written].generation := generation;
        for bank: Bank do
          ClearHeld(bank);
        end;
        if beats_written = WORDS - 1 then
          beats_written := 0;
          next_handler := HANDLER_TAG;
        else
          beats_written := beats_written + 1;
        end;
      end;
    case HANDLER_TAG:
      tags[victim].valid := true;
      tags[victim].tile := missing;
      Touch(victim);
      for lane: Lane do
        if addr[lane].valid & !addr[lane].hit & addr[lane].tile = missing then
          addr[lane].hit := true;
          addr[lane].slot := victim;
        end;
      end;
      undefine victim;
      undefine missing;
      next_handler := HANDLER_IDLE;
    end;
    handler := next_handler;

    if !stall then
      front_moved := true;
    end;
  end;
end;

-- configuration apply

-- A new configuration may come with a new shadow map, so the L1 answers
-- with the other generation from here on. One apply is enough to leave words
-- of both generations in the registers.
rule "apply configuration"
  !applied & forall lane: Lane do !addr[lane].valid end & handler = HANDLER_IDLE
==>
begin
  applied := true;
  generation := (generation + 1) % 2;
  for slot: Slot do
    tags[slot].valid := false;
    undefine tags[slot].tile;
    for word: Word do
      undefine memory[slot][word];
    end;
  end;
  for bank: Bank do
    ClearHeld(bank);
  end;
end;

-- checks

invariant "slot holds one tile"
  forall a: Slot do forall b: Slot do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].tile != tags[b].tile
  end end;

invariant "valid slot holds its own tile in every word"
  forall slot: Slot do
    tags[slot].valid -> forall word: Word do
      memory[slot][word].tile = tags[slot].tile & memory[slot][word].generation = generation
    end
  end;

invariant "ADDR hit names a valid slot of its tile"
  forall lane: Lane do
    (addr[lane].valid & addr[lane].hit)
      -> (tags[addr[lane].slot].valid & tags[addr[lane].slot].tile = addr[lane].tile)
  end;

invariant "victim is used by no ADDR entry"
  handler != HANDLER_IDLE -> !SlotInAddr(victim);

liveness "every fragment in ADDR issues"
  forall lane: Lane do !addr[lane].valid end;
