-- Commit handshake between the ring node and the core, with both resets

const
  CORE_PER_RING: 5;
  CORE_RESET_MIN: 16;
  RING_RESET_MIN: 4;
  GAP: 12;
  LAST_GENERATION: 3;
  RESETS: 2;

type
  Generation: 0..LAST_GENERATION;
  RingState: enum { RING_IDLE, RING_WAIT_ACK, RING_WAIT_DROP };
  CoreState: enum { CORE_AFTER_RESET, CORE_IDLE, CORE_ACKED };
  MasterStep: enum { MASTER_WAIT, MASTER_WRITE_A, MASTER_WRITE_B, MASTER_COMMIT, MASTER_GAP, MASTER_DONE };

  Config: record
    a: Generation;
    b: Generation;
  end;

var
  phase: 0..CORE_PER_RING-1;
  resets_left: 0..RESETS;

  -- core reset
  rst_low: boolean;
  rst_cycles: 0..CORE_RESET_MIN;
  core_sync: array [0..1] of boolean;

  -- ring reset
  ring_rst_low: boolean;
  ring_cycles: 0..RING_RESET_MIN;
  ring_sync: array [0..1] of boolean;
  ring_delay: array [0..1] of boolean;

  -- ring node
  staging: Config;
  request: boolean;
  request_changed: boolean;
  ack_sync: array [0..1] of boolean;
  ring: RingState;

  -- core
  request_sync: array [0..1] of boolean;
  settle: 0..2;
  ack: boolean;
  ack_changed: boolean;
  core: CoreState;
  pending_valid: boolean;
  pending: Config;
  active: Config;

  -- ring master
  step: MasterStep;
  generation: Generation;
  gap_count: 0..GAP+1;
  restart: boolean;
  committed: Generation;
  core_reset_in_commit: boolean;

procedure ClearConfig(var config: Config);
begin
  config.a := 0;
  config.b := 0;
end;

-- After a reset the master writes every field again and commits. The last
-- generation is written again instead of a new one, to bound the model.
procedure MasterRestart();
begin
  restart := false;
  gap_count := 0;
  if generation < LAST_GENERATION then
    generation := generation + 1;
  end;
  step := MASTER_WRITE_A;
end;

-- A commit cut by a core reset is still open on the ring side until the core
-- has acknowledged it without copying, and a commit written meanwhile is
-- lost. So after a reset the master waits the minimum gap before writing.
procedure MasterWait();
begin
  restart := false;
  gap_count := 0;
  step := MASTER_WAIT;
end;

startstate
  phase := 0;
  resets_left := RESETS;
  rst_low := false;
  rst_cycles := 0;
  core_sync[0] := true;
  core_sync[1] := true;
  ring_rst_low := false;
  ring_cycles := 0;
  for i: 0..1 do
    ring_sync[i] := true;
    ring_delay[i] := true;
    ack_sync[i] := false;
    request_sync[i] := false;
  end;
  ClearConfig(staging);
  request := false;
  request_changed := false;
  ring := RING_IDLE;
  ack := false;
  ack_changed := false;
  core := CORE_IDLE;
  settle := 0;
  pending_valid := false;
  ClearConfig(pending);
  ClearConfig(active);
  step := MASTER_WRITE_A;
  generation := 1;
  gap_count := 0;
  restart := false;
  committed := 0;
  core_reset_in_commit := false;
end;

-- one core edge, and a ring edge after every fifth

