-- devices X and Y share one context index, and regions share one granule set

const
  PIPES: 2;
  CHECKS: 1;
  REGIONS: 2;
  LIST: 1;

type
  pipe_t: scalarset(PIPES);
  slot_t: 0..CHECKS-1;
  slot_count_t: 0..CHECKS;
  device_t: enum { DEVICE_X, DEVICE_Y };
  region_t: 0..REGIONS-1;
  way_t: 0..1;
  version_t: 0..1;
  epoch_t: 0..1;
  list_t: 0..LIST-1;
  list_count_t: 0..LIST;

  check_state_t: enum { FREE, ACCEPTED, QUEUED, WALKING, ANSWERED };

  check_t: record
    state: check_state_t;
    device: device_t;
    region: region_t;
    epoch: epoch_t;
    need_device: version_t;
    need_granule: version_t;
    fences: list_count_t;
  end;

  pipe_state_t: record
    check: array [slot_t] of check_t;
    queue: array [slot_t] of slot_t;
    queued: slot_count_t;
    outstanding: array [epoch_t] of slot_count_t;
  end;

  context_t: record
    cached: boolean;
    device: device_t;
    valid: boolean;
    version: version_t;
  end;

  line_t: record
    valid: boolean;
    device: device_t;
    version: version_t;
  end;

  tag_way_t: record
    valid: boolean;
    region: region_t;
  end;

  tag_word_t: array [way_t] of tag_way_t;

  word_t: record
    region: region_t;
    version: version_t;
  end;

  cache_t: record
    context: context_t;
    line: line_t;
    tag: tag_word_t;
    word: array [way_t] of word_t;
  end;

  read_t: enum { READ_DEVICE, READ_LINE, READ_GRANULE };

  axi_request_t: record
    valid: boolean;
    kind: read_t;
    device: device_t;
    region: region_t;
  end;

  walker_message_t: enum { INVALIDATE, GRANT };

  walker_queue_t: record
    message: array [0..1] of walker_message_t;
    count: 0..2;
  end;

  bus_op_t: enum { WRITE_CONTEXT, WRITE_LINE, READ_TAG, WRITE_WORD, WRITE_TAG,
                   CLEAR_DEVICE, CLEAR_GRANULE };

  bus_t: record
    valid: boolean;
    op: bus_op_t;
    context: context_t;
    line: line_t;
    way: way_t;
    word: word_t;
    tag: tag_word_t;
  end;

  readback_t: record
    valid: boolean;
    tag: tag_word_t;
  end;

  walk_answer_t: record
    valid: boolean;
    slot: slot_t;
  end;

  walker_state_t: enum { W_IDLE, W_READ, W_REQUEST, W_WAIT_GRANT, W_FILL, W_TAG_WAIT,
                         W_RELEASE, W_ANSWER };
  fill_t: enum { FILL_CONTEXT, FILL_LINE, FILL_TAG_READ, FILL_WORD, FILL_TAG };

  walker_t: record
    state: walker_state_t;
    pipe: pipe_t;
    slot: slot_t;
    device: device_t;
    region: region_t;
    read: read_t;
    device_version: version_t;
    line_version: version_t;
    granule_version: version_t;
    stale: boolean;
    answer: boolean;
    fill: fill_t;
    way: way_t;
    tag: tag_word_t;
  end;

  fence_state_t: enum { F_IDLE, F_INV_HOLD, F_INV_WRITE, F_FENCE_WAIT };
  ring_op_t: enum { INV_DEVICE, INV_GRANULE, FENCE };

  fence_t: record
    state: fence_state_t;
    op: ring_op_t;
    epoch: epoch_t;
    request: boolean;
    granted: boolean;
  end;

  answer_t: enum { NONE, WRITE_ACK, FENCE_DONE, RING_ERROR };

  entry_t: record
    op: ring_op_t;
    snapshot: version_t;
    forwarded: boolean;
    answer: answer_t;
  end;

  node_t: record
    entry: array [list_t] of entry_t;
    count: list_count_t;
    fences: list_count_t;
    core_reset: boolean;
  end;

  command_t: record
    valid: boolean;
    op: ring_op_t;
  end;

  done_t: record
    valid: boolean;
    answer: answer_t;
  end;

  phase_t: enum { RUN, RESET };

