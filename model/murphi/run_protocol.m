-- Run messages, phases and resets

const
  MAX_BLOCKS: 2;
  LOAD_BEATS: 1;
  BLOCK_BEATS: 2;
  DRAIN_BEATS: 2;
  SLICE_CREDITS: 2;
  WRITE_DELAY: 3;
  CORE_TICKS_PER_FABRIC: 2;
  AHB_WAIT_LIMIT: 12;

  -- Resets after power-on, turned off for the liveness check
  RESETS: true;

type
  Blocks: 0..MAX_BLOCKS;
  Phase: enum { CLEARING, IDLE, LOAD, RUN, DRAIN };
  Command: enum { START, SNAPSHOT };
  Transfer: enum { NONE, START_WAIT, SNAPSHOT_WAIT };
  Offer: enum { NO_BEAT, BEAT, PADDED_BEAT };
  Action: enum { NO_ACCESS, WRITE_CONFIG, WRITE_START, READ_COUNTER, CLEAR_DONE };

  -- Ghost record of the command in the bridge
  CommandState: enum { NO_COMMAND, PENDING, ORPHAN, EXECUTED, EXECUTED_WIPED };

  Beat: record
    last: boolean;
    padded: boolean;
  end;

var
  -- Reset pins and the copies in the other domain
  core_reset: boolean;
  fabric_reset: boolean;
  core_release: 0..2;
  core_copy: array [0..1] of boolean;
  fabric_copy: array [0..1] of boolean;
  core_ticks: 0..CORE_TICKS_PER_FABRIC;

  -- Core control and run registers
  phase: Phase;
  clear_credits: 0..SLICE_CREDITS;
  run_blocks: Blocks;
  load_left: 0..LOAD_BEATS;
  passes_left: Blocks;
  blocks_left: Blocks;
  blocks_absorbed: Blocks;
  drain_left: 0..DRAIN_BEATS;

  -- Port flops
  kvl_tready: boolean;
  bc_valid: boolean;
  ing_ready: boolean;
  drn_tvalid: boolean;

  -- Ingress band
  pin: Beat;
  pin_valid: boolean;
  quarter: Beat;
  quarter_valid: boolean;
  credits: 0..SLICE_CREDITS;

  -- Slice
  slice_input: boolean;
  slice_queued: 0..SLICE_CREDITS;
  slice_write: array [1..WRITE_DELAY] of boolean;
  slice_credit: boolean;
  slice_idle: boolean;

  -- Engines
  engine_blocks: Blocks;
  engine_beat: 0..BLOCK_BEATS-1;

  -- Bridge, core side
  request_sync: array [0..1] of boolean;
  acknowledge: boolean;
  snapshot: Blocks;

  -- Bridge, fabric side
  request: boolean;
  request_command: Command;
  request_blocks: Blocks;
  acknowledge_sync: array [0..1] of boolean;

  -- Done event
  done_pending: boolean;
  done_toggle: boolean;
  done_sync: array [0..2] of boolean;
  done_sticky: boolean;

  -- Register file and AHB
  config_blocks: Blocks;
  transfer: Transfer;
  transfer_wait: 0..AHB_WAIT_LIMIT+1;

  -- Ghosts
  command_state: CommandState;
  done_owed: 0..2;

function core_in_reset(): boolean;
begin
  return core_reset | core_release < 2;
end;

function slice_empty(): boolean;
begin
  for stage: 1..WRITE_DELAY do
    if slice_write[stage] then
      return false;
    endif;
  endfor;
  return !slice_input & slice_queued = 0;
end;

function ingress_empty(): boolean;
begin
  return !pin_valid & !quarter_valid;
end;

procedure clear_core();
begin
  phase := CLEARING;
  clear_credits := SLICE_CREDITS;
  undefine run_blocks;
  undefine load_left;
  undefine passes_left;
  undefine blocks_left;
  blocks_absorbed := 0;
  undefine drain_left;
  kvl_tready := false;
  bc_valid := false;
  ing_ready := false;
  drn_tvalid := false;
  pin_valid := false;
  undefine pin;
  quarter_valid := false;
  undefine quarter;
  credits := 0;
  slice_input := false;
  slice_queued := 0;
  for stage: 1..WRITE_DELAY do
    slice_write[stage] := false;
  endfor;
  slice_credit := false;
  slice_idle := false;
  request_sync[0] := false;
  request_sync[1] := false;
  acknowledge := false;
  undefine snapshot;
  done_pending := false;
end;

procedure clear_fabric();
begin
  request := false;
  acknowledge_sync[0] := false;
  acknowledge_sync[1] := false;
  done_sync[0] := false;
  done_sync[1] := false;
  done_sync[2] := false;
  done_sticky := false;
  config_blocks := 0;
  transfer := NONE;
  transfer_wait := 0;
end;

