const
  FENCES: 0;
  INVALIDATES: 1;
  COMMANDS: INVALIDATES;

  -- with invalidates one pipe keeps the run within five minutes
  PIPES: 2 - COMMANDS;
  DEPTH: 2;
  ANSWERS: 3;
  REGIONS: 3;
  DESCRIPTORS: 4;
  -- one cycle more than the counters need, which hides an accept counted one cycle late
  FENCE_WAIT: 3;
  INV_WAIT: 2;
  HOLD_AFTER: 2;

  DESIGN: 0;
  LATE_ACCEPT: 1;
  TAG_FIRST: 2;
  STALE_MERGE: 3;
  VARIANT: DESIGN;

  STAGES: 5;
  STEPS: DESCRIPTORS + 5;
  COUNT: 12;
  WAITS: 4;
  OFFERS: 2 + REGIONS * COMMANDS;
  INPUTS: OFFERS * (4 - 3 * COMMANDS);
  INPUT_SETS: INPUTS * (1 + (PIPES - 1) * (INPUTS - 1));

type
  pipe_t: 0..PIPES-1;
  stage_t: 0..STAGES-1;
  device_t: enum { DEVICE_X, DEVICE_Y };
  region_t: 0..REGIONS-1;
  way_t: 0..1;
  version_t: 0..1;
  epoch_t: scalarset(2);
  descriptor_t: 0..DESCRIPTORS-1;
  queue_index_t: 0..DEPTH-1;
  queue_count_t: 0..DEPTH;
  answer_index_t: 0..ANSWERS-1;
  answer_count_t: 0..ANSWERS;
  count_t: 0..COUNT;
  step_t: 0..STEPS;
  wait_t: 0..WAITS;

  line_t: record
    device: device_t;
    version: version_t;
  end;

  context_t: record
    cached: boolean;
    device: device_t;
    valid: boolean;
    version: version_t;
  end;

  range_tag_t: record
    valid: boolean;
    line: line_t;
  end;

  tag_word_t: record
    valid: array [way_t] of boolean;
    region: array [way_t] of region_t;
    victim: way_t;
  end;

  word_t: record
    region: region_t;
    version: version_t;
  end;

  macros_t: record
    context: context_t;
    descriptor: array [descriptor_t] of line_t;
    range_tag: range_tag_t;
    word: array [way_t] of word_t;
    tag: tag_word_t;
  end;

  check_t: record
    valid: boolean;
    miss: boolean;
    device: device_t;
    region: region_t;
    epoch: epoch_t;
    need_device: version_t;
    need_granule: version_t;
    copy: tag_word_t;
  end;

  miss_t: record
    device: device_t;
    region: region_t;
    epoch: epoch_t;
    copy: tag_word_t;
  end;

  late_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

  pipe_state_t: record
    req_ready: boolean;
    quiet: boolean;
    stage: array [stage_t] of check_t;
    queue: array [queue_index_t] of miss_t;
    queued: queue_count_t;
    answer: array [answer_index_t] of epoch_t;
    answers: answer_count_t;
    outstanding: array [epoch_t] of count_t;
    empty: array [epoch_t] of boolean;
    late: late_t;
  end;

  beat_kind_t: enum { WRITE_CONTEXT, WRITE_DESCRIPTOR, WRITE_RANGE_TAG, READ_TAG, WRITE_WORD,
                      WRITE_TAG, CLEAR_DEVICE, CLEAR_GRANULE };

  beat_t: record
    valid: boolean;
    kind: beat_kind_t;
    context: context_t;
    descriptor: descriptor_t;
    range_tag: range_tag_t;
    way: way_t;
    word: word_t;
    tag: tag_word_t;
  end;

  step_kind_t: enum { STEP_CONTEXT, STEP_DESCRIPTOR, STEP_RANGE_TAG, STEP_READ_TAG,
                      STEP_WORD, STEP_TAG, STEP_END };

  read_t: enum { READ_DEVICE, READ_LINE, READ_GRANULE };
  walker_state_t: enum { W_IDLE, W_READ, W_REQUEST, W_FILL, W_ANSWER };

  walker_t: record
    state: walker_state_t;
    turn: pipe_t;
    pipe: pipe_t;
    device: device_t;
    region: region_t;
    epoch: epoch_t;
    copy: tag_word_t;
    read: read_t;
    device_version: version_t;
    line_version: version_t;
    granule_version: version_t;
    stale: boolean;
    offer: boolean;
    step: step_t;
    way: way_t;
    tag: tag_word_t;
  end;

  command_kind_t: enum { INV_DEVICE, INV_GRANULE, FENCE };

  command_t: record
    valid: boolean;
    kind: command_kind_t;
  end;

  fence_state_t: enum { F_IDLE, F_INV_WAIT, F_INV_HOLD, F_INV_WRITE, F_FENCE_WAIT };

  fence_t: record
    state: fence_state_t;
    kind: command_kind_t;
    snapshot: version_t;
    count: wait_t;
    epoch: epoch_t;
    hold: boolean;
    grant: boolean;
    extension: 0..HOLD_AFTER;
    invalidate: boolean;
    beat: beat_t;
  end;

  offer_t: 0..OFFERS-1;
  code_t: 0..INPUTS-1;
  input_t: 0..INPUT_SETS-1;