var
  phase: phase_t;
  draining: boolean;
  memory_device: version_t;
  memory_granule: version_t;
  need_device: version_t;
  need_granule: version_t;
  pipe: array [pipe_t] of pipe_state_t;
  cache: cache_t;
  walker: walker_t;
  fence: fence_t;
  axi_request: axi_request_t;
  to_walker: walker_queue_t;
  bus: bus_t;
  readback: readback_t;
  to_pipe: array [pipe_t] of walk_answer_t;
  node: node_t;
  command: command_t;
  done: done_t;

-- tables in memory

-- device Y is never valid, and the second version of device X revokes it
function device_valid(device: device_t; version: version_t): boolean;
begin
  return device = DEVICE_X & version = 0;
end;

function device_version(device: device_t): version_t;
begin
  if device = DEVICE_X then
    return memory_device;
  end;
  return 0;
end;

function granule_version(region: region_t): version_t;
begin
  if region = 0 then
    return memory_granule;
  end;
  return 0;
end;

-- helpers

procedure free_check(var check: check_t);
begin
  check.state := FREE;
  undefine check.device;
  undefine check.region;
  undefine check.epoch;
  undefine check.need_device;
  undefine check.need_granule;
  check.fences := 0;
end;

-- a check accepted after an invalidate was acknowledged must not see what it removed
procedure judge(var check: check_t; device: version_t; line: version_t; granule: version_t);
begin
  if !isundefined(device) then
    assert device >= check.need_device "answer from a removed device entry";
  end;
  if !isundefined(line) then
    assert line >= check.need_device "answer from a removed range line";
  end;
  if !isundefined(granule) then
    assert granule >= check.need_granule "answer from a removed granule word";
  end;
  undefine check.need_device;
  undefine check.need_granule;
end;

procedure clear_context();
begin
  cache.context.cached := false;
  undefine cache.context.device;
  undefine cache.context.valid;
  undefine cache.context.version;
end;

procedure clear_line();
begin
  cache.line.valid := false;
  undefine cache.line.device;
  undefine cache.line.version;
end;

-- a word behind an invalid tag is never read, so it is forgotten
procedure clear_tag();
begin
  for w: way_t do
    cache.tag[w].valid := false;
    undefine cache.tag[w].region;
    undefine cache.word[w];
  end;
end;

procedure idle_walker();
begin
  walker.state := W_IDLE;
  undefine walker.pipe;
  undefine walker.slot;
  undefine walker.device;
  undefine walker.region;
  undefine walker.read;
  undefine walker.device_version;
  undefine walker.line_version;
  undefine walker.granule_version;
  walker.stale := false;
  walker.answer := false;
  undefine walker.fill;
  undefine walker.way;
  undefine walker.tag;
end;

procedure clear_bus();
begin
  bus.valid := false;
  undefine bus.op;
  undefine bus.context;
  undefine bus.line;
  undefine bus.way;
  undefine bus.word;
  undefine bus.tag;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry.op;
  undefine entry.snapshot;
  undefine entry.forwarded;
  undefine entry.answer;
end;

function hold(): boolean;
begin
  return phase = RESET | fence.state = F_INV_HOLD | fence.state = F_INV_WRITE
       | fence.request | fence.granted;
end;

function quiet(): boolean;
begin
  return forall p: pipe_t do forall s: slot_t do pipe[p].check[s].state != ACCEPTED end end;
end;

function filling(): boolean;
begin
  return walker.state = W_FILL | walker.state = W_TAG_WAIT | bus.valid;
end;

procedure push_walker(message: walker_message_t);
begin
  assert to_walker.count < 2 "walker queue overflow";
  to_walker.message[to_walker.count] := message;
  to_walker.count := to_walker.count + 1;
end;

procedure send_read(kind: read_t);
begin
  assert !axi_request.valid "second read outstanding";
  walker.state := W_READ;
  walker.read := kind;
  axi_request.valid := true;
  axi_request.kind := kind;
  axi_request.device := walker.device;
  axi_request.region := walker.region;
end;

procedure start_walk();
begin
  walker.stale := false;
  undefine walker.device_version;
  undefine walker.line_version;
  undefine walker.granule_version;
  send_read(READ_DEVICE);
end;