-- Carry out a command that the core has taken from the bridge
procedure execute(command: Command; blocks: Blocks);
begin
  assert command_state = PENDING | command_state = ORPHAN "command executed with no transfer open";
  command_state := EXECUTED;
  if command = START then
    if phase = IDLE then
      phase := LOAD;
      run_blocks := blocks;
      load_left := LOAD_BEATS;
      passes_left := blocks;
      blocks_left := blocks;
      blocks_absorbed := 0;
      engine_blocks := blocks;
      engine_beat := 0;
    endif;
  else
    snapshot := blocks_absorbed;
  endif;
end;

-- End the AHB transfer with its response
procedure respond(okay: boolean);
begin
  if okay then
    assert command_state = EXECUTED | command_state = EXECUTED_WIPED "OKAY for a command the core never took";
  endif;
  command_state := NO_COMMAND;
  transfer := NONE;
  transfer_wait := 0;
  request := false;
end;

-- Drop the command data once nothing can read it
procedure tidy();
begin
  if transfer = NONE & !request & !request_sync[0] & !request_sync[1] then
    undefine request_command;
    undefine request_blocks;
  endif;
end;

-- Core clock
ruleset offer: Offer; ready: boolean; issue: boolean do
rule "core clock"
  core_ticks < CORE_TICKS_PER_FABRIC
  & (offer != NO_BEAT -> !isundefined(engine_blocks) & engine_blocks > 0)
  & (ready -> phase = LOAD | phase = RUN | phase = DRAIN)
  & (issue -> slice_queued > 0)
==>
var
  next_idle: boolean;
  drain_go: boolean;
begin
  core_ticks := core_ticks + 1;

  -- Synchronize the fabric reset
  fabric_copy[1] := fabric_copy[0];
  fabric_copy[0] := fabric_reset;

  -- Hold the core in reset and release it through two stages
  if core_in_reset() then
    if core_reset then
      core_release := 0;
    else
      core_release := core_release + 1;
    endif;
    clear_core();
    if fabric_copy[1] then
      done_toggle := false;
    endif;
    tidy();
    return;
  endif;

  next_idle := phase != CLEARING & phase != DRAIN & slice_empty();

  -- Decide the drain start once the last partial is written
  drain_go := phase = RUN & passes_left = 0 & blocks_left = 0 & ingress_empty()
              & credits = SLICE_CREDITS & slice_idle;
  if drain_go then
    assert slice_empty() "drain started before the last partial was written";
  endif;

  -- Serve the bridge
  if fabric_copy[1] then
    request_sync[0] := false;
    request_sync[1] := false;
    acknowledge := false;
    undefine snapshot;
  elsif phase != CLEARING then
    request_sync[1] := request_sync[0];
    request_sync[0] := request;
    if request_sync[1] & !acknowledge then
      execute(request_command, request_blocks);
      acknowledge := true;
    elsif !request_sync[1] & acknowledge then
      acknowledge := false;
      undefine snapshot;
    endif;
  endif;

  -- Send the done event, holding it while the fabric side is in reset
  if fabric_copy[1] then
    done_toggle := false;
  elsif done_pending then
    done_toggle := !done_toggle;
    done_pending := false;
    assert done_owed < 2 "done events overlap";
    done_owed := done_owed + 1;
  endif;

  -- Return the slice credits after clearing
  if phase = CLEARING then
    credits := credits + 1;
    clear_credits := clear_credits - 1;
    if clear_credits = 0 then
      phase := IDLE;
      undefine clear_credits;
    endif;
  endif;

  -- Take a load beat
  if kvl_tready & ready & phase = LOAD then
    load_left := load_left - 1;
    if load_left = 0 then
      phase := RUN;
      undefine load_left;
    endif;
  endif;

  -- Broadcast passes
  if bc_valid & ready & phase = RUN then
    passes_left := passes_left - 1;
  endif;

  -- Slice writes and issue
  for stage := WRITE_DELAY to 2 by -1 do
    slice_write[stage] := slice_write[stage-1];
  endfor;
  slice_write[1] := issue;
  if slice_credit then
    assert credits < SLICE_CREDITS "slice credit not expected";
    credits := credits + 1;
  endif;
  slice_credit := issue;
  if issue then
    slice_queued := slice_queued - 1;
  endif;
  if slice_input then
    assert slice_queued < SLICE_CREDITS "quarter arrived at a full slice queue";
    slice_queued := slice_queued + 1;
  endif;

  -- Move the quarter register into the slice or drop it
  slice_input := false;
  if quarter_valid then
    if !quarter.padded then
      assert credits > 0 "quarter sent without a credit";
      credits := credits - 1;
      slice_input := true;
    endif;
    if quarter.last then
      assert phase = RUN & blocks_left > 0 "ing_last beat outside its run";
      blocks_left := blocks_left - 1;
      blocks_absorbed := blocks_absorbed + 1;
    endif;
  endif;
  quarter_valid := pin_valid;
  quarter := pin;

  -- Take an ingress beat into the pin register
  pin_valid := false;
  undefine pin;
  if ing_ready & offer != NO_BEAT then
    assert phase = RUN "ingress beat taken outside the run phase";
    pin_valid := true;
    pin.padded := offer = PADDED_BEAT;
    pin.last := engine_beat = BLOCK_BEATS-1;
    if pin.last then
      engine_blocks := engine_blocks - 1;
      engine_beat := 0;
    else
      engine_beat := engine_beat + 1;
    endif;
  endif;
  if !quarter_valid then
    undefine quarter;
  endif;

  -- Run the drain
  if drain_go then
    phase := DRAIN;
    drain_left := DRAIN_BEATS;
    undefine run_blocks;
    undefine passes_left;
    undefine blocks_left;
    undefine engine_blocks;
    undefine engine_beat;
  elsif drn_tvalid & ready & phase = DRAIN then
    drain_left := drain_left - 1;
    if drain_left = 0 then
      phase := IDLE;
      undefine drain_left;
      done_pending := true;
    endif;
  endif;

  -- Register the port handshakes
  kvl_tready := phase = LOAD;
  bc_valid := phase = RUN & passes_left > 0;
  ing_ready := phase = RUN & credits - (quarter_valid ? 1 : 0) - (pin_valid ? 1 : 0) > 0;
  drn_tvalid := phase = DRAIN;
  slice_idle := next_idle;
  tidy();