-- missed_request and missed_ack let a synchronizer's first flop take the old
-- level once when its input changed in the other clock's last cycle.
-- apply_now stands for the pipeline running empty.
ruleset missed_request: boolean; missed_ack: boolean; apply_now: boolean do
  rule "clock edge"
    (!missed_request | request_changed)
    & (!missed_ack | (ack_changed & phase = CORE_PER_RING - 1))
    & (!apply_now | pending_valid)
  ==>
  var
    old_ack: boolean;
    old_request: boolean;
    request_seen: boolean;
    ack_seen: boolean;
    ring_in_reset: boolean;
  begin
    -- core reset synchronizer and length
    if rst_low & rst_cycles < CORE_RESET_MIN then
      rst_cycles := rst_cycles + 1;
    end;

    -- core
    old_ack := ack;
    request_seen := request_sync[1];
    if core_sync[1] then
      request_sync[1] := request_sync[0];
      if !missed_request then
        request_sync[0] := request;
      end;
    else
      request_sync[0] := false;
      request_sync[1] := false;
    end;
    request_changed := false;
    if !core_sync[1] then
      ack := false;
      core := CORE_AFTER_RESET;
      settle := 0;
      pending_valid := false;
      ClearConfig(pending);
      ClearConfig(active);
    else
      switch core
      -- The request synchronizer is cleared with the core, so its output
      -- means nothing until two edges after release.
      case CORE_AFTER_RESET:
        if settle < 2 then
          settle := settle + 1;
        elsif request_seen then
          ack := true;
          core := CORE_ACKED;
          settle := 0;
        else
          core := CORE_IDLE;
          settle := 0;
        end;
      case CORE_IDLE:
        if request_seen then
          pending := staging;
          pending_valid := true;
          ack := true;
          core := CORE_ACKED;
        end;
      case CORE_ACKED:
        if !request_seen then
          ack := false;
          core := CORE_IDLE;
        end;
      end;
      if apply_now then
        active := pending;
        pending_valid := false;
      end;
    end;
    core_sync[1] := core_sync[0];
    core_sync[0] := !rst_low;
    if ack != old_ack then
      ack_changed := true;
    end;

    -- ring edge
    if phase = CORE_PER_RING - 1 then
      phase := 0;
      if ring_rst_low & ring_cycles < RING_RESET_MIN then
        ring_cycles := ring_cycles + 1;
      end;
      ring_in_reset := !ring_delay[1];
      ring_delay[1] := ring_delay[0];
      ring_delay[0] := ring_sync[1];
      ring_sync[1] := ring_sync[0];
      ring_sync[0] := !ring_rst_low;

      old_request := request;
      if ring_in_reset then
        ClearConfig(staging);
        request := false;
        ring := RING_IDLE;
        ack_sync[0] := false;
        ack_sync[1] := false;
      else
        ack_seen := ack_sync[1];
        ack_sync[1] := ack_sync[0];
        if !missed_ack then
          ack_sync[0] := ack;
        end;
        switch ring
        case RING_IDLE:
        case RING_WAIT_ACK:
          if ack_seen then
            request := false;
            ring := RING_WAIT_DROP;
          end;
        case RING_WAIT_DROP:
          if !ack_seen then
            ring := RING_IDLE;
            core_reset_in_commit := false;
          end;
        end;

        -- ring master, seen through the node's decoder
        if ring_sync[1] & restart & !rst_low then
          MasterWait();
        elsif ring_sync[1] & !restart then
          switch step
          case MASTER_WAIT:
            if gap_count = GAP then
              MasterRestart();
            else
              gap_count := gap_count + 1;
            end;
          case MASTER_WRITE_A:
            staging.a := generation;
            step := MASTER_WRITE_B;
          case MASTER_WRITE_B:
            staging.b := generation;
            step := MASTER_COMMIT;
          case MASTER_COMMIT:
            if ring = RING_IDLE then
              request := true;
              ring := RING_WAIT_ACK;
              core_reset_in_commit := !core_sync[1];
            end;
            committed := generation;
            step := MASTER_GAP;
            gap_count := 0;
          case MASTER_GAP:
            if gap_count = GAP + 1 then
              if ring != RING_IDLE & !core_reset_in_commit then
                error "staging is written while a commit is in flight";
              end;
              if generation = LAST_GENERATION then
                step := MASTER_DONE;
              else
                MasterRestart();
              end;
            else
              gap_count := gap_count + 1;
            end;
          case MASTER_DONE:
          end;
        end;
      end;
      ack_changed := false;
      if request != old_request then
        request_changed := true;
      end;
    else
      phase := phase + 1;
    end;
  end;
end;

-- resets

-- Both synchronizers drop their outputs at once on assertion.
rule "rst_n falls"
  !rst_low & resets_left > 0
==>
begin
  rst_low := true;
  rst_cycles := 0;
  resets_left := resets_left - 1;
  core_sync[0] := false;
  core_sync[1] := false;
  if ring != RING_IDLE then
    core_reset_in_commit := true;
  end;
end;

rule "rst_n rises"
  rst_low & rst_cycles = CORE_RESET_MIN
==>
begin
  rst_low := false;
  rst_cycles := 0;
  restart := true;
end;

rule "ring_rst_n falls"
  !ring_rst_low & resets_left > 0
==>
begin
  ring_rst_low := true;
  ring_cycles := 0;
  resets_left := resets_left - 1;
  ring_sync[0] := false;
  ring_sync[1] := false;
end;

rule "ring_rst_n rises"
  ring_rst_low & ring_cycles = RING_RESET_MIN
==>
begin
  ring_rst_low := false;
  ring_cycles := 0;
  restart := true;
end;

-- checks

invariant "active configuration is one generation"
  active.a = active.b;

invariant "pending configuration is one generation"
  pending_valid -> pending.a = pending.b;

liveness "last commit reaches the active configuration"
  step = MASTER_DONE & !pending_valid & ring = RING_IDLE
    & active.a = committed & active.b = committed;
