-- Miss and fill channels between the miss handler and the L1, with core reset

const
  LANES: 2;
  SLOTS: 2;
  TILES: 3;
  BEATS: 2;

type
  Lane: 0..LANES-1;
  Slot: 0..SLOTS-1;
  Tile: 0..TILES-1;
  Beat: 0..BEATS-1;

  HandlerState: enum { HANDLER_IDLE, HANDLER_REQUEST, HANDLER_FILL, HANDLER_TAG };
  ServerState: enum { SERVER_IDLE, SERVER_SEND };

  -- Ghost fields (slot, cancelled) travel with each message so that the
  -- checks can see which request a beat belongs to. No port carries them.
  Request: record
    tile: Tile;
    slot: Slot;
    cancelled: boolean;
  end;

  FillBeat: record
    tile: Tile;
    slot: Slot;
    index: Beat;
    cancelled: boolean;
  end;

  TagEntry: record
    valid: boolean;
    tile: Tile;
  end;

  AddrEntry: record
    valid: boolean;
    tile: Tile;
    hit: boolean;
    slot: Slot;
  end;

var
  -- core reset
  rst_low: boolean;
  block_in_reset: boolean;
  l1_in_reset: boolean;
  l1_saw_reset: boolean;
  quiet: boolean;

  -- block side
  tags: array [Slot] of TagEntry;
  recency: array [Slot] of Slot;
  memory: array [Slot] of array [Beat] of Tile;
  addr: array [Lane] of AddrEntry;
  handler: HandlerState;
  victim: Slot;
  missing: Tile;
  beats_written: 0..BEATS;
  fill_register_valid: boolean;
  fill_register: FillBeat;

  -- miss channel
  miss_valid: boolean;
  miss_message: Request;

  -- fill channel
  fill_valid: boolean;
  fill_message: FillBeat;

  -- L1 side
  server: ServerState;
  serving: Request;
  beats_sent: 0..BEATS;

procedure ClearAddr(lane: Lane);
begin
  addr[lane].valid := false;
  undefine addr[lane].tile;
  undefine addr[lane].slot;
  addr[lane].hit := false;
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

function AnyMiss(): boolean;
begin
  for lane: Lane do
    if addr[lane].valid & !addr[lane].hit then
      return true;
    end;
  end;
  return false;
end;

procedure ResetBlock();
begin
  for slot: Slot do
    tags[slot].valid := false;
    undefine tags[slot].tile;
  end;
  for position: Slot do
    recency[position] := position;
  end;
  for lane: Lane do
    ClearAddr(lane);
  end;
  handler := HANDLER_IDLE;
  undefine victim;
  undefine missing;
  beats_written := 0;
  fill_register_valid := false;
  undefine fill_register;
  miss_valid := false;
  undefine miss_message;
end;

procedure ResetServer();
begin
  server := SERVER_IDLE;
  undefine serving;
  beats_sent := 0;
  fill_valid := false;
  undefine fill_message;
end;

startstate
  rst_low := false;
  block_in_reset := false;
  l1_in_reset := false;
  l1_saw_reset := false;
  quiet := false;
  for slot: Slot do
    for beat: Beat do
      undefine memory[slot][beat];
    end;
  end;
  ResetBlock();
  ResetServer();
end;

-- fragments arrive in ADDR

procedure Enter(lane: Lane; choice: 0..TILES);
begin
  if choice < TILES then
    addr[lane].valid := true;
    addr[lane].tile := choice;
    addr[lane].hit := false;
    for slot: Slot do
      if tags[slot].valid & tags[slot].tile = choice then
        addr[lane].hit := true;
        addr[lane].slot := slot;
      end;
    end;
  end;
end;

-- Lanes move in lockstep, so the next fragments enter together once every
-- lane in ADDR has issued. Choice TILES stands for a bubble.
ruleset choice0: 0..TILES; choice1: 0..TILES do
  rule "fragments enter ADDR"
    !block_in_reset & handler = HANDLER_IDLE
      & forall lane: Lane do !addr[lane].valid end
      & (choice0 < TILES | choice1 < TILES)
  ==>
  begin
    Enter(0, choice0);
    Enter(1, choice1);
  end;
end;

ruleset lane: Lane do
  rule "fragment issues"
    !block_in_reset & handler = HANDLER_IDLE & !AnyMiss() & addr[lane].valid
  ==>
  begin
    assert tags[addr[lane].slot].valid & tags[addr[lane].slot].tile = addr[lane].tile
      "issued fragment reads a slot that does not hold its tile";
    for beat: Beat do
      assert memory[addr[lane].slot][beat] = addr[lane].tile
        "issued fragment reads words of another tile";
    end;
    Touch(addr[lane].slot);
    ClearAddr(lane);
  end;