var
  pipe: array [pipe_t] of pipe_state_t;
  macros: macros_t;
  tag_read: tag_word_t;
  tag_read_fresh: boolean;
  tag_readback: tag_word_t;
  walker_beat: beat_t;
  pipe_beat: beat_t;
  walker: walker_t;
  fence: fence_t;
  command: command_t;
  memory_device: version_t;
  memory_granule: version_t;
  need_device: version_t;
  need_granule: version_t;
  draining: boolean;

-- tables in memory

-- device Y is never valid, and the second version of device X revokes it
function device_valid(device: device_t; version: version_t): boolean;
begin
  return device = DEVICE_X & version = 0;
end;

function granule_version(region: region_t): version_t;
begin
  if region = 0 then
    return memory_granule;
  end;
  return 0;
end;

-- helpers

procedure clear_check(var check: check_t);
begin
  check.valid := false;
  undefine check.miss;
  undefine check.device;
  undefine check.region;
  undefine check.epoch;
  undefine check.need_device;
  undefine check.need_granule;
  undefine check.copy;
end;

procedure clear_beat(var beat: beat_t);
begin
  beat.valid := false;
  undefine beat.kind;
  undefine beat.context;
  undefine beat.descriptor;
  undefine beat.range_tag;
  undefine beat.way;
  undefine beat.word;
  undefine beat.tag;
end;

procedure idle_walker(var walker: walker_t);
begin
  walker.state := W_IDLE;
  undefine walker.pipe;
  undefine walker.device;
  undefine walker.region;
  undefine walker.epoch;
  undefine walker.copy;
  undefine walker.read;
  undefine walker.device_version;
  undefine walker.line_version;
  undefine walker.granule_version;
  walker.stale := false;
  walker.offer := false;
  undefine walker.step;
  undefine walker.way;
  undefine walker.tag;
end;

-- words and descriptors behind an invalid tag are never read, so they are forgotten
procedure clear_range_tag(var macros: macros_t);
begin
  macros.range_tag.valid := false;
  undefine macros.range_tag.line;
  undefine macros.descriptor;
end;

procedure clear_granule_tag(var macros: macros_t);
begin
  for w: way_t do
    macros.tag.valid[w] := false;
    undefine macros.tag.region[w];
  end;
  macros.tag.victim := 0;
  undefine macros.word;
end;

procedure clear_context(var macros: macros_t);
begin
  macros.context.cached := false;
  undefine macros.context.device;
  undefine macros.context.valid;
  undefine macros.context.version;
end;

function tag_hit(tag: tag_word_t; region: region_t): boolean;
begin
  return exists w: way_t do tag.valid[w] & tag.region[w] = region end;
end;

