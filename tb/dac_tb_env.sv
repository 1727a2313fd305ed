`timescale 1ns/1ps

package dac_tb_env;
  import dac_ref_model::*;

  typedef struct {
    bit [15:0] rid;
    bit [45:0] address;
    bit [12:0] length;
    bit write;
    int gap;
    int hit;
  } check_request_t;

  typedef struct {
    int id;
    int port;
    bit [7:0] tag;
    bit [15:0] rid;
    bit [45:0] address;
    bit [12:0] length;
    bit write;
    longint accept_cycle;
    realtime accept_time;
    bit [15:0] allowed;
    bit hit_phase;
    int hit;
  } check_t;

  typedef struct packed {
    bit [15:0] rid;
    bit [3:0] code;
    bit write;
    bit [33:0] page;
  } fault_key_t;

  typedef struct {
    int id;
    bit [2:0] op;
    bit [15:0] address;
    bit [31:0] data;
    int commit;
  } ring_request_t;

  localparam int RING_PENDING = 0;
  localparam int RING_ANSWERED = 1;
  localparam int RING_LOST = 2;

  // errors and progress
  int errors = 0;
  bit trace = 1'b0;
  realtime last_progress = 0.0;

  int error_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (errors == error_limit + 1)
      $display("ERROR at %0.3f ns: further errors are counted only", $realtime);
  endfunction

  function automatic void progress();
    last_progress = $realtime;
  endfunction

  // check-port traffic
  check_request_t requests0 [$];
  check_request_t requests1 [$];
  int valid_gap_max [2] = '{0, 0};
  int rsp_ready_percent [2] = '{100, 100};
  int rsp_ready_burst [2] = '{0, 0};
  bit port_busy [2] = '{1'b0, 1'b0};

  function automatic void push_request(int port, check_request_t request);
    if (port == 0)
      requests0.push_back(request);
    else
      requests1.push_back(request);
  endfunction

  function automatic bit pop_request(int port, output check_request_t request);
    if (port == 0 && requests0.size() > 0) begin
      request = requests0.pop_front();
      return 1'b1;
    end
    if (port == 1 && requests1.size() > 0) begin
      request = requests1.pop_front();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int queued_requests(int port);
    return port == 0 ? requests0.size() : requests1.size();
  endfunction

  // axi slave behaviour
  int axi_latency_min = 1;
  int axi_latency_max = 4;
  int axi_gap_max = 1;
  int axi_arready_percent = 70;
  int axi_exokay_percent = 0;
  bit axi_logging = 1'b0;
  bit [45:0] axi_log_address [$];
  bit [7:0] axi_log_length [$];
  longint axi_reads = 0;
  longint axi_error_reads = 0;

  // ring root behaviour
  int ring_out_ready_percent = 100;
  int ring_gap_max = 2;
  bit [3:0] node_id = 4'h6;
  ring_request_t ring_queue [$];
  int ring_state [int];
  bit [2:0] ring_answer_op [int];
  bit [31:0] ring_answer_data [int];
  int next_ring_id = 0;
  longint fault_packets = 0;
  int ring_outstanding = 0;
  longint reason1_answers = 0;
  int ring_most_pending = 0;
  realtime ring_first_ready = 0.0;
  bit ring_first_offered = 1'b0;
  int ring_forwarding = 0;
  longint node_requests = 0;
  bit ring_sending = 1'b0;
  bit fault_pair_open = 1'b0;

  function automatic int ring_post(bit [2:0] op, bit [15:0] address, bit [31:0] data, int commit);
    ring_request_t request;
    request.id = next_ring_id;
    next_ring_id++;
    request.op = op;
    request.address = address;
    request.data = data;
    request.commit = commit;
    ring_state[request.id] = RING_PENDING;
    ring_queue.push_back(request);
    return request.id;
  endfunction

  // table states, oldest first, that a new check may still see
  dac_tables history [$];
  int history_change [$];
  int next_change = 1;

  function automatic dac_tables tables();
    return history[history.size() - 1];
  endfunction

  // scoreboard state
  check_t outstanding [int];
  bit live [int];
  int next_check_id = 0;
  longint accepted [2] = '{0, 0};
  longint answered [2] = '{0, 0};
  longint denied [2] = '{0, 0};
  longint dropped = 0;
  longint ambiguous = 0;
  int verdict_count [16];

  // workload figures
  bit hit_phase = 1'b0;
  longint window_start = -1;
  longint window_accepts = 0;
  int hit_latency_max = 0;
  longint hit_answers = 0;
  longint hit_slow = 0;

  function automatic void initialize();
    dac_tables first = new();
    first.reset_configuration();
    history.delete();
    history_change.delete();
    history.push_back(first);
    history_change.push_back(0);
    foreach (verdict_count[i])
      verdict_count[i] = 0;
  endfunction

  function automatic bit [15:0] allowed_now(bit [15:0] rid, bit [45:0] address, bit [12:0] length, bit write);
    bit [15:0] mask = '0;
    foreach (history[i])
      mask[history[i].verdict(rid, address, length, write)] = 1'b1;
    return mask;
  endfunction

  function automatic string mask_names(bit [15:0] mask);
    string text = "";
    for (int i = 0; i < 16; i++)
      if (mask[i])
        text = {text, text == "" ? "" : "/", fault_name(4'(i))};
    return text;
  endfunction

  // Starts a change of the tables. The caller edits tables() and then calls
  // edit_end; the change is committed by the ring answer that names it.
  function automatic int edit_begin();
    dac_tables copy = tables().clone();
    int change = next_change;
    next_change++;
    history.push_back(copy);
    history_change.push_back(change);
    return change;
  endfunction

  function automatic void edit_end();
    dac_tables now = tables();
    foreach (outstanding[key])
      outstanding[key].allowed[now.verdict(outstanding[key].rid, outstanding[key].address,
                                           outstanding[key].length, outstanding[key].write)] = 1'b1;
  endfunction

  function automatic void commit(int change);
    while (history.size() > 1 && history_change[0] < change && history_change[1] <= change) begin
      void'(history.pop_front());
      void'(history_change.pop_front());
    end
  endfunction

  function automatic bit edits_open();
    return history.size() > 1;
  endfunction

  // Fault-record ledger, one per port. A record can reach the ring before
  // the bridge takes the answer of its last denial, so each record takes the
  // oldest free denials of its key as they are seen.
  class fault_ledger;
    int port;
    fault_key_t denials [$];
    bit used [$];
    int first_free = 0;
    fault_key_t record_key [$];
    int record_missing [$];
    int record_first [$];
    int first_open = 0;
    int last_first = -1;
    bit lossy = 1'b0;
    longint records = 0;
    longint counted = 0;
    longint max_count = 0;
    longint out_of_order = 0;

    function void assign_first(int record, int denial);
      record_first[record] = denial;
      if (!lossy && denial <= last_first) begin
        out_of_order++;
        fail($sformatf("fault record port %0d rid %04x code %0d page %09x (first denial %0d) leaves after a record whose first denial is %0d",
                       port, record_key[record].rid, record_key[record].code, record_key[record].page, denial, last_first));
      end
      if (denial > last_first)
        last_first = denial;
    endfunction

    // gives the denial to the oldest open record of its key
    function bit give(int denial);
      for (int r = first_open; r < record_key.size(); r++)
        if (record_missing[r] > 0 && record_key[r] == denials[denial]) begin
          used[denial] = 1'b1;
          record_missing[r]--;
          if (record_first[r] < 0)
            assign_first(r, denial);
          while (first_open < record_key.size() && record_missing[first_open] == 0)
            first_open++;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function void deny(fault_key_t key);
      denials.push_back(key);
      used.push_back(1'b0);
      void'(give(denials.size() - 1));
      while (first_free < denials.size() && used[first_free])
        first_free++;
    endfunction

    function void record(fault_key_t key, int count);
      int r = record_key.size();
      records++;
      counted += count;
      if (count > max_count)
        max_count = count;
      record_key.push_back(key);
      record_missing.push_back(count);
      record_first.push_back(-1);
      for (int i = first_free; i < denials.size() && record_missing[r] > 0; i++)
        if (!used[i] && denials[i] == key) begin
          used[i] = 1'b1;
          record_missing[r]--;
          if (record_first[r] < 0)
            assign_first(r, i);
        end
      while (first_free < denials.size() && used[first_free])
        first_free++;
      while (first_open < record_key.size() && record_missing[first_open] == 0)
        first_open++;
    endfunction

    function int unrecorded();
      int count = 0;
      for (int i = first_free; i < denials.size(); i++)
        if (!used[i])
          count++;
      return count;
    endfunction

    function int unmatched();
      int count = 0;
      for (int r = first_open; r < record_key.size(); r++)
        count += record_missing[r];
      return count;
    endfunction

    function void report_unmatched();
      for (int r = first_open; r < record_key.size(); r++)
        if (record_missing[r] > 0)
          fail($sformatf("fault record port %0d rid %04x code %0d write %0d page %09x counts %0d denials that were never answered",
                         port, record_key[r].rid, record_key[r].code, record_key[r].write, record_key[r].page,
                         record_missing[r]));
    endfunction

    function void restart();
      denials.delete();
      used.delete();
      first_free = 0;
      record_key.delete();
      record_missing.delete();
      record_first.delete();
      first_open = 0;
      last_first = -1;
      lossy = 1'b0;
    endfunction
  endclass

  fault_ledger ledger [2];

  function automatic void ledgers_create();
    ledger[0] = new();
    ledger[1] = new();
    ledger[0].port = 0;
    ledger[1].port = 1;
  endfunction

  function automatic void ledgers_lossy();
    ledger[0].lossy = 1'b1;
    ledger[1].lossy = 1'b1;
  endfunction

  function automatic void ledgers_restart();
    ledger[0].restart();
    ledger[1].restart();
  endfunction

  function automatic int ledgers_unrecorded();
    return ledger[0].unrecorded() + ledger[1].unrecorded() + ledger[0].unmatched() + ledger[1].unmatched();
  endfunction

  function automatic bit ledgers_strict();
    return !ledger[0].lossy && !ledger[1].lossy;
  endfunction

  function automatic void fault_record(int port, bit [15:0] rid, bit [3:0] code, bit write, bit [33:0] page,
                                       int count);
    fault_key_t key;
    key.rid = rid;
    key.code = code;
    key.write = write;
    key.page = page;
    if (count < 1)
      fail($sformatf("fault record with count %0d", count));
    if (code == 0 || code > 9)
      fail($sformatf("fault record with code %0d", code));
    ledger[port].record(key, count);
    progress();
  endfunction

  // fences
  class fence_record;
    bit [31:0] number;
    realtime taken;
    int waits [$];
  endclass

  fence_record fences [$];
  longint fences_done = 0;
  longint fence_waits = 0;
  longint fence_close_accepts = 0;
  realtime last_accept_time = 0.0;

  function automatic void fence_taken(bit [31:0] number);
    fence_record fence = new();
    fence.number = number;
    fence.taken = $realtime;
    foreach (live[id])
      fence.waits.push_back(id);
    fence_waits += fence.waits.size();
    // an accept at the core edge just before the fence was taken
    if ($realtime - last_accept_time < 1.2)
      fence_close_accepts++;
    fences.push_back(fence);
  endfunction

  function automatic void fence_done(bit [31:0] number);
    fence_record fence;
    if (fences.size() == 0) begin
      fail($sformatf("FENCE_DONE %08x with no fence taken", number));
      return;
    end
    fence = fences.pop_front();
    if (fence.number != number)
      fail($sformatf("FENCE_DONE carries %08x, the fence taken first wrote %08x", number, fence.number));
    foreach (fence.waits[i])
      if (live.exists(fence.waits[i]))
        fail($sformatf("FENCE_DONE %08x while check %0d, accepted before the fence was taken at %0.3f ns, is unanswered",
                       number, fence.waits[i], fence.taken));
    fences_done++;
  endfunction

  function automatic void fence_dropped();
    if (fences.size() > 0)
      void'(fences.pop_front());
  endfunction

  function automatic void fences_lost();
    fences.delete();
  endfunction

  // Known hits are answered in the order in which their port accepted them,
  // and those whose answers are taken at once after exactly 6 cycles.
  localparam int HIT_UNKNOWN = 0;
  localparam int HIT_ORDERED = 1;
  localparam int HIT_PROMPT = 2;
  int hit_order [2][$];
  longint known_hits = 0;

  // checks
  function automatic void check_accepted(int port, bit [7:0] tag, bit [15:0] rid, bit [45:0] address,
                                         bit [12:0] length, bit write, int hit, longint cycle);
    check_t check;
    int key = port * 256 + int'(tag);
    if (outstanding.exists(key))
      fail($sformatf("port %0d accepted tag %02x while it is outstanding", port, tag));
    check.id = next_check_id;
    next_check_id++;
    check.port = port;
    check.tag = tag;
    check.rid = rid;
    check.address = address;
    check.length = length;
    check.write = write;
    check.accept_cycle = cycle;
    check.accept_time = $realtime;
    check.allowed = allowed_now(rid, address, length, write);
    check.hit_phase = hit_phase;
    check.hit = hit;
    if (hit != HIT_UNKNOWN)
      hit_order[port].push_back(check.id);
    outstanding[key] = check;
    live[check.id] = 1'b1;
    accepted[port]++;
    last_accept_time = $realtime;
    if (hit_phase) begin
      if (window_start < 0)
        window_start = cycle;
      if (cycle < window_start + 1000)
        window_accepts++;
    end
    progress();
  endfunction

  function automatic void check_answered(int port, bit [7:0] tag, bit allow, bit [3:0] fault, longint cycle);
    check_t check;
    int key = port * 256 + int'(tag);
    longint latency;
    fault_key_t denial;
    progress();
    if (!outstanding.exists(key)) begin
      fail($sformatf("port %0d answered tag %02x, which no accepted check holds", port, tag));
      return;
    end
    check = outstanding[key];
    outstanding.delete(key);
    live.delete(check.id);
    answered[port]++;
    latency = cycle - check.accept_cycle;
    if (latency < 6)
      fail($sformatf("port %0d tag %02x answered %0d cycles after acceptance", port, tag, latency));
    if (allow != (fault == 4'd0))
      fail($sformatf("port %0d tag %02x has allow %0d with fault %0d", port, tag, allow, fault));
    if (check.hit != HIT_UNKNOWN) begin
      known_hits++;
      if (check.hit == HIT_PROMPT && latency != 6)
        fail($sformatf("port %0d tag %02x rid %04x addr %012x: a hit answered %0d cycles after acceptance",
                       port, tag, check.rid, check.address, latency));
      if (hit_order[port].size() == 0 || hit_order[port][0] != check.id)
        fail($sformatf("port %0d tag %02x rid %04x addr %012x: a hit answered out of acceptance order",
                       port, tag, check.rid, check.address));
      foreach (hit_order[port][i])
        if (hit_order[port][i] == check.id) begin
          hit_order[port].delete(i);
          break;
        end
    end
    if (!check.allowed[fault])
      fail($sformatf("port %0d tag %02x rid %04x addr %012x len %0d %s: answered %s, expected %s",
                     port, tag, check.rid, check.address, check.length, check.write ? "write" : "read",
                     fault_name(fault), mask_names(check.allowed)));
    if ($countones(check.allowed) > 1)
      ambiguous++;
    verdict_count[fault]++;
    if (check.hit_phase) begin
      hit_answers++;
      if (latency > hit_latency_max)
        hit_latency_max = int'(latency);
      if (latency > 6)
        hit_slow++;
    end
    if (fault != 4'd0) begin
      denied[port]++;
      denial.rid = check.rid;
      denial.code = fault;
      denial.write = check.write;
      denial.page = check.address[45:12];
      ledger[port].deny(denial);
    end
  endfunction

  function automatic bit tag_busy(int port, bit [7:0] tag);
    return outstanding.exists(port * 256 + int'(tag));
  endfunction

  function automatic int outstanding_count();
    return outstanding.size();
  endfunction

  // Once the core reset has taken effect, checks in flight are dropped, the
  // registers return to their reset values and the caches will be cleared.
  function automatic void core_reset();
    dac_tables now = tables();
    dropped += outstanding.size();
    outstanding.delete();
    live.delete();
    hit_order[0].delete();
    hit_order[1].delete();
    now.reset_configuration();
    history.delete();
    history_change.delete();
    history.push_back(now);
    history_change.push_back(next_change);
    next_change++;
  endfunction

endpackage
