-- Slice pipeline, one rule per clock cycle

const
  TAGS: 8;
  QUEUE_DEPTH: 4;
  WINDOW: 3;
  DRAIN_CREDITS: 2;

  -- Stages counted from the issue decision
  READ_STAGE: 1;
  DRAIN_OUT_STAGE: 3;
  BUSY_STAGE: 5;
  WRITE_STAGE: 6;

  -- Pass-over rule: 0 A0, 1 B0 as patched, 2 B0 with the corrected block term
  VARIANT: 0;
  PASS_LIMIT: 5;
  WAIT_LIMIT: 7;

  -- Memory value of a word read by the drain and not yet cleared
  STALE: 7;

type
  Tag: scalarset(TAGS);
  Count: 0..7;
  Group: 0..1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  StageIndex: 1..WRITE_STAGE;
  DrainIndex: 0..TAGS;

  Beat: record
    tag: Tag;
    seq: Count;
  end;

  Stage: record
    valid: boolean;
    drain: boolean;
    tag: Tag;
    seq: Count;
    read: Count;
  end;

var
  -- Slice input register and queue
  input_valid: boolean;
  input_beat: Beat;
  queue: array [QueueIndex] of Beat;
  queued: QueueCount;

  -- Decisions of the last six cycles, stage d decided d cycles ago
  stage: array [StageIndex] of Stage;

  -- Bank group of each tag, four tags in each
  group_of: array [Tag] of Group;

  -- Accumulators, kept relative to the partials already written
  memory: array [Tag] of Count;
  pending: array [Tag] of Count;

  -- Tile side of the ingress credits
  credits: QueueCount;
  credit_pulse: boolean;
  idle: boolean;

  -- Drain, its credits and the tile drain FIFO
  draining: boolean;
  drain_next: DrainIndex;
  drained: array [Tag] of boolean;
  drain_credits: 0..DRAIN_CREDITS;
  drain_fifo: 0..DRAIN_CREDITS;
  drain_credit_pulse: boolean;

  -- Pass-over count flops
  pass_count: 0..3;
  pass_event: boolean;
  oldest_issued: boolean;

  -- Watch on the oldest waiting beat
  watch_passes: 0..PASS_LIMIT+1;
  watch_wait: 0..WAIT_LIMIT+1;

function group_busy(group: Group): boolean;
begin
  return stage[BUSY_STAGE].valid & group_of[stage[BUSY_STAGE].tag] = group;
end;

-- Group of the drain's word i in the order kind, j, g, which is g xor j xor k
function drain_group(i: DrainIndex): Group;
begin
  return (i / 4 + i / 2 + i) % 2;
end;

function conflict(index: QueueIndex): boolean;
var
  tag: Tag;
begin
  tag := queue[index].tag;
  if group_busy(group_of[tag]) then
    return true;
  endif;
  for d: 1..BUSY_STAGE do
    if stage[d].valid then
      if stage[d].tag = tag then
        return true;
      endif;
    endif;
  endfor;
  for older: QueueIndex do
    if older < index then
      if queue[older].tag = tag then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pipeline_empty(): boolean;
begin
  for d: StageIndex do
    if stage[d].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- Beats decided and not yet in their write cycle
function drain_reads_pending(): Count;
var
  reads: Count;
begin
  reads := 0;
  for d: 1..WRITE_STAGE-1 do
    if stage[d].valid then
      if stage[d].drain then
        reads := reads + 1;
      endif;
    endif;
  endfor;
  return reads;
end;

function groups_filled(): Count;
var
  filled: Count;
begin
  filled := 0;
  for tag: Tag do
    if !isundefined(group_of[tag]) then
      filled := filled + 1;
    endif;
  endfor;
  return filled;
end;

function beats_pending(): Count;
var
  beats: Count;
begin
  beats := 0;
  for d: 1..WRITE_STAGE-1 do
    if stage[d].valid then
      if !stage[d].drain then
        beats := beats + 1;
      endif;
    endif;
  endfor;
  return beats;
end;

procedure finish_drain();
begin
  draining := false;
  undefine drain_next;
  undefine drained;
end;

procedure clear_stage(var entry: Stage);
begin
  entry.valid := false;
  undefine entry.drain;
  undefine entry.tag;
  undefine entry.seq;
  undefine entry.read;
end;