procedure reset_core();
begin
  phase := RESET;
  for p: pipe_t do
    for s: slot_t do
      free_check(pipe[p].check[s]);
      undefine pipe[p].queue[s];
    end;
    pipe[p].queued := 0;
    for e: epoch_t do
      pipe[p].outstanding[e] := 0;
    end;
    to_pipe[p].valid := false;
    undefine to_pipe[p].slot;
  end;

  clear_context();
  clear_line();
  clear_tag();
  undefine cache.word;

  idle_walker();
  fence.state := F_IDLE;
  undefine fence.op;
  fence.epoch := 0;
  fence.request := false;
  fence.granted := false;

  axi_request.valid := false;
  undefine axi_request.kind;
  undefine axi_request.device;
  undefine axi_request.region;
  to_walker.count := 0;
  undefine to_walker.message;
  clear_bus();
  readback.valid := false;
  undefine readback.tag;
end;

-- start

startstate "start"
  draining := false;
  memory_device := 0;
  memory_granule := 0;
  need_device := 0;
  need_granule := 0;
  reset_core();
  phase := RUN;
  for i: list_t do
    clear_entry(node.entry[i]);
  end;
  node.count := 0;
  node.fences := 0;
  node.core_reset := false;
  command.valid := false;
  undefine command.op;
  done.valid := false;
  undefine done.answer;
end;

-- traffic stops, after which everything open must drain

rule "traffic stops"
  !draining
==>
  draining := true;
end;

-- software changes one table entry per run

rule "software revokes device X"
  !draining & memory_device = 0 & memory_granule = 0
==>
  memory_device := 1;
end;

rule "software changes granule word of region 0"
  !draining & memory_device = 0 & memory_granule = 0
==>
  memory_granule := 1;
end;

-- ring node, whose list also stands for the root's open requests

ruleset op: ring_op_t do
  rule "node takes request"
    !draining & node.count < LIST
  ==>
    alias entry: node.entry[node.count] do
      entry.op := op;
      undefine entry.snapshot;
      if op = INV_DEVICE then
        entry.snapshot := memory_device;
      elsif op = INV_GRANULE then
        entry.snapshot := memory_granule;
      end;
      entry.forwarded := false;
      if node.core_reset then
        entry.answer := RING_ERROR;
      else
        entry.answer := NONE;
      end;
    end;
    node.count := node.count + 1;
    if op = FENCE then
      node.fences := node.fences + 1;
      for p: pipe_t do
        for s: slot_t do
          if pipe[p].check[s].state != FREE then
            pipe[p].check[s].fences := pipe[p].check[s].fences + 1;
          end;
        end;
      end;
    end;
  end;
end;

ruleset i: list_t do
  rule "node forwards request"
    i < node.count & !node.core_reset & !command.valid
    & node.entry[i].answer = NONE & !node.entry[i].forwarded
    & forall j: list_t do j < i -> node.entry[j].answer != NONE end
  ==>
    node.entry[i].forwarded := true;
    command.valid := true;
    command.op := node.entry[i].op;
  end;
end;

rule "node takes core answer"
  done.valid
==>
  if !exists i: list_t do
       i < node.count & node.entry[i].forwarded & node.entry[i].answer = NONE end then
    error "core answer with no request in progress";
  end;
  for i: list_t do
    if i < node.count & node.entry[i].forwarded & node.entry[i].answer = NONE then
      switch done.answer
      case WRITE_ACK:
        assert node.entry[i].op != FENCE "acknowledge for a fence";
      case FENCE_DONE:
        assert node.entry[i].op = FENCE "fence done for an invalidate";
      else
        error "unexpected core answer";
      end;
      node.entry[i].answer := done.answer;
    end;
  end;
  done.valid := false;
  undefine done.answer;
end;

rule "node sends answer to root"
  node.count > 0 & node.entry[0].answer != NONE
==>
  alias head: node.entry[0] do
    if head.op = FENCE then
      for p: pipe_t do
        for s: slot_t do
          if pipe[p].check[s].state != FREE & pipe[p].check[s].fences = node.fences then
            assert head.answer != FENCE_DONE "fence done before an earlier check was answered";
            pipe[p].check[s].fences := pipe[p].check[s].fences - 1;
          end;
        end;
      end;
      node.fences := node.fences - 1;
    end;

    -- checks accepted from now on must see the tables as they were when the invalidate was sent
    if head.answer = WRITE_ACK then
      if head.op = INV_DEVICE & need_device < head.snapshot then
        need_device := head.snapshot;
      end;
      if head.op = INV_GRANULE & need_granule < head.snapshot then
        need_granule := head.snapshot;
      end;
    end;
  end;
  for i: list_t do
    if i + 1 < node.count then
      node.entry[i] := node.entry[i + 1];
    end;
  end;
  clear_entry(node.entry[node.count - 1]);
  node.count := node.count - 1;