end;

-- miss handler

rule "handler picks victim and requests"
  !block_in_reset & handler = HANDLER_IDLE & AnyMiss()
==>
var
  found: boolean;
  first: Lane;
  choice: Slot;
begin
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
  miss_valid := true;
  miss_message.tile := missing;
  miss_message.slot := victim;
  miss_message.cancelled := false;
  handler := HANDLER_REQUEST;
end;

rule "block takes beat"
  !block_in_reset & fill_valid & !fill_register_valid
==>
begin
  if handler != HANDLER_FILL then
    error "fill beat arrives while the handler expects none";
  end;
  fill_register := fill_message;
  fill_register_valid := true;
  fill_valid := false;
  undefine fill_message;
end;

rule "block writes beat"
  !block_in_reset & fill_register_valid
==>
begin
  assert !fill_register.cancelled "beat of a cancelled request is written";
  assert fill_register.tile = missing & fill_register.slot = victim
    "beat lands in a slot it was not requested for";
  assert fill_register.index = beats_written "beat out of order";
  memory[victim][fill_register.index] := fill_register.tile;
  beats_written := beats_written + 1;
  fill_register_valid := false;
  undefine fill_register;
  if beats_written = BEATS then
    handler := HANDLER_TAG;
  end;
end;

rule "handler writes tag and patches ADDR"
  !block_in_reset & handler = HANDLER_TAG
==>
begin
  tags[victim].valid := true;
  tags[victim].tile := missing;
  Touch(victim);
  for lane: Lane do
    if addr[lane].valid & !addr[lane].hit & addr[lane].tile = missing then
      addr[lane].hit := true;
      addr[lane].slot := victim;
    end;
  end;
  handler := HANDLER_IDLE;
  undefine victim;
  undefine missing;
  beats_written := 0;
end;

-- L1

rule "L1 takes request"
  !l1_in_reset & miss_valid & server = SERVER_IDLE
==>
begin
  if handler != HANDLER_REQUEST then
    error "request on the port while the handler is not requesting";
  end;
  serving := miss_message;
  server := SERVER_SEND;
  beats_sent := 0;
  miss_valid := false;
  undefine miss_message;
  handler := HANDLER_FILL;
end;

rule "L1 sends beat"
  !l1_in_reset & server = SERVER_SEND & !fill_valid
==>
begin
  fill_valid := true;
  fill_message.tile := serving.tile;
  fill_message.slot := serving.slot;
  fill_message.index := beats_sent;
  fill_message.cancelled := serving.cancelled;
  beats_sent := beats_sent + 1;
  if beats_sent = BEATS then
    server := SERVER_IDLE;
    undefine serving;
    beats_sent := 0;
  end;
end;

-- core reset

-- The block's synchronizer gates miss_valid and fill_ready at once, so the
-- block side clears in the same step as the assertion.
rule "rst_n falls"
  !quiet & !rst_low
==>
begin
  rst_low := true;
  block_in_reset := true;
  l1_saw_reset := false;
  ResetBlock();
  if server = SERVER_SEND then
    serving.cancelled := true;
  end;
  if fill_valid then
    fill_message.cancelled := true;
  end;
end;

rule "L1 resets its side"
  rst_low & !l1_saw_reset
==>
begin
  l1_in_reset := true;
  l1_saw_reset := true;
  ResetServer();
end;

rule "rst_n rises"
  rst_low & l1_saw_reset
==>
begin
  rst_low := false;
end;

rule "block leaves reset"
  !rst_low & block_in_reset
==>
begin
  block_in_reset := false;
end;

rule "L1 leaves reset"
  !rst_low & l1_in_reset
==>
begin
  l1_in_reset := false;
end;

-- Once quiet is set no reset follows, so the liveness check below cannot be
-- met by resetting the block.
rule "no more resets"
  !quiet & !rst_low
==>
begin
  quiet := true;
end;

-- checks

invariant "slot holds one tile"
  forall a: Slot do forall b: Slot do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].tile != tags[b].tile
  end end;

invariant "valid tag has its tile in every word"
  forall slot: Slot do
    tags[slot].valid -> forall beat: Beat do memory[slot][beat] = tags[slot].tile end
  end;

invariant "victim is used by no ADDR entry"
  (handler != HANDLER_IDLE & !block_in_reset) -> !SlotInAddr(victim);

liveness "ADDR drains while the L1 answers"
  quiet & !rst_low & !block_in_reset & !l1_in_reset & handler = HANDLER_IDLE
    & forall lane: Lane do !addr[lane].valid end;