-- Rebase one tag after its oldest partial is written
procedure retire(tag: Tag);
begin
  pending[tag] := pending[tag] - 1;
  if input_valid then
    if input_beat.tag = tag then
      input_beat.seq := input_beat.seq - 1;
    endif;
  endif;
  for index: QueueIndex do
    if index < queued then
      if queue[index].tag = tag then
        queue[index].seq := queue[index].seq - 1;
      endif;
    endif;
  endfor;
  for d: 1..WRITE_STAGE-1 do
    if stage[d].valid then
      if !stage[d].drain & stage[d].tag = tag then
        stage[d].seq := stage[d].seq - 1;
      endif;
    endif;
  endfor;
end;

procedure clock(drn_tready: boolean);
var
  next_idle: boolean;
  pick: 0..QUEUE_DEPTH;
  limit: QueueCount;
  block_younger: boolean;
  event_count: 0..1;
  pass_total: 0..3;
  decided: Stage;
  tag: Tag;
begin
  -- Compute ctl_idle from the present state
  next_idle := !draining & !input_valid & queued = 0 & pipeline_empty();

  -- Check the bank ports of this cycle
  if stage[READ_STAGE].valid & stage[WRITE_STAGE].valid then
    assert group_of[stage[READ_STAGE].tag] != group_of[stage[WRITE_STAGE].tag]
      "read and write of one bank group in one cycle";
  endif;

  -- Write back the beat decided six cycles ago
  if stage[WRITE_STAGE].valid then
    tag := stage[WRITE_STAGE].tag;
    if stage[WRITE_STAGE].drain then
      memory[tag] := 0;
      if drain_next = TAGS & drain_reads_pending() = 0 then
        finish_drain();
      endif;
    else
      assert stage[WRITE_STAGE].read = stage[WRITE_STAGE].seq
        "partial added out of arrival order, twice or onto a stale sum";
      retire(tag);
    endif;
  endif;

  -- Read for the beat decided last cycle
  if stage[READ_STAGE].valid then
    tag := stage[READ_STAGE].tag;
    for d: READ_STAGE+1..WRITE_STAGE do
      if stage[d].valid then
        assert stage[d].tag != tag "read before the previous write of its tag";
      endif;
    endfor;
    if stage[READ_STAGE].drain then
      assert pending[tag] = 0 & memory[tag] = 0 "drain read before every partial is added";
      memory[tag] := STALE;
    else
      stage[READ_STAGE].read := memory[tag];
    endif;
  endif;

  -- Move drain beats into the tile FIFO and out of the port
  if drn_tready then
    drain_fifo := drain_fifo - 1;
  endif;
  if stage[DRAIN_OUT_STAGE].valid then
    if stage[DRAIN_OUT_STAGE].drain then
      assert drain_fifo < DRAIN_CREDITS "drain beat with no room in the tile FIFO";
      drain_fifo := drain_fifo + 1;
    endif;
  endif;
  if drain_credit_pulse then
    assert drain_credits < DRAIN_CREDITS "drain credit not expected";
    drain_credits := drain_credits + 1;
  endif;
  drain_credit_pulse := drn_tready;

  -- Decide this cycle's issue
  pick := QUEUE_DEPTH;
  clear_stage(decided);
  if draining then
    if drain_next < TAGS & drain_credits > 0 then
      if !group_busy(drain_group(drain_next)) then
        -- Take any word of the group not yet read, since words of one group are alike
        for word: Tag do
          if !decided.valid & !drained[word] & group_of[word] = drain_group(drain_next) then
            decided.valid := true;
            decided.drain := true;
            decided.tag := word;
            drained[word] := true;
          endif;
        endfor;
        drain_next := drain_next + 1;
        drain_credits := drain_credits - 1;
      endif;
    endif;
  else
    limit := (queued < WINDOW) ? queued : WINDOW;
    block_younger := false;

    -- Total of passes: zero after the oldest beat issued, else count plus event, saturating
    if VARIANT != 0 then
      event_count := pass_event ? 1 : 0;
      if oldest_issued then
        pass_total := 0;
      elsif pass_count + event_count > 3 then
        pass_total := 3;
      else
        pass_total := pass_count + event_count;
      endif;
    endif;
    if VARIANT = 1 then
      block_younger := pass_count = 3;
    elsif VARIANT = 2 then
      block_younger := pass_total = 3;
    endif;
    for index: QueueIndex do
      if pick = QUEUE_DEPTH & index < limit then
        if !(block_younger & index > 0) then
          if !conflict(index) then
            pick := index;
          endif;
        endif;
      endif;
    endfor;
    if pick < QUEUE_DEPTH then
      decided.valid := true;
      decided.drain := false;
      decided.tag := queue[pick].tag;
      decided.seq := queue[pick].seq;
    endif;
  endif;

  -- Update the pass-over flops and the watch
  if VARIANT != 0 & !draining then
    pass_count := pass_total;
    pass_event := pick > 0 & pick < QUEUE_DEPTH;
    oldest_issued := pick = 0;
  endif;
  if queued = 0 | pick = 0 then
    watch_passes := 0;
    watch_wait := 0;
  else
    if watch_wait <= WAIT_LIMIT then
      watch_wait := watch_wait + 1;
    endif;
    if pick < QUEUE_DEPTH & watch_passes <= PASS_LIMIT then
      watch_passes := watch_passes + 1;
    endif;
  endif;

  -- Shift the stages
  for d := WRITE_STAGE to 2 by -1 do
    stage[d] := stage[d-1];
  endfor;
  stage[1] := decided;

  -- Remove the issued beat from the queue
  if pick < QUEUE_DEPTH then
    for index: QueueIndex do
      if index >= pick & index < queued - 1 then
        queue[index] := queue[index+1];
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
  endif;

  -- Move the input register into the queue
  if input_valid then
    assert queued < QUEUE_DEPTH "beat arrived at a full queue";
    queue[queued] := input_beat;
    queued := queued + 1;
  endif;

  -- Return the credit of an issued beat
  if credit_pulse then
    assert credits < QUEUE_DEPTH "ingress credit not expected";
    credits := credits + 1;
  endif;
  credit_pulse := pick < QUEUE_DEPTH;

  input_valid := false;
  undefine input_beat;
  idle := next_idle;