end;
endruleset;

-- Fabric clock
ruleset action: Action; blocks: Blocks do
rule "fabric clock"
  core_ticks > 0
  & (action != NO_ACCESS -> !fabric_reset & transfer = NONE)
  & (action != WRITE_CONFIG -> blocks = 0)
==>
var
  core_seen_in_reset: boolean;
begin
  core_ticks := 0;

  -- Synchronize the core reset
  core_copy[1] := core_copy[0];
  core_copy[0] := core_reset;
  core_seen_in_reset := core_copy[1];

  if fabric_reset then
    clear_fabric();
    tidy();
    return;
  endif;

  -- Raise DONE on a toggle of the core event
  done_sync[2] := done_sync[1];
  done_sync[1] := done_sync[0];
  done_sync[0] := done_toggle;
  if done_sync[1] != done_sync[2] then
    assert done_owed > 0 "DONE with no drain ended";
    done_owed := done_owed - 1;
    done_sticky := true;
  elsif action = CLEAR_DONE then
    done_sticky := false;
  endif;

  -- Track the acknowledge, or end the transfer with ERROR while the core is in reset
  if core_seen_in_reset then
    acknowledge_sync[0] := false;
    acknowledge_sync[1] := false;
    if transfer != NONE then
      respond(false);
    else
      request := false;
    endif;
  else
    acknowledge_sync[1] := acknowledge_sync[0];
    acknowledge_sync[0] := acknowledge;
    if transfer != NONE then
      if request & acknowledge_sync[1] then
        respond(true);
      else
        if !request & !acknowledge_sync[1] then
          request := true;
        endif;
        transfer_wait := transfer_wait + 1;
      endif;
    endif;
  endif;

  -- Start an AHB access
  switch action
  case WRITE_CONFIG:
    config_blocks := blocks;
  case WRITE_START, READ_COUNTER:
    command_state := PENDING;
    if core_seen_in_reset then
      respond(false);
    else
      transfer := (action = WRITE_START) ? START_WAIT : SNAPSHOT_WAIT;
      request_command := (action = WRITE_START) ? START : SNAPSHOT;
      request_blocks := config_blocks;
    endif;
  endswitch;
  tidy();
end;
endruleset;

-- Resets
rule "assert core reset"
  RESETS & !core_reset
==>
begin
  core_reset := true;
  core_release := 0;
  clear_core();
  if command_state = EXECUTED then
    command_state := EXECUTED_WIPED;
  endif;
  tidy();
end;

rule "release core reset"
  core_reset & core_copy[1]
==>
begin
  core_reset := false;
end;

rule "assert fabric reset"
  RESETS & !fabric_reset
==>
begin
  fabric_reset := true;
  clear_fabric();
  done_owed := 0;
  if command_state = PENDING | command_state = EXECUTED then
    command_state := ORPHAN;
  endif;
  tidy();
end;

rule "release fabric reset"
  fabric_reset & fabric_copy[1]
==>
begin
  fabric_reset := false;
  if command_state != NO_COMMAND then
    command_state := NO_COMMAND;
  endif;
end;

startstate "power on"
begin
  core_reset := true;
  fabric_reset := true;
  core_release := 0;
  core_copy[0] := true;
  core_copy[1] := true;
  fabric_copy[0] := true;
  fabric_copy[1] := true;
  core_ticks := 0;
  clear_core();
  clear_fabric();
  undefine engine_blocks;
  undefine engine_beat;
  undefine request_command;
  undefine request_blocks;
  done_toggle := false;
  command_state := NO_COMMAND;
  done_owed := 0;
end;

invariant "AHB transfer ends in bounded time"
  transfer_wait <= AHB_WAIT_LIMIT;

invariant "no port handshakes while the core is in reset"
  core_in_reset() -> !kvl_tready & !bc_valid & !ing_ready & !drn_tvalid;

liveness "run and bus can return to rest"
  !core_reset & !fabric_reset & phase = IDLE & transfer = NONE & !request & !acknowledge;