function fill_step(valid_device: boolean; step: step_t): step_kind_t;
begin
  if !valid_device then
    if step = 0 then
      return VARIANT = TAG_FIRST ? STEP_RANGE_TAG : STEP_CONTEXT;
    elsif step = 1 then
      return VARIANT = TAG_FIRST ? STEP_CONTEXT : STEP_RANGE_TAG;
    end;
    return STEP_END;
  end;

  if VARIANT = STALE_MERGE then
    if step = 0 then return STEP_CONTEXT; end;
    if step <= DESCRIPTORS then return STEP_DESCRIPTOR; end;
    if step = DESCRIPTORS + 1 then return STEP_RANGE_TAG; end;
    if step = DESCRIPTORS + 2 then return STEP_WORD; end;
    if step = DESCRIPTORS + 3 then return STEP_TAG; end;
    return STEP_END;
  end;

  -- the tag read goes first, so its return is hidden behind the range line group
  if step = 0 then return STEP_READ_TAG; end;
  if VARIANT = TAG_FIRST then
    if step = 1 then return STEP_RANGE_TAG; end;
    if step = 2 then return STEP_CONTEXT; end;
    if step <= DESCRIPTORS + 2 then return STEP_DESCRIPTOR; end;
    if step = DESCRIPTORS + 3 then return STEP_TAG; end;
    if step = DESCRIPTORS + 4 then return STEP_WORD; end;
  else
    if step = 1 then return STEP_CONTEXT; end;
    if step <= DESCRIPTORS + 1 then return STEP_DESCRIPTOR; end;
    if step = DESCRIPTORS + 2 then return STEP_RANGE_TAG; end;
    if step = DESCRIPTORS + 3 then return STEP_WORD; end;
    if step = DESCRIPTORS + 4 then return STEP_TAG; end;
  end;
  return STEP_END;
end;

function descriptor_of(step: step_t): descriptor_t;
begin
  if VARIANT = STALE_MERGE then
    return step - 1;
  elsif VARIANT = TAG_FIRST then
    return step - 3;
  end;
  return step - 2;
end;

-- a fill takes the way whose tag matches, else an invalid way, else the victim, and flips victim
procedure merge_tag(var walker: walker_t; tag: tag_word_t);
begin
  walker.tag := tag;
  if tag_hit(tag, walker.region) then
    for w: way_t do
      if tag.valid[w] & tag.region[w] = walker.region then
        walker.way := w;
      end;
    end;
  elsif !tag.valid[0] then
    walker.way := 0;
  elsif !tag.valid[1] then
    walker.way := 1;
  else
    walker.way := tag.victim;
  end;
  walker.tag.valid[walker.way] := true;
  walker.tag.region[walker.way] := walker.region;
  walker.tag.victim := 1 - tag.victim;
end;

function other_epoch(e: epoch_t): epoch_t;
begin
  for x: epoch_t do
    if x != e then
      return x;
    end;
  end;
  error "no other epoch";
end;

function open_in_epoch(e: epoch_t): boolean;
begin
  for p: pipe_t do
    for i: stage_t do
      if pipe[p].stage[i].valid & pipe[p].stage[i].epoch = e then
        return true;
      end;
    end;
    for i: queue_index_t do
      if i < pipe[p].queued & pipe[p].queue[i].epoch = e then
        return true;
      end;
    end;
    for i: answer_index_t do
      if i < pipe[p].answers & pipe[p].answer[i] = e then
        return true;
      end;
    end;
  end;
  if walker.state = W_READ | walker.state = W_REQUEST | walker.offer then
    return walker.epoch = e;
  end;
  return false;
end;

function filling(): boolean;
begin
  return walker.state = W_FILL | walker_beat.valid | pipe_beat.valid
       | fence.beat.valid;
end;

function quiescent(): boolean;
begin
  return walker.state = W_IDLE & fence.state = F_IDLE & !command.valid & !filling()
       & forall p: pipe_t do
           pipe[p].queued = 0 & pipe[p].answers = 0 & !pipe[p].late.valid
           & forall i: stage_t do !pipe[p].stage[i].valid end
         end;
end;

-- lookup at the S1 edge

procedure judge(check: check_t; device: version_t; line: version_t; granule: version_t);
begin
  if check.device = DEVICE_X then
    assert device >= check.need_device "answer from a removed device entry";
    if !isundefined(line) then
      assert line >= check.need_device "answer from a removed range line";
    end;
  end;
  if !isundefined(granule) & check.region = 0 then
    assert granule >= check.need_granule "answer from a removed granule word";
  end;
end;

