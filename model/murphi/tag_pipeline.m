-- TAG and ADDR stages of one layer group, cycle by cycle

const
  LANES: 2;
  SLOTS: 2;
  TILES: 3;
  BANKS: 2;
  WORDS: 2;

type
  Lane: 0..LANES-1;
  Slot: 0..SLOTS-1;
  Tile: 0..TILES-1;
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  Generation: 0..1;
  Sequence: 0..1;

  HandlerState: enum { HANDLER_IDLE, HANDLER_REQUEST, HANDLER_FILL, HANDLER_TAG };

  -- A bank word names the tile, word and map generation that it was filled
  -- from, so that every read can be checked against what the lane wants.
  Data: record
    tile: Tile;
    word: Word;
    generation: Generation;
  end;

  Fragment: record
    valid: boolean;
    tile: Tile;
    word: array [Bank] of Word;
    sequence: Sequence;
  end;

  AddrEntry: record
    fragment: Fragment;
    hit: boolean;
    slot: Slot;
  end;

  ReadEntry: record
    fragment: Fragment;
    slot: Slot;
    from_held: array [Bank] of boolean;
    data: array [Bank] of Data;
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

var
  generation: Generation;
  tags: array [Slot] of TagEntry;
  lru: Slot;
  memory: array [Bank] of array [Slot] of array [Word] of Data;

  fp: array [Lane] of Fragment;
  tag: array [Lane] of Fragment;
  addr: array [Lane] of AddrEntry;
  rd: array [Lane] of ReadEntry;

  held: array [Bank] of HeldAddress;
  bank_read: array [Bank] of boolean;
  read_register: array [Bank] of Data;
  held_register: array [Bank] of Data;

  handler: HandlerState;
  victim: Slot;
  missing: Tile;
  beats_written: 0..WORDS;

  next_in: array [Lane] of Sequence;
  next_issue: array [Lane] of Sequence;

procedure ClearFragment(var fragment: Fragment);
begin
  fragment.valid := false;
  undefine fragment.tile;
  undefine fragment.word;
  undefine fragment.sequence;
end;

procedure ClearAddr(lane: Lane);
begin
  ClearFragment(addr[lane].fragment);
  addr[lane].hit := false;
  undefine addr[lane].slot;
end;

procedure ClearRead(lane: Lane);
begin
  ClearFragment(rd[lane].fragment);
  undefine rd[lane].slot;
  for bank: Bank do
    rd[lane].from_held[bank] := false;
    undefine rd[lane].data[bank];
  end;
end;

procedure Touch(slot: Slot);
begin
  if slot = lru then
    lru := (slot + 1) % SLOTS;
  end;
end;

function SlotInAddr(slot: Slot): boolean;
begin
  for lane: Lane do
    if addr[lane].fragment.valid & addr[lane].hit & addr[lane].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function AddrMiss(): boolean;
begin
  for lane: Lane do
    if addr[lane].fragment.valid & !addr[lane].hit then
      return true;
    end;
  end;
  return false;
end;

function PipelineEmpty(): boolean;
begin
  for lane: Lane do
    if tag[lane].valid | addr[lane].fragment.valid | rd[lane].fragment.valid then
      return false;
    end;
  end;
  return true;
end;

startstate
  generation := 0;
  for slot: Slot do
    tags[slot].valid := false;
    undefine tags[slot].tile;
  end;
  lru := 0;
  for bank: Bank do
    for slot: Slot do
      for word: Word do
        undefine memory[bank][slot][word];
      end;
    end;
    held[bank].valid := false;
    undefine held[bank].slot;
    undefine held[bank].word;
    bank_read[bank] := false;
    undefine read_register[bank];
    undefine held_register[bank];
  end;
  for lane: Lane do
    ClearFragment(fp[lane]);
    ClearFragment(tag[lane]);
    ClearAddr(lane);
    ClearRead(lane);
    next_in[lane] := 0;
    next_issue[lane] := 0;
  end;
  handler := HANDLER_IDLE;
  undefine victim;
  undefine missing;
  beats_written := 0;