end;

rule "node sees core reset"
  phase = RESET & !node.core_reset
==>
  node.core_reset := true;
  for i: list_t do
    if i < node.count & node.entry[i].answer = NONE then
      node.entry[i].answer := RING_ERROR;
    end;
  end;
  command.valid := false;
  undefine command.op;
  done.valid := false;
  undefine done.answer;
end;

rule "node sees core out of reset"
  phase = RUN & node.core_reset
==>
  node.core_reset := false;
end;

-- core reset

rule "core reset"
  !draining & phase = RUN
==>
  reset_core();
end;

-- the core leaves reset only after the ring side has seen it, so a short pulse is never missed
rule "core leaves reset"
  phase = RESET & node.core_reset
==>
  phase := RUN;
end;

-- fence and invalidate unit

rule "fence unit takes command"
  phase = RUN & command.valid & fence.state = F_IDLE
==>
  fence.op := command.op;
  if command.op = FENCE then
    fence.epoch := 1 - fence.epoch;
    fence.state := F_FENCE_WAIT;
  else
    fence.state := F_INV_HOLD;
  end;
  command.valid := false;
  undefine command.op;
end;

rule "fence unit writes invalidate"
  fence.state = F_INV_HOLD & quiet() & !fence.granted & !bus.valid & to_walker.count < 2
==>
  push_walker(INVALIDATE);
  bus.valid := true;
  if fence.op = INV_GRANULE then
    bus.op := CLEAR_GRANULE;
  else
    bus.op := CLEAR_DEVICE;
  end;
  fence.state := F_INV_WRITE;
end;

rule "fence unit finishes invalidate"
  fence.state = F_INV_WRITE & !bus.valid & !done.valid
==>
  done.valid := true;
  done.answer := WRITE_ACK;
  fence.state := F_IDLE;
  undefine fence.op;
end;

rule "fence completes"
  fence.state = F_FENCE_WAIT & !done.valid
  & forall p: pipe_t do pipe[p].outstanding[1 - fence.epoch] = 0 end
==>
  done.valid := true;
  done.answer := FENCE_DONE;
  fence.state := F_IDLE;
  undefine fence.op;
end;

rule "fence unit takes fill request"
  walker.state = W_REQUEST
==>
  assert !fence.request & !fence.granted "fill request while one is open";
  fence.request := true;
  walker.state := W_WAIT_GRANT;
end;

-- hold stays after a release until the last fill write has reached the macros
rule "fence unit takes release"
  walker.state = W_RELEASE & !bus.valid
==>
  assert fence.granted "release without a grant";
  fence.request := false;
  fence.granted := false;
  if walker.stale then
    start_walk();
  elsif walker.answer then
    walker.state := W_ANSWER;
  else
    idle_walker();
  end;
end;

rule "fence unit grants fill bus"
  fence.request & !fence.granted & fence.state != F_INV_WRITE & quiet() & to_walker.count < 2
==>
  fence.granted := true;
  push_walker(GRANT);
end;

-- checks

ruleset p: pipe_t; s: slot_t; d: device_t; r: region_t do
  rule "pipe accepts check"
    !draining & phase = RUN & !hold() & pipe[p].check[s].state = FREE
    & forall t: slot_t do t < s -> pipe[p].check[t].state != FREE end
  ==>
    alias check: pipe[p].check[s] do
      check.state := ACCEPTED;
      check.device := d;
      check.region := r;
      check.epoch := fence.epoch;
      if d = DEVICE_X then
        check.need_device := need_device;
      else
        check.need_device := 0;
      end;
      if r = 0 then
        check.need_granule := need_granule;
      else
        check.need_granule := 0;
      end;
      check.fences := 0;
      pipe[p].outstanding[fence.epoch] := pipe[p].outstanding[fence.epoch] + 1;
    end;
  end;
end;