procedure look_up(var check: check_t; macros: macros_t);
var unused: version_t;
begin
  alias context: macros.context do
  alias range_tag: macros.range_tag do
    check.miss := true;
    if context.cached & context.device = check.device then
      if !context.valid then
        judge(check, context.version, unused, unused);
        check.miss := false;
      elsif range_tag.valid then
        assert range_tag.line.device = context.device "range line under another device's context";
        for i: descriptor_t do
          assert !isundefined(macros.descriptor[i].device)
                 & macros.descriptor[i].device = range_tag.line.device
                 & macros.descriptor[i].version = range_tag.line.version
                 "range tag over a half-written line";
        end;
        for w: way_t do
          if macros.tag.valid[w] & macros.tag.region[w] = check.region then
            assert !isundefined(macros.word[w].region) & macros.word[w].region = check.region
                   "granule tag over another region's word";
            judge(check, context.version, range_tag.line.version, macros.word[w].version);
            check.miss := false;
          end;
        end;
      end;
    end;
    if VARIANT = STALE_MERGE & check.miss then
      check.copy := macros.tag;
    else
      undefine check.copy;
    end;
    undefine check.need_device;
    undefine check.need_granule;
    if !check.miss then
      undefine check.device;
      undefine check.region;
    end;
  end;
  end;
end;

-- macro write of one bus beat

procedure write_beat(var macros: macros_t; beat: beat_t);
begin
  switch beat.kind
  case WRITE_CONTEXT:
    macros.context := beat.context;
  case WRITE_DESCRIPTOR:
    macros.descriptor[beat.descriptor] := beat.range_tag.line;
  case WRITE_RANGE_TAG:
    if beat.range_tag.valid then
      macros.range_tag := beat.range_tag;
    else
      clear_range_tag(macros);
    end;
  case READ_TAG:
  case WRITE_WORD:
    macros.word[beat.way] := beat.word;
  case WRITE_TAG:
    macros.tag := beat.tag;
  case CLEAR_DEVICE:
    clear_context(macros);
    clear_range_tag(macros);
  case CLEAR_GRANULE:
    clear_granule_tag(macros);
  end;
end;

-- walker beat for one fill step

procedure drive_step(var walker: walker_t; var beat: beat_t);
var kind: step_kind_t; valid_device: boolean;
begin
  valid_device := device_valid(walker.device, walker.device_version);
  kind := fill_step(valid_device, walker.step);
  clear_beat(beat);
  beat.valid := true;
  switch kind
  case STEP_CONTEXT:
    beat.kind := WRITE_CONTEXT;
    beat.context.cached := true;
    beat.context.device := walker.device;
    beat.context.valid := valid_device;
    beat.context.version := walker.device_version;
  case STEP_DESCRIPTOR:
    beat.kind := WRITE_DESCRIPTOR;
    beat.descriptor := descriptor_of(walker.step);
    beat.range_tag.line.device := walker.device;
    beat.range_tag.line.version := walker.line_version;
  case STEP_RANGE_TAG:
    beat.kind := WRITE_RANGE_TAG;
    beat.range_tag.valid := valid_device;
    if valid_device then
      beat.range_tag.line.device := walker.device;
      beat.range_tag.line.version := walker.line_version;
    end;
  case STEP_READ_TAG:
    beat.kind := READ_TAG;
  case STEP_WORD:
    beat.kind := WRITE_WORD;
    beat.way := walker.way;
    beat.word.region := walker.region;
    beat.word.version := walker.granule_version;
  case STEP_TAG:
    beat.kind := WRITE_TAG;
    beat.tag := walker.tag;
  case STEP_END:
    error "fill beat past the end of the group";
  end;
end;

-- start from any of a few consistent cache contents