end;

procedure send(tag: Tag);
begin
  credits := credits - 1;
  input_valid := true;
  input_beat.tag := tag;
  input_beat.seq := pending[tag];
  pending[tag] := pending[tag] + 1;
end;

-- Cycles with a beat sent to the slice
ruleset tag: Tag; drn_tready: boolean do
rule "beat"
  !draining & credits > 0 & (drn_tready -> drain_fifo > 0)
==>
begin
  clock(drn_tready);
  send(tag);
end;
endruleset;

-- Cycles without
ruleset drn_tready: boolean do
rule "no beat"
  drn_tready -> drain_fifo > 0
==>
begin
  clock(drn_tready);
end;
endruleset;

ruleset drn_tready: boolean do
rule "drain start"
  !draining & idle & credits = QUEUE_DEPTH & (drn_tready -> drain_fifo > 0)
==>
begin
  assert queued = 0 & !input_valid & beats_pending() = 0 "drain started with a partial outstanding";
  clock(drn_tready);
  draining := true;
  drain_next := 0;
  for word: Tag do
    drained[word] := false;
  endfor;
end;
endruleset;

startstate "cleared"
begin
  input_valid := false;
  undefine input_beat;
  undefine queue;
  queued := 0;
  for d: StageIndex do
    clear_stage(stage[d]);
  endfor;
  for tag: Tag do
    memory[tag] := 0;
    pending[tag] := 0;
    undefine group_of[tag];
  endfor;
  -- Put four tags in each group
  for tag: Tag do
    if isundefined(group_of[tag]) then
      group_of[tag] := (groups_filled() < TAGS / 2) ? 0 : 1;
    endif;
  endfor;
  credits := QUEUE_DEPTH;
  credit_pulse := false;
  idle := true;
  draining := false;
  undefine drain_next;
  undefine drained;
  drain_credits := DRAIN_CREDITS;
  drain_fifo := 0;
  drain_credit_pulse := false;
  if VARIANT = 0 then
    undefine pass_count;
    undefine pass_event;
    undefine oldest_issued;
  else
    pass_count := 0;
    pass_event := false;
    oldest_issued := false;
  endif;
  watch_passes := 0;
  watch_wait := 0;
end;

invariant "oldest beat passed over a bounded number of times"
  watch_passes <= PASS_LIMIT;

invariant "oldest beat waits a bounded number of cycles"
  watch_wait <= WAIT_LIMIT;