ruleset p: pipe_t; s: slot_t do
  rule "pipe looks up check"
    pipe[p].check[s].state = ACCEPTED
  ==>
  var unused: version_t;
  begin
    alias check: pipe[p].check[s] do
      alias context: cache.context do
      alias line: cache.line do
        assert !filling() & fence.state != F_INV_WRITE "lookup reads a group that is being written";

        if context.cached & context.device = check.device & !context.valid then
          judge(check, context.version, unused, unused);
          check.state := ANSWERED;

        elsif context.cached & context.device = check.device & line.valid
              & exists w: way_t do cache.tag[w].valid & cache.tag[w].region = check.region end then
          assert line.device = check.device "range line under another device's context";
          for w: way_t do
            if cache.tag[w].valid & cache.tag[w].region = check.region then
              assert cache.word[w].region = check.region "granule tag over another region's word";
              judge(check, context.version, line.version, cache.word[w].version);
              check.state := ANSWERED;
            end;
          end;

        else
          check.state := QUEUED;
          pipe[p].queue[pipe[p].queued] := s;
          pipe[p].queued := pipe[p].queued + 1;
        end;
      end;
      end;
    end;
  end;

  rule "bridge takes answer"
    pipe[p].check[s].state = ANSWERED
  ==>
    alias check: pipe[p].check[s] do
      pipe[p].outstanding[check.epoch] := pipe[p].outstanding[check.epoch] - 1;
      free_check(check);
    end;
  end;
end;

ruleset p: pipe_t do
  rule "pipe takes walk answer"
    to_pipe[p].valid
  ==>
    if pipe[p].check[to_pipe[p].slot].state != WALKING then
      error "walk answer for a check that is not walking";
    end;
    pipe[p].check[to_pipe[p].slot].state := ANSWERED;
    to_pipe[p].valid := false;
    undefine to_pipe[p].slot;
  end;
end;

-- walker

ruleset p: pipe_t do
  rule "walker takes miss"
    walker.state = W_IDLE & pipe[p].queued > 0
  ==>
    walker.pipe := p;
    walker.slot := pipe[p].queue[0];
    for s: slot_t do
      if s + 1 < pipe[p].queued then
        pipe[p].queue[s] := pipe[p].queue[s + 1];
      end;
    end;
    undefine pipe[p].queue[pipe[p].queued - 1];
    pipe[p].queued := pipe[p].queued - 1;
    alias check: pipe[p].check[walker.slot] do
      check.state := WALKING;
      walker.device := check.device;
      walker.region := check.region;
    end;
    start_walk();
  end;
end;

rule "memory answers read"
  axi_request.valid
==>
var version: version_t;
begin
  if walker.state != W_READ | axi_request.kind != walker.read then
    error "read data that the walker does not expect";
  end;
  if axi_request.kind = READ_GRANULE then
    version := granule_version(axi_request.region);
  else
    version := device_version(axi_request.device);
  end;
  axi_request.valid := false;
  undefine axi_request.kind;
  undefine axi_request.device;
  undefine axi_request.region;

  switch walker.read
  case READ_DEVICE:
    walker.device_version := version;
    if device_valid(walker.device, version) then
      send_read(READ_LINE);
    else
      walker.state := W_REQUEST;
      undefine walker.read;
    end;
  case READ_LINE:
    walker.line_version := version;
    send_read(READ_GRANULE);
  -- the fill request follows the walk's last read
  case READ_GRANULE:
    walker.granule_version := version;
    walker.state := W_REQUEST;
    undefine walker.read;
  end;
end;

rule "walker takes fence unit message"
  to_walker.count > 0
==>
  switch to_walker.message[0]
  case INVALIDATE:
    switch walker.state
    case W_IDLE, W_ANSWER:
    case W_READ, W_REQUEST, W_WAIT_GRANT:
      -- one context index and one granule set, so every invalidate hits the walk
      walker.stale := true;
    else
      error "invalidate while the walker holds the fill bus";
    end;
  case GRANT:
    if walker.state != W_WAIT_GRANT then
      error "grant while no fill was requested";
    end;
    if walker.stale then
      walker.state := W_RELEASE;
    else
      walker.state := W_FILL;
      walker.fill := FILL_CONTEXT;
      walker.answer := true;
    end;
  end;
  if to_walker.count = 2 then
    to_walker.message[0] := to_walker.message[1];
  else
    undefine to_walker.message[0];
  end;
  undefine to_walker.message[1];
  to_walker.count := to_walker.count - 1;
end;

rule "walker drives fill beat"
  walker.state = W_FILL & !bus.valid