ruleset context_start: 0..2; granule_start: 0..2 do
  startstate "start"
    memory_device := 0;
    memory_granule := 0;
    need_device := 0;
    need_granule := 0;
    draining := false;

    for p: pipe_t do
      alias current: pipe[p] do
        current.req_ready := false;
        current.quiet := false;
        for i: stage_t do
          clear_check(current.stage[i]);
        end;
        undefine current.queue;
        current.queued := 0;
        undefine current.answer;
        current.answers := 0;
        for e: epoch_t do
          current.outstanding[e] := 0;
          current.empty[e] := true;
        end;
        current.late.valid := false;
        undefine current.late.epoch;
      end;
    end;

    clear_context(macros);
    clear_range_tag(macros);
    clear_granule_tag(macros);
    if COMMANDS = FENCES then
    elsif context_start = 1 then
      macros.context.cached := true;
      macros.context.device := DEVICE_X;
      macros.context.valid := true;
      macros.context.version := 0;
      macros.range_tag.valid := true;
      macros.range_tag.line.device := DEVICE_X;
      macros.range_tag.line.version := 0;
      for i: descriptor_t do
        macros.descriptor[i] := macros.range_tag.line;
      end;
    elsif context_start = 2 then
      macros.context.cached := true;
      macros.context.device := DEVICE_Y;
      macros.context.valid := false;
      macros.context.version := 0;
    end;
    for w: way_t do
      if COMMANDS = INVALIDATES & w < granule_start then
        macros.tag.valid[w] := true;
        macros.tag.region[w] := w;
        macros.word[w].region := w;
        macros.word[w].version := 0;
      end;
    end;
    if COMMANDS = INVALIDATES & granule_start = 1 then
      macros.tag.victim := 1;
    end;

    undefine tag_read;
    tag_read_fresh := false;
    undefine tag_readback;
    clear_beat(walker_beat);
    clear_beat(pipe_beat);
    idle_walker(walker);
    walker.turn := 0;

    fence.state := F_IDLE;
    undefine fence.kind;
    undefine fence.snapshot;
    fence.count := 0;
    for e: epoch_t do
      fence.epoch := e;
    end;
    fence.hold := false;
    fence.grant := false;
    fence.extension := 0;
    fence.invalidate := false;
    clear_beat(fence.beat);

    command.valid := false;
    undefine command.kind;
  end;
end;

-- software and the ring

rule "software revokes device X"
  COMMANDS = INVALIDATES & !draining & memory_device = 0 & memory_granule = 0
==>
  memory_device := 1;
end;

rule "software changes granule word of region 0"
  COMMANDS = INVALIDATES & !draining & memory_device = 0 & memory_granule = 0
==>
  memory_granule := 1;
end;

ruleset kind: command_kind_t do
  rule "ring node offers command"
    (kind = FENCE) = (COMMANDS = FENCES) & !draining & !command.valid
  ==>
    command.valid := true;
    command.kind := kind;
  end;
end;

rule "traffic stops"
  !draining
==>
  draining := true;
end;

rule "drained"
  draining & quiescent()
==>
  draining := false;
end;

-- one clock edge

-- inputs of one pipe for one edge: offer 0 is none, the last offer a check of device Y and the
-- others a check of device X in region offer - 1, then the bridge's rsp_ready and the lookup's
-- hit when fences are checked

function pipe_code(inputs: input_t; p: pipe_t): code_t;
begin
  return p = 0 ? inputs % INPUTS : inputs / INPUTS;
end;

function offer_of(code: code_t): offer_t;
begin
  return code % OFFERS;
end;

function ready_of(code: code_t): boolean;
begin
  return (code / OFFERS) % 2 = 1 | COMMANDS = INVALIDATES;
end;

function hit_of(code: code_t): boolean;
begin
  return code / (2 * OFFERS) = 1;
end;