end;

-- front end offers fragments

ruleset lane: Lane; tile: Tile; word0: Word; word1: Word do
  rule "FP holds fragment"
    !fp[lane].valid
  ==>
  begin
    fp[lane].valid := true;
    fp[lane].tile := tile;
    fp[lane].word[0] := word0;
    fp[lane].word[1] := word1;
    fp[lane].sequence := next_in[lane];
    next_in[lane] := (next_in[lane] + 1) % 2;
  end;
end;

-- one core clock edge

-- credit: bit per lane, set when that lane's result queue has room this cycle
-- l1_answers: the L1 takes the request or sends a beat this cycle
ruleset credit: 0..3; l1_answers: boolean do
  rule "clock edge"
    true
  ==>
  var
    claim: array [Bank] of Claim;
    issue: array [Lane] of boolean;
    joins: boolean;
    stall: boolean;
    found: boolean;
    first: Lane;
    choice: Slot;
    value: Data;
    next_handler: HandlerState;
  begin
    -- served set in lane order
    for bank: Bank do
      claim[bank].claimed := false;
      undefine claim[bank].slot;
      undefine claim[bank].word;
    end;
    stall := false;
    for lane: Lane do
      issue[lane] := false;
      if addr[lane].fragment.valid then
        joins := !AddrMiss() & handler = HANDLER_IDLE & (credit / (lane + 1)) % 2 = 1;
        if joins then
          for bank: Bank do
            if !(held[bank].valid & held[bank].slot = addr[lane].slot
                 & held[bank].word = addr[lane].fragment.word[bank])
               & claim[bank].claimed
               & !(claim[bank].slot = addr[lane].slot
                   & claim[bank].word = addr[lane].fragment.word[bank]) then
              joins := false;
            end;
          end;
        end;
        if joins then
          issue[lane] := true;
          for bank: Bank do
            if !(held[bank].valid & held[bank].slot = addr[lane].slot
                 & held[bank].word = addr[lane].fragment.word[bank])
               & !claim[bank].claimed then
              claim[bank].claimed := true;
              claim[bank].slot := addr[lane].slot;
              claim[bank].word := addr[lane].fragment.word[bank];
            end;
          end;
        else
          stall := true;
        end;
      end;
    end;

    -- RD to RDQ: read and held registers, texel select and data check
    for bank: Bank do
      if bank_read[bank] then
        for lane: Lane do
          if rd[lane].fragment.valid & !rd[lane].from_held[bank] then
            value := rd[lane].data[bank];
          end;
        end;
        held_register[bank] := read_register[bank];
        read_register[bank] := value;
      end;
    end;
    for lane: Lane do
      if rd[lane].fragment.valid then
        for bank: Bank do
          if rd[lane].from_held[bank] & bank_read[bank] then
            value := held_register[bank];
          else
            value := read_register[bank];
          end;
          assert !isundefined(value.tile) "texel select picks an empty register";
          assert value.tile = rd[lane].fragment.tile & value.word = rd[lane].fragment.word[bank]
            "lane receives a word of another tile or address";
          assert value.generation = generation "lane receives a word of an old map";
        end;
      end;
      ClearRead(lane);
    end;

    -- ADDR to RD: bank access and held addresses
    for bank: Bank do
      bank_read[bank] := claim[bank].claimed;
      if claim[bank].claimed then
        held[bank].valid := true;
        held[bank].slot := claim[bank].slot;
        held[bank].word := claim[bank].word;
      end;
    end;
    for lane: Lane do
      if issue[lane] then
        assert tags[addr[lane].slot].valid & tags[addr[lane].slot].tile = addr[lane].fragment.tile
          "issued lane reads a slot that does not hold its tile";
        assert handler = HANDLER_IDLE | addr[lane].slot != victim
          "issued lane reads a slot being refilled";
        assert addr[lane].fragment.sequence = next_issue[lane] "lane issues out of order";
        next_issue[lane] := (next_issue[lane] + 1) % 2;
        rd[lane].fragment := addr[lane].fragment;
        rd[lane].slot := addr[lane].slot;
        for bank: Bank do
          rd[lane].from_held[bank] := !(claim[bank].claimed & claim[bank].slot = addr[lane].slot
                                        & claim[bank].word = addr[lane].fragment.word[bank]);
          if !rd[lane].from_held[bank] then
            rd[lane].data[bank] := memory[bank][addr[lane].slot][addr[lane].fragment.word[bank]];
          end;
        end;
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
          if !found & addr[lane].fragment.valid & !addr[lane].hit then
            found := true;
            first := lane;
          end;
        end;
        missing := addr[first].fragment.tile;
        found := false;
        for slot: Slot do
          if !found & !tags[slot].valid & !SlotInAddr(slot) then
            found := true;
            choice := slot;
          end;
        end;
        if !found & !SlotInAddr(lru) then
          found := true;
          choice := lru;
        end;
        assert found "no victim slot is free of ADDR entries";
        victim := choice;
        tags[victim].valid := false;
        undefine tags[victim].tile;
        next_handler := HANDLER_REQUEST;
      end;
    case HANDLER_REQUEST:
      if l1_answers then
        next_handler := HANDLER_FILL;
      end;
    case HANDLER_FILL:
      if l1_answers then
        for bank: Bank do
          memory[bank][victim][beats_written].tile := missing;
          memory[bank][victim][beats_written].word := beats_written;
          memory[bank][victim][beats_written].generation := generation;
          held[bank].valid := false;
          undefine held[bank].slot;
          undefine held[bank].word;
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
        if addr[lane].fragment.valid & !addr[lane].hit & addr[lane].fragment.tile = missing then
          addr[lane].hit := true;
          addr[lane].slot := victim;
        end;
      end;
      undefine victim;
      undefine missing;
      next_handler := HANDLER_IDLE;
    end;
    handler := next_handler;

    -- TAG to ADDR and FP to TAG, held by the stall
    if !stall then
      for lane: Lane do
        addr[lane].fragment := tag[lane];
        addr[lane].hit := false;
        undefine addr[lane].slot;
        if tag[lane].valid then
          for slot: Slot do
            if tags[slot].valid & tags[slot].tile = tag[lane].tile then
              addr[lane].hit := true;
              addr[lane].slot := slot;
            end;
          end;
        end;
        tag[lane] := fp[lane];
        ClearFragment(fp[lane]);
      end;
    end;
  end;
end;

-- configuration apply

-- A new configuration may come with a new shadow map, so the L1 answers
-- with the other generation from here on.
rule "apply configuration"
  PipelineEmpty() & handler = HANDLER_IDLE
==>
begin
  generation := (generation + 1) % 2;
  for slot: Slot do
    tags[slot].valid := false;
    undefine tags[slot].tile;
  end;
  for bank: Bank do
    held[bank].valid := false;
    undefine held[bank].slot;
    undefine held[bank].word;
  end;
end;

-- checks

invariant "slot holds one tile"
  forall a: Slot do forall b: Slot do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].tile != tags[b].tile
  end end;

invariant "ADDR hit names a valid slot of its tile"
  forall lane: Lane do
    (addr[lane].fragment.valid & addr[lane].hit)
      -> (tags[addr[lane].slot].valid & tags[addr[lane].slot].tile = addr[lane].fragment.tile)
  end;

invariant "victim is used by no ADDR entry"
  handler != HANDLER_IDLE -> !SlotInAddr(victim);

liveness "every fragment in ADDR issues"
  forall lane: Lane do !addr[lane].fragment.valid & !tag[lane].valid end;