==>
  bus.valid := true;
  switch walker.fill
  case FILL_CONTEXT:
    bus.op := WRITE_CONTEXT;
    bus.context.cached := true;
    bus.context.device := walker.device;
    bus.context.valid := device_valid(walker.device, walker.device_version);
    bus.context.version := walker.device_version;
    walker.fill := FILL_LINE;
  case FILL_LINE:
    bus.op := WRITE_LINE;
    if device_valid(walker.device, walker.device_version) then
      bus.line.valid := true;
      bus.line.device := walker.device;
      bus.line.version := walker.line_version;
      walker.fill := FILL_TAG_READ;
    else
      bus.line.valid := false;
      walker.state := W_RELEASE;
      undefine walker.fill;
    end;
  case FILL_TAG_READ:
    bus.op := READ_TAG;
    walker.state := W_TAG_WAIT;
    walker.fill := FILL_WORD;
  case FILL_WORD:
    bus.op := WRITE_WORD;
    bus.way := walker.way;
    bus.word.region := walker.region;
    bus.word.version := walker.granule_version;
    walker.fill := FILL_TAG;
  case FILL_TAG:
    bus.op := WRITE_TAG;
    bus.tag := walker.tag;
    walker.state := W_RELEASE;
    undefine walker.fill;
  end;
end;

-- two regions in two ways never evict, so the victim choice is left to the pipeline model
rule "walker takes tag word"
  readback.valid
==>
  if walker.state != W_TAG_WAIT then
    error "tag word while none was read";
  end;
  walker.tag := readback.tag;
  if exists w: way_t do walker.tag[w].valid & walker.tag[w].region = walker.region end then
    for w: way_t do
      if walker.tag[w].valid & walker.tag[w].region = walker.region then
        walker.way := w;
      end;
    end;
  elsif !walker.tag[0].valid then
    walker.way := 0;
  elsif !walker.tag[1].valid then
    walker.way := 1;
  else
    error "granule set full with two regions";
  end;
  walker.tag[walker.way].valid := true;
  walker.tag[walker.way].region := walker.region;
  walker.state := W_FILL;
  readback.valid := false;
  undefine readback.tag;
end;

-- a fresh walk answers from the grant on, while its fill goes ahead
rule "walker answers check"
  walker.answer & !to_pipe[walker.pipe].valid
==>
  judge(pipe[walker.pipe].check[walker.slot],
        walker.device_version, walker.line_version, walker.granule_version);
  to_pipe[walker.pipe].valid := true;
  to_pipe[walker.pipe].slot := walker.slot;
  walker.answer := false;
  if walker.state = W_ANSWER then
    idle_walker();
  end;
end;

-- macros of both pipes

rule "macros take bus beat"
  bus.valid
==>
  assert quiet() & hold() "macro write while a pipe may read";
  switch bus.op
  case WRITE_CONTEXT:
    cache.context := bus.context;
  case WRITE_LINE:
    if bus.line.valid then
      cache.line := bus.line;
    else
      clear_line();
    end;
  case READ_TAG:
    if readback.valid then
      error "tag word read twice";
    end;
    readback.valid := true;
    readback.tag := cache.tag;
  case WRITE_WORD:
    cache.word[bus.way] := bus.word;
  case WRITE_TAG:
    cache.tag := bus.tag;
  case CLEAR_DEVICE:
    clear_context();
    clear_line();
  case CLEAR_GRANULE:
    clear_tag();
  end;
  clear_bus();
end;

-- properties

invariant "range line under its own device's context"
  filling() | (cache.line.valid ->
    (cache.context.cached & cache.context.valid & cache.context.device = cache.line.device));

invariant "granule tag over its own word"
  filling() | forall w: way_t do
    cache.tag[w].valid -> cache.word[w].region = cache.tag[w].region end;

function open_checks(p: pipe_t; e: epoch_t): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if pipe[p].check[s].state != FREE & pipe[p].check[s].epoch = e then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "outstanding counts"
  forall p: pipe_t do forall e: epoch_t do
    pipe[p].outstanding[e] = open_checks(p, e) end end;

function quiescent(): boolean;
begin
  return phase = RUN & !node.core_reset & node.count = 0
       & walker.state = W_IDLE & fence.state = F_IDLE & !fence.request & !fence.granted
       & forall p: pipe_t do forall s: slot_t do pipe[p].check[s].state = FREE end end;
end;

-- with traffic stopped every step moves forward, so a state that cannot drain ends stuck
rule "drained"
  draining & quiescent()
==>
end;