-- with fences the macros are left out and a lookup may hit or miss, and with invalidates
-- the bridge takes every answer at once
function inputs_allowed(inputs: input_t): boolean;
var code: code_t;
begin
  for p: pipe_t do
    code := pipe_code(inputs, p);
    alias current: pipe[p] do
      if hit_of(code) & !current.stage[0].valid then
        return false;
      end;
      if offer_of(code) != 0 & !(current.req_ready & !draining) then
        return false;
      end;
      if ready_of(code) & current.answers = 0 & COMMANDS = FENCES then
        return false;
      end;
      if !ready_of(code) & current.answers > 0 & draining then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset inputs: input_t do
  rule "clock"
    inputs_allowed(inputs)
  ==>
  var
    old_pipe: array [pipe_t] of pipe_state_t;
    old_macros: macros_t;
    old_tag_read: tag_word_t;
    old_tag_read_fresh: boolean;
    old_tag_readback: tag_word_t;
    old_walker_beat: beat_t;
    old_pipe_beat: beat_t;
    old_walker: walker_t;
    old_fence: fence_t;
    old_command: command_t;
    offer: offer_t;
    ready: boolean;
    accept: boolean;
    take: boolean;
    walk_taken: boolean;
    in_flight: 0..STAGES;
    step: step_kind_t;
    all_quiet: boolean;
  begin
    old_pipe := pipe;
    old_macros := macros;
    old_tag_read := tag_read;
    old_tag_read_fresh := tag_read_fresh;
    old_tag_readback := tag_readback;
    old_walker_beat := walker_beat;
    old_pipe_beat := pipe_beat;
    old_walker := walker;
    old_fence := fence;
    old_command := command;

    -- macros of both pipes, written two edges after the walker drives a beat
    if old_pipe_beat.valid then
      if VARIANT != TAG_FIRST then
        for p: pipe_t do
          assert !old_pipe[p].stage[0].valid "lookup and fill write in one cycle";
        end;
      end;
      if COMMANDS = INVALIDATES then
        write_beat(macros, old_pipe_beat);
      end;
    end;
    -- granule tag output of pipe 0 and its S2 flip-flops, which load only after a read;
    -- what a lookup reads is left undefined, because the walker must never take it
    tag_read_fresh := old_pipe_beat.valid & old_pipe_beat.kind = READ_TAG | old_pipe[0].stage[0].valid;
    if old_pipe_beat.valid & old_pipe_beat.kind = READ_TAG & COMMANDS = INVALIDATES then
      tag_read := old_macros.tag;
    else
      undefine tag_read;
    end;
    if old_tag_read_fresh then
      tag_readback := old_tag_read;
    end;
    assert !(old_walker_beat.valid & old_fence.beat.valid) "two beats on the fill bus";
    if old_walker_beat.valid then
      pipe_beat := old_walker_beat;
    else
      pipe_beat := old_fence.beat;
    end;
    clear_beat(walker_beat);

    -- pipes
    walk_taken := false;
    for p: pipe_t do
      alias current: pipe[p] do
      alias was: old_pipe[p] do
        offer := offer_of(pipe_code(inputs, p));
        ready := ready_of(pipe_code(inputs, p));
        accept := offer != 0;

        -- S5: answer buffer or miss queue
        if was.stage[STAGES-1].valid then
          if was.stage[STAGES-1].miss then
            assert current.queued < DEPTH "miss queue overflow";
            current.queue[current.queued].device := was.stage[STAGES-1].device;
            current.queue[current.queued].region := was.stage[STAGES-1].region;
            current.queue[current.queued].epoch := was.stage[STAGES-1].epoch;
            current.queue[current.queued].copy := was.stage[STAGES-1].copy;
            current.queued := current.queued + 1;
          else
            assert current.answers < ANSWERS "answer buffer overflow";
            current.answer[current.answers] := was.stage[STAGES-1].epoch;
            current.answers := current.answers + 1;
          end;
        elsif old_walker.offer & old_walker.pipe = p & current.answers < ANSWERS then
          current.answer[current.answers] := old_walker.epoch;
          current.answers := current.answers + 1;
          walk_taken := true;
        end;

        -- S1 to S4
        for i: stage_t do
          if i > 1 then
            current.stage[i] := was.stage[i - 1];
          end;
        end;
        current.stage[1] := was.stage[0];
        if was.stage[0].valid & COMMANDS = INVALIDATES then
          look_up(current.stage[1], old_macros);
        elsif was.stage[0].valid then
          current.stage[1].miss := !hit_of(pipe_code(inputs, p));
          undefine current.stage[1].need_device;
          undefine current.stage[1].need_granule;
          if !current.stage[1].miss then
            undefine current.stage[1].device;
            undefine current.stage[1].region;
          end;
        end;

        -- S0
        if accept then
          current.stage[0].valid := true;
          current.stage[0].miss := false;
          if offer = OFFERS - 1 then
            current.stage[0].device := DEVICE_Y;
            current.stage[0].region := 0;
          else
            current.stage[0].device := DEVICE_X;
            current.stage[0].region := offer - 1;
          end;
          current.stage[0].epoch := old_fence.epoch;
          current.stage[0].need_device := need_device;
          current.stage[0].need_granule := need_granule;
          undefine current.stage[0].copy;
        else
          clear_check(current.stage[0]);
        end;

        -- answer taken by the bridge
        take := ready & was.answers > 0;
        if take then
          current.outstanding[was.answer[0]] := current.outstanding[was.answer[0]] - 1;
          for i: answer_index_t do
            if i + 1 < current.answers then
              current.answer[i] := current.answer[i + 1];
            end;
          end;
          undefine current.answer[current.answers - 1];
          current.answers := current.answers - 1;
        end;

        -- accepts counted at the acceptance edge
        if VARIANT = LATE_ACCEPT then
          if was.late.valid then
            current.outstanding[was.late.epoch] := current.outstanding[was.late.epoch] + 1;
          end;
          current.late.valid := accept;
          if accept then
            current.late.epoch := old_fence.epoch;
          else
            undefine current.late.epoch;
          end;
        elsif accept then
          current.outstanding[old_fence.epoch] := current.outstanding[old_fence.epoch] + 1;
        end;
        for e: epoch_t do
          current.empty[e] := was.outstanding[e] = 0;
        end;

        -- ready for the next edge
        in_flight := 0;
        for i: stage_t do
          if current.stage[i].valid then
            in_flight := in_flight + 1;
          end;
        end;
        current.req_ready := !old_fence.hold
                        & !(old_walker.offer & old_walker.pipe = p & !walk_taken)
                        & current.queued + in_flight + 1 <= DEPTH
                        & current.answers + in_flight + 2 <= ANSWERS;
        current.quiet := old_fence.hold & !was.req_ready & !was.stage[0].valid;
      end;
      end;
    end;

    -- walker
    alias was: old_walker do
      if old_fence.invalidate & (was.state = W_READ | was.state = W_REQUEST) then
        walker.stale := true;
      end;

      switch was.state
      case W_IDLE:
        for i: pipe_t do
          if walker.state = W_IDLE then
            alias p: (i + was.turn) % PIPES do
            alias head: pipe[p].queue[0] do
              if old_pipe[p].queued > 0 then
                walker.state := W_READ;
                walker.read := READ_DEVICE;
                walker.pipe := p;
                walker.turn := (p + 1) % PIPES;
                walker.device := head.device;
                walker.region := head.region;
                walker.epoch := head.epoch;
                walker.copy := head.copy;
                walker.stale := false;
                for j: queue_index_t do
                  if j + 1 < pipe[p].queued then
                    pipe[p].queue[j] := pipe[p].queue[j + 1];
                  end;
                end;
                undefine pipe[p].queue[pipe[p].queued - 1];
                pipe[p].queued := pipe[p].queued - 1;
              end;
            end;
            end;
          end;
        end;

      -- one cycle for each read
      case W_READ:
        switch was.read
        case READ_DEVICE:
          if was.device = DEVICE_X then
            walker.device_version := memory_device;
          else
            walker.device_version := 0;
          end;
          if device_valid(was.device, walker.device_version) then
            walker.read := READ_LINE;
          else
            walker.state := W_REQUEST;
            undefine walker.read;
          end;
        case READ_LINE:
          walker.line_version := memory_device;
          walker.read := READ_GRANULE;
        case READ_GRANULE:
          walker.granule_version := granule_version(was.region);
          walker.state := W_REQUEST;
          undefine walker.read;
        end;

      case W_REQUEST:
        if old_fence.grant then
          if was.stale then
            walker.state := W_READ;
            walker.read := READ_DEVICE;
            walker.stale := false;
            undefine walker.device_version;
            undefine walker.line_version;
            undefine walker.granule_version;
          else
            walker.state := W_FILL;
            walker.step := 0;
            walker.offer := true;
          end;
        end;

      case W_FILL:
      case W_ANSWER:
      end;
      if walk_taken then
        walker.offer := false;
        undefine walker.epoch;
        if was.state = W_ANSWER then
          idle_walker(walker);
        end;
      end;

      -- fill beats in consecutive cycles, the first one in the cycle that sees the grant
      if walker.state = W_FILL then
        step := fill_step(device_valid(walker.device, walker.device_version), walker.step);
        if (step = STEP_WORD | step = STEP_TAG) & isundefined(walker.way) then
          if COMMANDS = FENCES then
            walker.way := 0;
          elsif VARIANT = STALE_MERGE then
            merge_tag(walker, walker.copy);
          else
            assert !isundefined(old_tag_readback.victim) "granule tag not back in time";
            merge_tag(walker, old_tag_readback);
          end;
        end;
        drive_step(walker, walker_beat);
        walker.step := walker.step + 1;
        if fill_step(device_valid(walker.device, walker.device_version), walker.step) = STEP_END then
          if walker.offer then
            walker.state := W_ANSWER;
            undefine walker.step;
            undefine walker.way;
            undefine walker.tag;
            undefine walker.copy;
          else
            idle_walker(walker);
          end;
          undefine tag_readback;
        end;
      end;
    end;

    -- fence and invalidate unit
    alias was: old_fence do
      all_quiet := forall p: pipe_t do old_pipe[p].quiet end;
      fence.invalidate := false;
      clear_beat(fence.beat);

      switch was.state
      case F_IDLE:
        if old_command.valid then
          fence.kind := old_command.kind;
          command.valid := false;
          undefine command.kind;
          switch fence.kind
          case INV_DEVICE:
            fence.state := F_INV_WAIT;
            fence.snapshot := memory_device;
          case INV_GRANULE:
            fence.state := F_INV_WAIT;
            fence.snapshot := memory_granule;
          case FENCE:
            fence.state := F_FENCE_WAIT;
            fence.epoch := other_epoch(was.epoch);
            fence.count := FENCE_WAIT - 1;
          end;
        end;

      -- fill requests and invalidates in order of arrival, the fill first on a tie
      case F_INV_WAIT:
        if !was.grant & old_walker.state != W_REQUEST & old_walker.state != W_FILL then
          fence.state := F_INV_HOLD;
        end;

      case F_INV_HOLD:
        if all_quiet & !was.grant then
          fence.invalidate := true;
          fence.beat.valid := true;
          fence.beat.kind := was.kind = INV_DEVICE ? CLEAR_DEVICE : CLEAR_GRANULE;
          fence.state := F_INV_WRITE;
          fence.count := INV_WAIT;
        end;

      case F_INV_WRITE:
        if was.count > 0 then
          fence.count := was.count - 1;
        else
          if was.kind = INV_DEVICE & need_device < was.snapshot then
            need_device := was.snapshot;
          end;
          if was.kind = INV_GRANULE & need_granule < was.snapshot then
            need_granule := was.snapshot;
          end;
          fence.state := F_IDLE;
          undefine fence.kind;
          undefine fence.snapshot;
        end;

      case F_FENCE_WAIT:
        if was.count > 0 then
          fence.count := was.count - 1;
        elsif forall p: pipe_t do old_pipe[p].empty[other_epoch(was.epoch)] end then
          assert !open_in_epoch(other_epoch(was.epoch)) "fence done before an earlier check was answered";
          fence.state := F_IDLE;
          undefine fence.kind;
        end;
      end;

      fence.grant := (old_walker.state = W_REQUEST | old_walker.state = W_FILL)
                   & (was.grant
                      | (all_quiet | VARIANT = TAG_FIRST)
                        & fence.state != F_INV_HOLD & fence.state != F_INV_WRITE);
      if was.grant & !fence.grant then
        fence.extension := HOLD_AFTER;
      elsif was.extension > 0 then
        fence.extension := was.extension - 1;
      end;
      fence.hold := fence.state = F_INV_HOLD | fence.state = F_INV_WRITE | fence.extension > 0
                  | VARIANT != TAG_FIRST
                    & (old_walker.state = W_REQUEST | old_walker.state = W_FILL | fence.grant);
    end;
  end;
end;

-- properties

invariant "range line under its own device's context"
  filling() | (macros.range_tag.valid ->
    macros.context.cached & macros.context.valid
    & macros.context.device = macros.range_tag.line.device
    & forall i: descriptor_t do macros.descriptor[i] = macros.range_tag.line end);

invariant "granule tag over its own word"
  filling() | forall w: way_t do
    macros.tag.valid[w] ->
      !isundefined(macros.word[w].region) & macros.word[w].region = macros.tag.region[w]
  end;

invariant "one fill or invalidate at a time"
  !(fence.grant & (fence.state = F_INV_WRITE | fence.beat.valid));
