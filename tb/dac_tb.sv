`timescale 1ns/1ps

module dac_tb;

  // clocks and resets
  real core_period = 1.176;
  real ring_period = 5.0;
  real ring_phase = 1.373;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;
  bit background = 1'b0;
  int fence_sequence = 32'h1000;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period <= 0.0)
      core_period = 1.176;
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at an odd picosecond, so its edges never meet a
  // core edge and the phase between the two sweeps through every value.
  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase = 1.373 + 0.002 * (phase_seed % 400);
    #(ring_phase);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // device under test
  logic check0_req_valid;
  logic check0_req_ready;
  logic [15:0] check0_req_rid;
  logic [45:0] check0_req_addr;
  logic [12:0] check0_req_len;
  logic check0_req_write;
  logic [7:0] check0_req_tag;
  logic check0_rsp_valid;
  logic check0_rsp_ready;
  logic [7:0] check0_rsp_tag;
  logic check0_rsp_allow;
  logic [3:0] check0_rsp_fault;
  logic check1_req_valid;
  logic check1_req_ready;
  logic [15:0] check1_req_rid;
  logic [45:0] check1_req_addr;
  logic [12:0] check1_req_len;
  logic check1_req_write;
  logic [7:0] check1_req_tag;
  logic check1_rsp_valid;
  logic check1_rsp_ready;
  logic [7:0] check1_rsp_tag;
  logic check1_rsp_allow;
  logic [3:0] check1_rsp_fault;
  logic axi_arvalid;
  logic axi_arready;
  logic [45:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [2:0] ring_in_op;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [2:0] ring_out_op;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [3:0] ring_id;
  logic [15:0] scan_out;

  assign ring_id = dac_tb_env::node_id;

  dac dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .check0_req_valid(check0_req_valid),
    .check0_req_ready(check0_req_ready),
    .check0_req_rid(check0_req_rid),
    .check0_req_addr(check0_req_addr),
    .check0_req_len(check0_req_len),
    .check0_req_write(check0_req_write),
    .check0_req_tag(check0_req_tag),
    .check0_rsp_valid(check0_rsp_valid),
    .check0_rsp_ready(check0_rsp_ready),
    .check0_rsp_tag(check0_rsp_tag),
    .check0_rsp_allow(check0_rsp_allow),
    .check0_rsp_fault(check0_rsp_fault),
    .check1_req_valid(check1_req_valid),
    .check1_req_ready(check1_req_ready),
    .check1_req_rid(check1_req_rid),
    .check1_req_addr(check1_req_addr),
    .check1_req_len(check1_req_len),
    .check1_req_write(check1_req_write),
    .check1_req_tag(check1_req_tag),
    .check1_rsp_valid(check1_rsp_valid),
    .check1_rsp_ready(check1_rsp_ready),
    .check1_rsp_tag(check1_rsp_tag),
    .check1_rsp_allow(check1_rsp_allow),
    .check1_rsp_fault(check1_rsp_fault),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_op(ring_in_op),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_op(ring_out_op),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_id(ring_id),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  dac_check_port u_port0 (
    .clk(clk),
    .rst_n(rst_n),
    .port(2'd0),
    .cycle(cycle),
    .req_valid(check0_req_valid),
    .req_ready(check0_req_ready),
    .req_rid(check0_req_rid),
    .req_addr(check0_req_addr),
    .req_len(check0_req_len),
    .req_write(check0_req_write),
    .req_tag(check0_req_tag),
    .rsp_valid(check0_rsp_valid),
    .rsp_ready(check0_rsp_ready),
    .rsp_tag(check0_rsp_tag),
    .rsp_allow(check0_rsp_allow),
    .rsp_fault(check0_rsp_fault)
  );

  dac_check_port u_port1 (
    .clk(clk),
    .rst_n(rst_n),
    .port(2'd1),
    .cycle(cycle),
    .req_valid(check1_req_valid),
    .req_ready(check1_req_ready),
    .req_rid(check1_req_rid),
    .req_addr(check1_req_addr),
    .req_len(check1_req_len),
    .req_write(check1_req_write),
    .req_tag(check1_req_tag),
    .rsp_valid(check1_rsp_valid),
    .rsp_ready(check1_rsp_ready),
    .rsp_tag(check1_rsp_tag),
    .rsp_allow(check1_rsp_allow),
    .rsp_fault(check1_rsp_fault)
  );

  dac_axi_slave u_fabric (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arid(axi_arid),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arcache(axi_arcache),
    .arprot(axi_arprot),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  dac_ring_root u_root (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .ring_id(ring_id),
    .in_valid(ring_in_valid),
    .in_ready(ring_in_ready),
    .in_op(ring_in_op),
    .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_ready(ring_out_ready),
    .out_op(ring_out_op),
    .out_addr(ring_out_addr),
    .out_data(ring_out_data)
  );

  // core reset monitor, from rst_n as sampled at the last three edges. The
  // block is in reset from the second edge after the port is seen low, so a
  // pulse of one cycle counts as well.
  bit [2:0] core_low = 3'b000;
  longint core_resets = 0;
  longint release_cycle = -1;
  longint first_ready_cycle = -1;
  longint port_ready_cycle [2] = '{-1, -1};
  bit port_ready_offered [2] = '{1'b0, 1'b0};
  bit port_ready_enabled = 1'b0;
  bit ready_reported = 1'b0;

  // register shadow
  bit shadow_enable = 1'b0;
  bit [31:0] shadow_dt_low = '0;
  bit [31:0] shadow_dt_high = '0;
  bit [31:0] shadow_l0_index = '0;
  bit [31:0] shadow_l0_low = '0;
  bit [31:0] shadow_l0_high = '0;

  function automatic void shadow_reset();
    shadow_enable = 1'b0;
    shadow_dt_low = '0;
    shadow_dt_high = '0;
    shadow_l0_index = '0;
    shadow_l0_low = '0;
    shadow_l0_high = '0;
  endfunction

  always @(posedge clk) begin
    if (core_low[1]) begin
      if ((check0_req_ready || check1_req_ready || check0_rsp_valid || check1_rsp_valid || axi_arvalid || axi_rready)
          && !ready_reported) begin
        dac_tb_env::fail($sformatf("core in reset but req_ready %b%b rsp_valid %b%b arvalid %b rready %b",
                                   check1_req_ready, check0_req_ready, check1_rsp_valid, check0_rsp_valid,
                                   axi_arvalid, axi_rready));
        ready_reported = 1'b1;
      end
      if (!core_low[2]) begin
        core_resets++;
        dac_tb_env::core_reset();
        dac_tb_env::ledgers_lossy();
        shadow_reset();
        first_ready_cycle = -1;
        port_ready_cycle = '{-1, -1};
      end
    end else begin
      ready_reported = 1'b0;
      if (release_cycle >= 0 && first_ready_cycle < 0 && (check0_req_ready || check1_req_ready)) begin
        first_ready_cycle = cycle;
        port_ready_enabled = !dac_tb_env::edits_open() && dac_tb_env::tables().enable;
      end
      if (release_cycle >= 0 && port_ready_cycle[0] < 0 && check0_req_ready) begin
        port_ready_cycle[0] = cycle;
        port_ready_offered[0] = check0_req_valid;
      end
      if (release_cycle >= 0 && port_ready_cycle[1] < 0 && check1_req_ready) begin
        port_ready_cycle[1] = cycle;
        port_ready_offered[1] = check1_req_valid;
      end
    end
    if (rst_n && core_low[0])
      release_cycle = cycle;
    core_low = {core_low[1:0], !rst_n};
  end

  // Where the first read of one address falls within a time in which both
  // ports refuse checks (cycles since they both fell, and until one rises).
  bit [45:0] watch_address = '1;
  bit watch_seen = 1'b0;
  bit watch_open = 1'b0;
  longint both_low_cycles = 0;
  longint watch_low_before = 0;
  longint watch_low_after = 0;

  // the longest time in which both ports refuse checks, and the accepts
  // after which req_ready of their port falls
  longint both_low_longest = 0;
  longint closing_accepts [2] = '{0, 0};
  bit accepted_last [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    if (accepted_last[0] && !check0_req_ready)
      closing_accepts[0]++;
    if (accepted_last[1] && !check1_req_ready)
      closing_accepts[1]++;
    accepted_last = '{check0_req_valid && check0_req_ready, check1_req_valid && check1_req_ready};
  end

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready && axi_araddr == watch_address && !watch_seen) begin
      watch_seen = 1'b1;
      watch_open = both_low_cycles > 0;
      watch_low_before = both_low_cycles;
      watch_low_after = 0;
    end else if (watch_open) begin
      if (check0_req_ready || check1_req_ready)
        watch_open = 1'b0;
      else
        watch_low_after++;
    end
    both_low_cycles = (check0_req_ready || check1_req_ready) ? 0 : both_low_cycles + 1;
    if (both_low_cycles > both_low_longest)
      both_low_longest = both_low_cycles;
  end

  // progress watchdog
  always @(posedge clk) begin
    if ((dac_tb_env::outstanding_count() > 0 || dac_tb_env::ring_outstanding > 0 || dac_tb_env::ring_sending
         || dac_tb_env::ring_queue.size() > 0 || dac_tb_env::queued_requests(0) > 0
         || dac_tb_env::queued_requests(1) > 0)
        && $realtime - dac_tb_env::last_progress > 40000.0) begin
      dac_tb_env::fail($sformatf("nothing moved for 40 us: %0d checks outstanding, %0d and %0d queued, %0d ring requests",
                                 dac_tb_env::outstanding_count(), dac_tb_env::queued_requests(0),
                                 dac_tb_env::queued_requests(1), dac_tb_env::ring_outstanding));
      finish_bench();
    end
  end

  initial begin
    #(1500000.0);
    dac_tb_env::fail("watchdog: the run did not end within 1.5 ms");
    finish_bench();
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ring access
  function automatic bit [15:0] node_address(bit [11:0] offset);
    return {dac_tb_env::node_id, offset};
  endfunction

  task automatic ring_wait(int id);
    longint start = cycle;
    while (dac_tb_env::ring_state[id] == dac_tb_env::RING_PENDING && cycle - start < 50000)
      @(posedge clk);
    if (dac_tb_env::ring_state[id] == dac_tb_env::RING_PENDING)
      dac_tb_env::fail($sformatf("ring request %0d not answered in 50000 cycles", id));
  endtask

  function automatic bit ring_good(int id);
    return dac_tb_env::ring_state[id] == dac_tb_env::RING_ANSWERED
           && !(dac_tb_env::ring_answer_op[id] == 3'd4 && dac_tb_env::ring_answer_data[id] == 32'd1);
  endfunction

  // A write that is repeated while it is refused for a core reset or lost
  // to a ring reset.
  task automatic ring_write(bit [11:0] offset, bit [31:0] data, int commit = 0);
    int id;
    for (int attempt = 0; attempt < 40; attempt++) begin
      id = dac_tb_env::ring_post(3'd0, node_address(offset), data, commit);
      ring_wait(id);
      if (ring_good(id) || dac_tb_env::ring_state[id] == dac_tb_env::RING_PENDING)
        return;
      wait_ring_cycles(4);
    end
    dac_tb_env::fail($sformatf("ring write %03x refused 40 times", offset));
  endtask

  task automatic ring_read(bit [11:0] offset, output bit [31:0] data);
    int id;
    data = '0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      id = dac_tb_env::ring_post(3'd1, node_address(offset), 32'($urandom), 0);
      ring_wait(id);
      if (ring_good(id) || dac_tb_env::ring_state[id] == dac_tb_env::RING_PENDING) begin
        data = dac_tb_env::ring_answer_data[id];
        return;
      end
      wait_ring_cycles(4);
    end
    dac_tb_env::fail($sformatf("ring read %03x refused 40 times", offset));
  endtask

  function automatic void register_expect(bit [11:0] offset, output bit [31:0] value, output bit [31:0] mask);
    mask = 32'hFFFF_FFFF;
    value = 32'h0;
    case (offset)
      12'h000: value = 32'h0DAC_0001;
      12'h004: begin value = {31'h0, shadow_enable}; mask = 32'h1; end
      12'h008: begin value = 32'h1; mask = 32'h1; end
      12'h010: value = {shadow_dt_low[31:12], 12'h000};
      12'h014: begin value = shadow_dt_high; mask = 32'h3FFF; end
      12'h020: begin value = shadow_l0_index; mask = 32'h1F; end
      12'h024: value = shadow_l0_low;
      12'h028: begin value = shadow_l0_high; mask = 32'h3FFF; end
      default: value = 32'h0;
    endcase
  endfunction

  task automatic read_expect(bit [11:0] offset);
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] mask;
    ring_read(offset, data);
    register_expect(offset, value, mask);
    if ((data & mask) != (value & mask))
      dac_tb_env::fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", offset, data, value, mask));
  endtask

  // configuration
  task automatic set_enable(bit enable);
    dac_ref_model::dac_tables now;
    int change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.enable = enable;
    dac_tb_env::edit_end();
    shadow_enable = enable;
    ring_write(12'h004, {31'($urandom) << 1, enable}, change);
  endtask

  // Without invalidate the change is committed by its own acknowledge, which
  // is right only while the caches hold nothing that it touches.
  task automatic set_dt_base(bit [45:0] base, bit invalidate);
    dac_ref_model::dac_tables now;
    int change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.dt_base[31:12] = base[31:12];
    dac_tb_env::edit_end();
    shadow_dt_low = {base[31:12], 12'($urandom)};
    ring_write(12'h010, shadow_dt_low, invalidate ? 0 : change);
    change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.dt_base = {base[45:12], 12'h000};
    dac_tb_env::edit_end();
    shadow_dt_high = {18'h0, base[45:32]};
    ring_write(12'h014, {18'($urandom), base[45:32]}, invalidate ? 0 : change);
    if (invalidate)
      ring_write(12'h038, 32'($urandom), change);
  endtask

  task automatic set_level0(int index, bit [45:0] entry, bit invalidate);
    dac_ref_model::dac_tables now;
    int change;
    shadow_l0_index = {27'h0, 5'(index)};
    ring_write(12'h020, {27'($urandom), 5'(index)});
    shadow_l0_low = entry[31:0];
    ring_write(12'h024, entry[31:0]);
    change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.level0[index] = entry;
    dac_tb_env::edit_end();
    shadow_l0_high = {18'h0, entry[45:32]};
    ring_write(12'h028, {18'($urandom), entry[45:32]}, invalidate ? 0 : change);
    if (invalidate)
      ring_write(12'h038, 32'($urandom), change);
  endtask

  // table edits, each posted with its invalidate
  localparam int INVALIDATE_DEVICE = 0;
  localparam int INVALIDATE_GRANULE = 1;
  localparam int INVALIDATE_ALL = 2;

  function automatic int post_invalidate(int kind, bit [31:0] data, int commit);
    case (kind)
      INVALIDATE_DEVICE: return dac_tb_env::ring_post(3'd0, node_address(12'h030), data, commit);
      INVALIDATE_GRANULE: return dac_tb_env::ring_post(3'd0, node_address(12'h034), data, commit);
      default: return dac_tb_env::ring_post(3'd0, node_address(12'h038), data, commit);
    endcase
  endfunction

  function automatic int post_fence();
    fence_sequence++;
    return dac_tb_env::ring_post(3'd0, node_address(12'h040), 32'(fence_sequence), 0);
  endfunction

  function automatic int edit_word(bit [45:0] address, bit [63:0] value, int kind, bit [31:0] data);
    dac_ref_model::dac_tables now;
    int change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.poke(address, value);
    dac_tb_env::edit_end();
    return post_invalidate(kind, data, change);
  endfunction

  function automatic int edit_failing(bit [45:0] address, bit failing, int kind, bit [31:0] data);
    dac_ref_model::dac_tables now;
    int change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.set_failing(address, failing);
    dac_tb_env::edit_end();
    return post_invalidate(kind, data, change);
  endfunction

  // the tables
  localparam bit [45:0] DT_BASE_STANDARD = 46'h0123_4560_0000;
  localparam bit [45:0] RANGE_AREA = 46'h00A0_0000_0000;
  localparam bit [45:0] LEVEL1_LOW = 46'h0050_0000_0000;
  localparam bit [45:0] LEVEL1_HIGH = 46'h0060_0000_0000;
  localparam int DEVICES = 10;

  typedef struct {
    bit [15:0] rid;
    bit [29:0] region;
  } target_t;

  bit [45:0] world_dt_base = DT_BASE_STANDARD;
  bit [15:0] device_rid [DEVICES] = '{16'h0100, 16'h0208, 16'h0310, 16'h0418, 16'h0A00,
                                      16'hFFFF, 16'h1101, 16'h2222, 16'h3333, 16'h4444};
  bit [3:0] device_world [DEVICES] = '{4'd5, 4'd6, 4'd5, 4'd5, 4'd7, 4'd9, 4'd5, 4'd6, 4'd5, 4'd6};
  int device_lines [DEVICES] = '{3, 1, 0, 2, 6, 2, 1, 1, 2, 7};
  bit [45:0] level0_standard [32];
  target_t targets [$];
  bit [15:0] unknown_rid = 16'h7777;

  // a device whose one range covers every region, for granule tests
  localparam bit [15:0] WIDE_RID = 16'h0600;
  localparam bit [3:0] WIDE_WORLD = 4'd5;
  localparam bit [45:0] WIDE_TABLE = RANGE_AREA + 46'h3000;

  function automatic bit [45:0] table_address(int device);
    return RANGE_AREA + 46'(device) * 46'h400;
  endfunction

  function automatic bit [45:0] entry_address(bit [15:0] rid);
    return world_dt_base + {27'h0, rid, 3'b000};
  endfunction

  function automatic bit [45:0] line_address(int device, int line);
    return table_address(device) + 46'(32 * line);
  endfunction

  function automatic bit [63:0] device_word(int device);
    return dac_ref_model::device_entry(device != 3, table_address(device), device_world[device], 8'(device_lines[device]));
  endfunction

  function automatic void put_line(int device, int line, bit [63:0] d0, bit [63:0] d1, bit [63:0] d2,
                                   bit [63:0] d3);
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [45:0] address = line_address(device, line);
    now.poke(address, d0);
    now.poke(address + 46'd8, d1);
    now.poke(address + 46'd16, d2);
    now.poke(address + 46'd24, d3);
  endfunction

  function automatic bit [63:0] rw(bit [29:0] first_region, bit [29:0] last_region);
    return dac_ref_model::descriptor(1'b1, 1'b1, 1'b1, first_region, last_region);
  endfunction

  function automatic bit [63:0] ro(bit [29:0] first_region, bit [29:0] last_region);
    return dac_ref_model::descriptor(1'b1, 1'b1, 1'b0, first_region, last_region);
  endfunction

  function automatic bit [63:0] wo(bit [29:0] first_region, bit [29:0] last_region);
    return dac_ref_model::descriptor(1'b1, 1'b0, 1'b1, first_region, last_region);
  endfunction

  function automatic bit [63:0] unused(bit [29:0] first_region);
    return dac_ref_model::descriptor(1'b0, 1'($urandom), 1'($urandom), first_region, 30'($urandom));
  endfunction

  function automatic bit [45:0] granule_address(bit [29:0] region);
    return dac_ref_model::level1_address(level0_standard[region[29:25]], {region, 16'h0000});
  endfunction

  function automatic bit [63:0] granule_word(bit [3:0] world);
    bit [63:0] word;
    int pick;
    for (int g = 0; g < 16; g++) begin
      pick = $urandom_range(99, 0);
      if (pick < 50)
        word[4 * g +: 4] = world;
      else if (pick < 70)
        word[4 * g +: 4] = 4'hF;
      else if (pick < 85)
        word[4 * g +: 4] = 4'h0;
      else
        word[4 * g +: 4] = 4'($urandom);
    end
    return word;
  endfunction

  function automatic void add_target(bit [15:0] rid, bit [29:0] region, bit [3:0] world);
    target_t target;
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [45:0] word_address;
    target.rid = rid;
    target.region = region;
    targets.push_back(target);
    if (level0_standard[region[29:25]][1:0] == 2'd2) begin
      word_address = granule_address(region);
      if (!now.memory.exists(word_address[45:3]))
        now.poke(word_address, granule_word(world));
    end
  endfunction

  // the range tables of every device
  function automatic void lay_out_ranges();
    put_line(0, 0, rw(30'h0000, 30'h000F), ro(30'h0010, 30'h0010), wo(30'h0020, 30'h002F), unused(30'h0));
    put_line(0, 1, rw(30'h0100, 30'h01FF), rw(30'h0300, 30'h0300), unused(30'h0), unused(30'h0));
    put_line(0, 2, ro(30'h1000, 30'h1003), rw(30'h2000, 30'h2000), rw(30'h3000, 30'h3FFF), unused(30'h0));
    put_line(1, 0, rw(30'h0040, 30'h0047), ro(30'h0050, 30'h0050), unused(30'h0), unused(30'h0));
    put_line(3, 0, rw(30'h0000, 30'h3FFF_FFFF), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(4, 0, rw(30'h0010, 30'h0017), ro(30'h0020, 30'h0020), wo(30'h0030, 30'h0031), rw(30'h0040, 30'h0040));
    put_line(4, 1, rw(30'h0410, 30'h0417), ro(30'h0420, 30'h0420), unused(30'h0), unused(30'h0));
    put_line(4, 2, rw(30'h0810, 30'h0817), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(4, 3, rw(30'h0C10, 30'h0C17), rw(30'h0C20, 30'h0C2F), ro(30'h0C40, 30'h0C40), unused(30'h0));
    put_line(4, 4, rw(30'h1010, 30'h1017), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(4, 5, rw(30'h1FF_FFF0, 30'h1FF_FFFF), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(5, 0, ro(30'h0000, 30'h0000), rw(30'h0001, 30'h000F), unused(30'h0), unused(30'h0));
    put_line(5, 1, rw(30'h3FFF_FFF0, 30'h3FFF_FFFF), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(6, 0, rw(30'h200_0000, 30'h200_0FFF), rw(30'h400_0000, 30'h400_0010), rw(30'h600_0000, 30'h600_0000),
             rw(30'h800_0000, 30'h800_0000));
    put_line(7, 0, rw(30'h200_0000, 30'h200_0FFF), ro(30'h400_0000, 30'h400_0010), unused(30'h0), unused(30'h0));
    put_line(8, 0, rw(30'h0100, 30'h0101), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(8, 1, rw(30'h0200, 30'h0201), unused(30'h0), unused(30'h0), unused(30'h0));

    // each line of this device breaks one rule, except lines 5 and 6
    put_line(9, 0, dac_ref_model::descriptor(1'b0, 1'b1, 1'b1, 30'h0010, 30'h001F), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(9, 1, rw(30'h0100, 30'h010F), unused(30'h0), rw(30'h0120, 30'h0120), unused(30'h0));
    put_line(9, 2, rw(30'h0200, 30'h01F0), unused(30'h0), unused(30'h0), unused(30'h0));
    put_line(9, 3, rw(30'h0300, 30'h030F), rw(30'h030F, 30'h0310), unused(30'h0), unused(30'h0));
    put_line(9, 4, rw(30'h0400, 30'h040F), rw(30'h0410, 30'h0500), unused(30'h0), unused(30'h0));
    put_line(9, 5, rw(30'h0500, 30'h050F), ro(30'h0520, 30'h052F), unused(30'h0), unused(30'h0));
    put_line(9, 6, rw(30'h0600, 30'h06FF), unused(30'h0), unused(30'h0), unused(30'h0));
  endfunction

  // Lays out every table in memory before the block can read any of it.
  function automatic void build_world(bit [45:0] base);
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [63:0] word;
    world_dt_base = base;
    foreach (level0_standard[i])
      level0_standard[i] = '0;
    level0_standard[0] = dac_ref_model::level0_table(LEVEL1_LOW);
    level0_standard[1] = dac_ref_model::level0_block(4'd5);
    level0_standard[2] = dac_ref_model::level0_block(4'hF);
    level0_standard[3] = {40'($urandom), 4'($urandom), 2'b11};
    level0_standard[4] = {40'($urandom), 4'($urandom), 2'b00};
    level0_standard[31] = {18'h0, 28'($urandom)} | dac_ref_model::level0_table(LEVEL1_HIGH);
    level0_standard[31][1:0] = 2'd2;

    for (int k = 0; k < DEVICES; k++) begin
      word = device_word(k);
      if (k == 3)
        word[63:56] = 8'd3;
      word[4:1] = 4'($urandom);
      word[51:46] = 6'($urandom);
      now.poke(entry_address(device_rid[k]), word);
    end

    lay_out_ranges();
    now.poke(entry_address(WIDE_RID), dac_ref_model::device_entry(1'b1, WIDE_TABLE, WIDE_WORLD, 8'd1));
    now.poke(WIDE_TABLE, rw(30'h0, 30'h3FFF_FFFF));
    for (int i = 1; i < 4; i++)
      now.poke(WIDE_TABLE + 46'(8 * i), 64'h0);

    // regions that the checks use
    targets.delete();
    for (int k = 0; k < DEVICES; k++) begin
      for (int line = 0; line < device_lines[k]; line++) begin
        for (int i = 0; i < 4; i++) begin
          word = now.peek(line_address(k, line) + 46'(8 * i));
          if (i > 0 && !word[0])
            continue;
          add_target(device_rid[k], word[32:3], device_world[k]);
          if (word[62:33] > word[32:3] && word[62:33] - word[32:3] < 30'h1000) begin
            add_target(device_rid[k], word[62:33], device_world[k]);
            add_target(device_rid[k], word[32:3] + 30'd1, device_world[k]);
          end else if (word[62:33] > word[32:3]) begin
            add_target(device_rid[k], word[32:3] + 30'h123, device_world[k]);
          end
          if (word[62:33] < 30'h3FFF_FFFF)
            add_target(device_rid[k], word[62:33] + 30'd1, device_world[k]);
          if (word[32:3] > 0)
            add_target(device_rid[k], word[32:3] - 30'd1, device_world[k]);
        end
      end
    end
    add_target(device_rid[2], 30'h0100, device_world[2]);
    add_target(device_rid[3], 30'h0100, device_world[3]);
    add_target(unknown_rid, 30'h0100, 4'd5);
    add_target(device_rid[0], 30'h0005, device_world[0]);
    add_target(device_rid[0], 30'h0180, device_world[0]);
    add_target(device_rid[0], 30'h3800, device_world[0]);
    add_target(device_rid[4], 30'h0C25, device_world[4]);
    add_target(device_rid[5], 30'h3FFF_FFF8, device_world[5]);
    add_target(device_rid[5], 30'h3FFF_0000, device_world[5]);
  endfunction

  task automatic configure(bit [45:0] base);
    set_dt_base(base, 1'b0);
    for (int i = 0; i < 32; i++)
      if (level0_standard[i] != 46'h0 || i < 5)
        set_level0(i, level0_standard[i], 1'b0);
    set_enable(1'b1);
  endtask

  // check requests
  function automatic dac_tb_env::check_request_t request_at(bit [15:0] rid, bit [45:0] address, bit [12:0] length, bit write,
                                                int gap = 0);
    dac_tb_env::check_request_t request;
    request.rid = rid;
    request.address = address;
    request.length = length;
    request.write = write;
    request.gap = gap;
    request.hit = dac_tb_env::HIT_UNKNOWN;
    return request;
  endfunction

  function automatic bit [12:0] random_length(bit [11:0] offset, int malformed_percent);
    int room = 4096 - int'(offset);
    int pick = $urandom_range(99, 0);
    if (pick < malformed_percent) begin
      case ($urandom_range(3, 0))
        0: return 13'd0;
        1: return 13'(room + 1 + $urandom_range(15, 0));
        2: return 13'h1FFF;
        default: return 13'(room + $urandom_range(4095, 1));
      endcase
    end
    if (pick < 50)
      return 13'($urandom_range(room < 64 ? room : 64, 1));
    if (pick < 80)
      return 13'($urandom_range(room, 1));
    return 13'(room);
  endfunction

  function automatic dac_tb_env::check_request_t request_for(target_t target, int malformed_percent, int gap = 0);
    bit [11:0] offset = 12'($urandom);
    if ($urandom_range(9, 0) == 0)
      offset = $urandom_range(1, 0) ? 12'h000 : 12'hFFF;
    return request_at(target.rid, {target.region, 4'($urandom), offset}, random_length(offset, malformed_percent),
                      1'($urandom), gap);
  endfunction

  function automatic dac_tb_env::check_request_t random_request(int malformed_percent, int gap = 0);
    return request_for(targets[$urandom_range(targets.size() - 1, 0)], malformed_percent, gap);
  endfunction

  function automatic void push_random(int port, int count, int malformed_percent, int gap_max = 0);
    for (int i = 0; i < count; i++)
      dac_tb_env::push_request(port, random_request(malformed_percent, gap_max > 0 ? $urandom_range(gap_max, 0) : 0));
  endfunction

  function automatic void clear_requests();
    dac_tb_env::requests0.delete();
    dac_tb_env::requests1.delete();
  endfunction

  task automatic wait_requests_sent(int limit = 400000);
    longint start = cycle;
    while ((dac_tb_env::queued_requests(0) > 0 || dac_tb_env::queued_requests(1) > 0 || dac_tb_env::port_busy[0]
            || dac_tb_env::port_busy[1]) && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic wait_answers(int limit = 400000);
    longint start = cycle;
    wait_requests_sent(limit);
    while (dac_tb_env::outstanding_count() > 0 && cycle - start < limit)
      @(posedge clk);
    if (dac_tb_env::outstanding_count() > 0 || dac_tb_env::queued_requests(0) > 0
        || dac_tb_env::queued_requests(1) > 0)
      dac_tb_env::fail($sformatf("%0d checks still unanswered and %0d queued after %0d cycles",
                                 dac_tb_env::outstanding_count(),
                                 dac_tb_env::queued_requests(0) + dac_tb_env::queued_requests(1), limit));
  endtask

  task automatic wait_ring_idle(int limit = 400000);
    longint start = cycle;
    while ((dac_tb_env::ring_queue.size() > 0 || dac_tb_env::ring_outstanding > 0 || dac_tb_env::ring_sending
            || dac_tb_env::ring_forwarding > 0) && cycle - start < limit)
      @(posedge clk);
    if (dac_tb_env::ring_queue.size() > 0 || dac_tb_env::ring_outstanding > 0 || dac_tb_env::ring_forwarding > 0)
      dac_tb_env::fail($sformatf("ring not idle after %0d cycles: %0d queued, %0d unanswered, %0d forwarded packets missing",
                                 limit, dac_tb_env::ring_queue.size(), dac_tb_env::ring_outstanding,
                                 dac_tb_env::ring_forwarding));
  endtask

  // Waits until every denial is in a record. After a reset, records may have
  // been lost, so the ledgers start again once the ring has gone quiet.
  task automatic settle_faults();
    longint start = cycle;
    longint packets = dac_tb_env::fault_packets;
    longint quiet_since = cycle;
    if (dac_tb_env::ledgers_strict()) begin
      while (dac_tb_env::ledgers_unrecorded() > 0 && cycle - start < 200000)
        @(posedge clk);
      if (dac_tb_env::ledger[0].unrecorded() + dac_tb_env::ledger[1].unrecorded() > 0)
        dac_tb_env::fail($sformatf("%0d denials of port 0 and %0d of port 1 never reached a fault record",
                                   dac_tb_env::ledger[0].unrecorded(), dac_tb_env::ledger[1].unrecorded()));
      dac_tb_env::ledger[0].report_unmatched();
      dac_tb_env::ledger[1].report_unmatched();
      return;
    end
    while (cycle - quiet_since < 4000 && cycle - start < 200000) begin
      @(posedge clk);
      if (dac_tb_env::fault_packets != packets) begin
        packets = dac_tb_env::fault_packets;
        quiet_since = cycle;
      end
    end
    dac_tb_env::ledgers_restart();
  endtask

  task automatic drain();
    wait_answers();
    wait_ring_idle();
    settle_faults();
    wait_cycles(200);
  endtask

  // background ring traffic
  task automatic fence_loop(int gap_min, int gap_max);
    int id;
    while (background) begin
      wait_cycles($urandom_range(gap_max, gap_min));
      if (!background)
        break;
      id = post_fence();
      if ($urandom_range(3, 0) == 0)
        id = post_fence();
    end
  endtask

  task automatic register_loop(int gap_min, int gap_max);
    bit [11:0] offsets [6] = '{12'h000, 12'h004, 12'h008, 12'h030, 12'h044, 12'h010};
    int id;
    bit [15:0] other;
    while (background) begin
      wait_cycles($urandom_range(gap_max, gap_min));
      if (!background)
        break;
      if (dac_tb_env::ring_queue.size() < 6) begin
        id = dac_tb_env::ring_post(3'd1, node_address(offsets[$urandom_range(5, 0)]), 32'($urandom), 0);
        other = 16'($urandom);
        if (other[15:12] == dac_tb_env::node_id)
          other[15:12] = other[15:12] + 4'd1;
        id = dac_tb_env::ring_post(3'($urandom), other, 32'($urandom), 0);
      end
    end
  endtask

  // one random edit of the tables, with its invalidate
  function automatic int random_edit();
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    int device = $urandom_range(DEVICES - 1, 0);
    int kind = $urandom_range(9, 0);
    bit [45:0] address;
    bit [63:0] word;
    bit [42:0] word_index;
    target_t target;
    if (kind < 3 && device_lines[device] > 0) begin
      // permissions and the valid bits of later descriptors
      address = line_address(device, $urandom_range(device_lines[device] - 1, 0)) + 46'(8 * $urandom_range(3, 0));
      word = now.peek(address);
      word[1] = 1'($urandom);
      word[2] = 1'($urandom);
      if (address[4:3] != 2'b00 && $urandom_range(3, 0) == 0)
        word[0] = ~word[0];
      return edit_word(address, word, $urandom_range(4, 0) == 0 ? INVALIDATE_ALL : INVALIDATE_DEVICE,
                       {16'($urandom), device_rid[device]});
    end
    if (kind < 5) begin
      address = entry_address(device_rid[device]);
      word = now.peek(address);
      case ($urandom_range(3, 0))
        0: word[55:52] = device_world[$urandom_range(DEVICES - 1, 0)];
        1: word[0] = ~word[0];
        2: word[63:56] = 8'($urandom_range(device_lines[device], 0));
        default: word = device_word(device);
      endcase
      return edit_word(address, word, INVALIDATE_DEVICE, {16'($urandom), device_rid[device]});
    end
    if (kind < 8) begin
      target = targets[$urandom_range(targets.size() - 1, 0)];
      if (level0_standard[target.region[29:25]][1:0] != 2'd2)
        return -1;
      address = granule_address(target.region);
      return edit_word(address, granule_word(device_world[$urandom_range(DEVICES - 1, 0)]), INVALIDATE_GRANULE,
                       {2'($urandom), target.region});
    end
    if (kind >= 8 && now.broken.size() >= 3 && now.broken.first(word_index))
      return edit_failing({word_index, 3'b000}, 1'b0, INVALIDATE_ALL, 32'h0);
    if (kind == 8) begin
      target = targets[$urandom_range(targets.size() - 1, 0)];
      if (level0_standard[target.region[29:25]][1:0] != 2'd2)
        return -1;
      address = granule_address(target.region);
      return edit_failing(address, !now.failing(address), INVALIDATE_GRANULE, {2'($urandom), target.region});
    end
    if (device_lines[device] == 0)
      return -1;
    address = $urandom_range(1, 0) ? entry_address(device_rid[device])
                                   : line_address(device, $urandom_range(device_lines[device] - 1, 0))
                                     + 46'(8 * $urandom_range(3, 0));
    return edit_failing(address, !now.failing(address), INVALIDATE_DEVICE, {16'($urandom), device_rid[device]});
  endfunction

  task automatic edit_loop(int gap_min, int gap_max);
    int id;
    while (background) begin
      wait_cycles($urandom_range(gap_max, gap_min));
      if (!background)
        break;
      if (dac_tb_env::ring_queue.size() < 6)
        id = random_edit();
    end
  endtask

  // start-up with both resets released at uneven times
  task automatic start_up(bit [45:0] base);
    dac_tb_env::initialize();
    dac_tb_env::ledgers_create();
    build_world(base);
    #(31.417);
    ring_rst_n = 1'b1;
    #(13.093);
    rst_n = 1'b1;
    configure(base);
    wait_cycles(20);
  endtask

  // Entries that stay cached together: distinct context indices, one range
  // line per device and at most two regions in a granule set.
  dac_tb_env::check_request_t hit_set [$];

  task automatic prepare_hits();
    target_t warm [$];
    target_t target;
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [29:0] first [4] = '{30'h0100, 30'h0C10, 30'h3FFF_FFF0, 30'h200_0000};
    bit [15:0] rids [4] = '{16'h0100, 16'h0A00, 16'hFFFF, 16'h1101};
    int count [4] = '{8, 4, 4, 4};
    hit_set.delete();
    for (int d = 0; d < 4; d++)
      for (int r = 0; r < count[d]; r++) begin
        target.rid = rids[d];
        target.region = first[d] + 30'(r);
        add_target(target.rid, target.region, now.peek(entry_address(target.rid))[55:52]);
        warm.push_back(target);
        for (int g = 0; g < 16; g++)
          for (int w = 0; w < 2; w++)
            if (now.verdict(target.rid, {target.region, 4'(g), 12'h000}, 13'd64, 1'(w))
                == dac_ref_model::FAULT_NONE)
              hit_set.push_back(request_at(target.rid, {target.region, 4'(g), 12'h000}, 13'd64, 1'(w)));
      end
    if (hit_set.size() == 0)
      dac_tb_env::fail("the hit set is empty");

    // walk every entry of the set once
    foreach (warm[i])
      dac_tb_env::push_request(i % 2, request_for(warm[i], 0));
    wait_answers();
  endtask

  function automatic dac_tb_env::check_request_t hit_request();
    dac_tb_env::check_request_t request = hit_set[$urandom_range(hit_set.size() - 1, 0)];
    request.address[11:0] = 12'($urandom);
    request.length = random_length(request.address[11:0], 0);
    return request;
  endfunction

  // a miss that keeps walking, because its entries evict each other
  function automatic dac_tb_env::check_request_t thrash_request();
    dac_tb_env::check_request_t request = random_request(0);
    if ($urandom_range(1, 0) == 0) begin
      request.rid = $urandom_range(1, 0) ? device_rid[1] : device_rid[4];
      request.address[45:16] = request.rid == device_rid[1] ? 30'h0040 : 30'h0810;
    end else begin
      request.rid = device_rid[4];
      request.address[45:16] = 30'(($urandom_range(4, 0) << 10) + 16);
    end
    return request;
  endfunction

  // the sustained run
  task automatic test_workload();
    dac_tb_env::check_request_t request;
    longint start;
    longint reads;
    int id;

    prepare_hits();
    if (hit_set.size() == 0)
      return;

    // all hits, answers never held back
    dac_tb_env::rsp_ready_percent = '{100, 100};
    dac_tb_env::hit_phase = 1'b1;
    for (int i = 0; i < 1150; i++)
      for (int port = 0; port < 2; port++) begin
        request = hit_request();
        request.hit = dac_tb_env::HIT_PROMPT;
        dac_tb_env::push_request(port, request);
      end
    start = cycle;
    reads = dac_tb_env::axi_reads;
    wait_requests_sent();
    if (cycle - start < 1000)
      dac_tb_env::fail($sformatf("the all-hit phase lasted only %0d cycles", cycle - start));
    dac_tb_env::hit_phase = 1'b0;
    wait_answers();
    if (dac_tb_env::axi_reads != reads)
      dac_tb_env::fail($sformatf("the all-hit phase made %0d AXI reads", dac_tb_env::axi_reads - reads));
    $display("all-hit phase: %0d cycles, %0d checks, %0d answered later than 6 cycles", cycle - start,
             dac_tb_env::hit_answers, dac_tb_env::hit_slow);

    // misses, walks and fences
    dac_tb_env::rsp_ready_percent = '{90, 90};
    dac_tb_env::axi_latency_min = 2;
    dac_tb_env::axi_latency_max = 12;
    push_random(0, 1500, 2);
    push_random(1, 1500, 2);
    background = 1'b1;
    fork
      fence_loop(200, 600);
      edit_loop(400, 1200);
    join_none
    wait_requests_sent();
    background = 1'b0;
    id = post_fence();
    drain();
  endtask

  // random answer back-pressure at the full offered rate
  task automatic test_backpressure();
    dac_tb_env::check_request_t request;
    prepare_hits();

    // hits alone, answered in their order of acceptance under back-pressure
    dac_tb_env::rsp_ready_percent = '{60, 35};
    dac_tb_env::rsp_ready_burst = '{12, 40};
    for (int i = 0; i < 500; i++)
      for (int port = 0; port < 2; port++) begin
        request = hit_request();
        request.hit = dac_tb_env::HIT_ORDERED;
        dac_tb_env::push_request(port, request);
      end
    wait_answers();

    dac_tb_env::rsp_ready_percent = '{50, 70};
    dac_tb_env::rsp_ready_burst = '{0, 0};
    for (int i = 0; i < 900; i++)
      for (int port = 0; port < 2; port++)
        dac_tb_env::push_request(port, $urandom_range(4, 0) == 0 ? random_request(2) : hit_request());
    wait_answers();
    dac_tb_env::rsp_ready_percent = '{85, 40};
    dac_tb_env::rsp_ready_burst = '{60, 25};
    for (int i = 0; i < 900; i++)
      for (int port = 0; port < 2; port++)
        dac_tb_env::push_request(port, $urandom_range(4, 0) == 0 ? random_request(2) : hit_request());
    wait_answers();
    dac_tb_env::rsp_ready_percent = '{100, 100};
    dac_tb_env::rsp_ready_burst = '{0, 0};
    drain();
    $display("back-pressure: %0d and %0d answers taken, %0d known hits", dac_tb_env::answered[0], dac_tb_env::answered[1],
             dac_tb_env::known_hits);
  endtask

  // The reads of one walk: the device entry once, the lines of the search,
  // and the level-1 word when the range allows and level 0 holds a table. A
  // malformed check is never walked.
  function automatic void expected_reads(bit [15:0] rid, bit [45:0] address, bit write, output int device_reads,
                                         output int lines [$], output int granule_reads);
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [3:0] verdict = now.verdict(rid, address, 13'd8, write);
    device_reads = verdict != dac_ref_model::FAULT_MALFORMED && verdict != dac_ref_model::FAULT_DISABLED;
    lines = now.lines_read;
    granule_reads = (verdict == dac_ref_model::FAULT_NONE || verdict == dac_ref_model::FAULT_WORLD)
                    && now.level0[address[45:41]][1:0] == 2'd2;
  endfunction

  function automatic string list_text(int values [$]);
    string text = "";
    foreach (values[i])
      text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  // compares the logged reads with those of exactly one walk of the check
  function automatic void walk_reads(string name, bit [15:0] rid, bit [45:0] address, bit write, int first,
                                     int last);
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    int device_expected;
    int lines_expected [$];
    int granule_expected;
    int device_seen = 0;
    int lines_seen [$];
    int granule_seen = 0;
    int other_seen = 0;
    bit [45:0] base = {now.peek(entry_address(rid))[45:5], 5'b00000};
    bit [45:0] word = dac_ref_model::level1_address(now.level0[address[45:41]], address);
    expected_reads(rid, address, write, device_expected, lines_expected, granule_expected);
    for (int i = first; i < last; i++)
      if (dac_tb_env::axi_log_length[i] == 8'd1)
        lines_seen.push_back(int'((dac_tb_env::axi_log_address[i] - base) >> 5));
      else if (dac_tb_env::axi_log_address[i] == entry_address(rid))
        device_seen++;
      else if (dac_tb_env::axi_log_address[i] == word)
        granule_seen++;
      else
        other_seen++;
    if (lines_seen != lines_expected || device_seen != device_expected || granule_seen != granule_expected
        || other_seen != 0)
      dac_tb_env::fail($sformatf("%s: walk of rid %04x addr %012x read the entry %0d times, lines%s, the level-1 word %0d times and %0d other words, expected %0d, lines%s and %0d",
                                 name, rid, address, device_seen, list_text(lines_seen), granule_seen, other_seen,
                                 device_expected, list_text(lines_expected), granule_expected));
  endfunction

  // one check on a device whose entry was just dropped, with its AXI reads
  task automatic isolated_walk(int port, bit [15:0] rid, bit [45:0] address, bit write);
    int id;
    id = post_invalidate(INVALIDATE_DEVICE, {16'h0, rid}, 0);
    ring_wait(id);
    wait_cycles(20);
    dac_tb_env::axi_log_address.delete();
    dac_tb_env::axi_log_length.delete();
    dac_tb_env::axi_logging = 1'b1;
    dac_tb_env::push_request(port, request_at(rid, address, 13'd8, write));
    wait_answers();
    wait_cycles(20);
    dac_tb_env::axi_logging = 1'b0;
    walk_reads("isolated walk", rid, address, write, 0, dac_tb_env::axi_log_address.size());
  endtask

  // A check alone on its port. A hit is answered after exactly 6 cycles and
  // reads nothing over AXI.
  task automatic lone_check(string name, int port, bit [15:0] rid, bit [45:0] address, bit write, bit hit);
    longint reads = dac_tb_env::axi_reads;
    dac_tb_env::check_request_t request = request_at(rid, address, 13'd8, write);
    request.hit = hit ? dac_tb_env::HIT_PROMPT : dac_tb_env::HIT_UNKNOWN;
    dac_tb_env::push_request(port, request);
    wait_answers();
    if (!hit)
      wait_cycles(30);
    if (hit && dac_tb_env::axi_reads != reads)
      dac_tb_env::fail($sformatf("%s: hit of rid %04x addr %012x on port %0d made %0d AXI reads", name, rid, address,
                                 port, dac_tb_env::axi_reads - reads));
  endtask

  // Denials that the caches hold are answered at once: an invalid device, a
  // device without lines, and a gap inside the span of a cached line.
  task automatic cached_denials();
    bit [15:0] rids [4] = '{device_rid[3], device_rid[2], device_rid[0], device_rid[4]};
    bit [29:0] first [4] = '{30'h0100, 30'h0100, 30'h0005, 30'h0C12};
    bit [29:0] later [4] = '{30'h0100, 30'h3FF0_0000, 30'h0018, 30'h0C30};
    string names [4] = '{"cached invalid device", "cached device without lines", "gap in a cached line",
                         "gap in a cached middle line"};
    int id;
    dac_tb_env::rsp_ready_percent = '{100, 100};
    for (int round = 0; round < 2; round++)
      foreach (rids[k]) begin
        id = post_invalidate(INVALIDATE_DEVICE, {16'h0, rids[k]}, 0);
        ring_wait(id);
        lone_check(names[k], round, rids[k], {first[k], 4'h2, 12'h040}, 1'b0, 1'b0);
        lone_check(names[k], round, rids[k], {later[k], 4'h3, 12'h100}, 1'b1, 1'b1);
        lone_check(names[k], 1 - round, rids[k], {later[k], 4'h4, 12'h200}, 1'b0, 1'b1);
        lone_check(names[k], round, rids[k], {later[k], 4'h5, 12'h300}, 1'b1, 1'b1);
      end
  endtask

  // Two regions of one granule set that differ in one tag bit, cached in
  // the two ways in both orders and checked in turn on both ports. Every
  // tag bit is tried, and the two regions always have different verdicts.
  task automatic granule_tags();
    dac_ref_model::dac_tables now;
    bit [29:0] region [2];
    bit [29:0] regions [22][2];
    bit [3:0] granule;
    int change;
    int id;
    int port;
    longint reads;
    dac_tb_env::check_request_t request;

    // blocks 4, 8 and 16 hold granules of the device's world for a while
    foreach (regions[b]) begin
      regions[b][0] = {5'b00000, 17'($urandom) | 17'h10000, 8'(8'h40 + b)};
      regions[b][1] = regions[b][0] ^ (30'd1 << (8 + b));
    end
    set_level0(4, dac_ref_model::level0_block(WIDE_WORLD), 1'b0);
    set_level0(8, dac_ref_model::level0_block(WIDE_WORLD), 1'b0);
    set_level0(16, dac_ref_model::level0_block(4'hF), 1'b0);
    change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    foreach (regions[b]) begin
      if (b < 17) begin
        now.poke(granule_address(regions[b][0]), {16{WIDE_WORLD, 4'h0}});
        now.poke(granule_address(regions[b][1]), {16{4'h0, 4'hF}});
      end else begin
        now.poke(granule_address(regions[b][0]), {16{b % 2 ? 4'h0 : 4'h3}});
      end
    end
    dac_tb_env::edit_end();
    ring_write(12'h038, 32'h0, change);
    dac_tb_env::rsp_ready_percent = '{100, 100};

    foreach (regions[b])
      for (int order = 0; order < 2; order++) begin
        region[0] = regions[b][order];
        region[1] = regions[b][1 - order];
        id = post_invalidate(INVALIDATE_GRANULE, {2'b0, region[0]}, 0);
        ring_wait(id);
        port = (b + order) % 2;
        lone_check("granule tag", port, WIDE_RID, {region[0], 4'($urandom), 12'h010}, 1'b0, 1'b0);
        lone_check("granule tag", 1 - port, WIDE_RID, {region[1], 4'($urandom), 12'h010}, 1'b1, 1'b0);

        // both ways hold their regions now
        reads = dac_tb_env::axi_reads;
        for (int k = 0; k < 8; k++) begin
          granule = 4'($urandom);
          request = request_at(WIDE_RID, {region[k % 2], granule, 12'($urandom_range(4000, 0))}, 13'd64, 1'($urandom));
          request.hit = dac_tb_env::HIT_PROMPT;
          dac_tb_env::push_request((k / 2 + port) % 2, request);
        end
        wait_answers();
        if (dac_tb_env::axi_reads != reads)
          dac_tb_env::fail($sformatf("regions %07x and %07x of one granule set made %0d AXI reads once both were cached",
                                     region[0], region[1], dac_tb_env::axi_reads - reads));
      end

    set_level0(4, level0_standard[4], 1'b1);
    set_level0(8, level0_standard[8], 1'b1);
    set_level0(16, level0_standard[16], 1'b1);
  endtask

  // A walk whose first read comes well into the clear of an INV_ALL has its
  // context index (1) and granule set (5) dropped before that read, so it is
  // not stale and is walked exactly once. The walk before it ends with a bus
  // error and makes no fill, so that the second walk starts during the clear.
  task automatic walk_during_clear();
    bit [15:0] broken_rid = device_rid[8];
    bit [15:0] rid = device_rid[0];
    bit [45:0] address = {30'h0005, 4'h6, 12'h080};
    int id;
    int first;
    longint start;
    dac_tb_env::axi_latency_min = 150;
    dac_tb_env::axi_latency_max = 150;
    id = edit_failing(entry_address(broken_rid), 1'b1, INVALIDATE_DEVICE, {16'h0, broken_rid});
    ring_wait(id);
    id = post_invalidate(INVALIDATE_DEVICE, {16'h0, rid}, 0);
    id = post_invalidate(INVALIDATE_GRANULE, {2'b0, address[45:16]}, 0);
    ring_wait(id);
    wait_cycles(20);
    dac_tb_env::axi_log_address.delete();
    dac_tb_env::axi_log_length.delete();
    dac_tb_env::axi_logging = 1'b1;
    watch_address = entry_address(rid);
    watch_seen = 1'b0;
    dac_tb_env::push_request(0, request_at(broken_rid, {30'h0100, 4'h0, 12'h000}, 13'd8, 1'b0));
    dac_tb_env::push_request(0, request_at(rid, address, 13'd8, 1'b0, 2));
    start = cycle;
    while (dac_tb_env::axi_log_address.size() == 0 && cycle - start < 2000)
      @(posedge clk);
    id = post_invalidate(INVALIDATE_ALL, 32'h0, 0);
    wait_answers();
    wait_cycles(20);
    dac_tb_env::axi_logging = 1'b0;
    first = 0;
    while (first < dac_tb_env::axi_log_address.size() && dac_tb_env::axi_log_address[first] != entry_address(rid))
      first++;
    $display("walk during a clear: first read %0d cycles into a time of %0d cycles without req_ready",
             watch_low_before, watch_low_before + watch_low_after);
    if (watch_low_before >= 30 && watch_low_after >= 30)
      walk_reads("walk started during INV_ALL", rid, address, 1'b0, first, dac_tb_env::axi_log_address.size());
    else
      $display("note: the walk did not start inside the clear, its reads are not judged");
    watch_address = '1;
    id = edit_failing(entry_address(broken_rid), 1'b0, INVALIDATE_DEVICE, {16'h0, broken_rid});
    ring_wait(id);
    dac_tb_env::axi_latency_min = 3;
    dac_tb_env::axi_latency_max = 14;
  endtask

  // Device 4 is cached with its first line, which allows region 0x0010, and
  // device 1 shares its context index but has no range there. A check of
  // device 1 to that region misses, and both ports then offer more of them
  // on every cycle, so checks keep arriving while its walks fill the index.
  // Every one is denied NO_RANGE, and none sees the descriptors of device 4.
  task automatic lookup_during_fill();
    bit [15:0] cached = device_rid[4];
    bit [15:0] rid = device_rid[1];
    bit [45:0] address = {30'h0010, 4'h1, 12'h040};
    int id;
    for (int round = 0; round < 4; round++) begin
      dac_tb_env::axi_latency_min = 2 + 4 * round;
      dac_tb_env::axi_latency_max = 2 + 4 * round;
      id = post_invalidate(INVALIDATE_DEVICE, {16'h0, rid}, 0);
      ring_wait(id);
      lone_check("lookup during a fill", round % 2, cached, address, 1'b0, 1'b0);
      lone_check("lookup during a fill", 1 - round % 2, cached, address | 46'h2000, 1'b1, 1'b1);

      both_low_longest = 0;
      dac_tb_env::push_request(round % 2, request_at(rid, address, 13'd8, 1'b0));
      for (int i = 0; i < 48; i++)
        for (int port = 0; port < 2; port++)
          dac_tb_env::push_request(port, request_at(rid, {30'h0010 + 30'(i % 8), 4'(i), 12'h040}, 13'd8, 1'(port)));
      wait_answers();
      if (both_low_longest < 6)
        dac_tb_env::fail($sformatf("lookup during a fill: both ports refused checks for at most %0d cycles, the fill has 6 beats",
                                   both_low_longest));
    end
    dac_tb_env::axi_latency_min = 3;
    dac_tb_env::axi_latency_max = 14;
  endtask

  // Regions A and B fill the two ways of set 0x45, and the victim is A's
  // way. A check to region C of the set and, one cycle later, a check to B
  // by a device whose context is not cached both read that tag word and
  // miss. C's fill takes A's way, and B's fill must not put A back, so the
  // check to A that follows is judged by A's own word and not by C's.
  task automatic full_set_misses();
    bit [29:0] region_a = 30'h3045;
    bit [29:0] region_b = 30'h0145;
    bit [29:0] region_c = 30'h3145;
    bit [15:0] other = device_rid[0];
    dac_ref_model::dac_tables now;
    int change;
    int id;
    int port;
    longint reads;

    change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.poke(granule_address(region_a), {16{WIDE_WORLD}});
    now.poke(granule_address(region_b), {16{WIDE_WORLD}});
    now.poke(granule_address(region_c), {16{4'h0}});
    dac_tb_env::edit_end();
    ring_write(12'h034, {2'b0, region_a}, change);

    for (int round = 0; round < 4; round++) begin
      port = round % 2;
      id = post_invalidate(INVALIDATE_GRANULE, {2'b0, region_a}, 0);
      id = post_invalidate(INVALIDATE_DEVICE, {16'h0, other}, 0);
      ring_wait(id);
      lone_check("full set", port, WIDE_RID, {region_a, 4'h1, 12'h100}, 1'b0, 1'b0);
      lone_check("full set", port, WIDE_RID, {region_b, 4'h2, 12'h100}, 1'b0, 1'b0);
      lone_check("full set", 1 - port, WIDE_RID, {region_a, 4'h3, 12'h100}, 1'b1, 1'b1);
      lone_check("full set", 1 - port, WIDE_RID, {region_b, 4'h4, 12'h100}, 1'b0, 1'b1);

      // On one port C is walked first. Across the ports either may be, and
      // B's fill first leaves A cached, so only the verdicts are judged.
      dac_tb_env::push_request(port, request_at(WIDE_RID, {region_c, 4'h5, 12'h100}, 13'd8, 1'b0));
      dac_tb_env::push_request(round < 2 ? port : 1 - port,
                               request_at(other, {region_b, 4'h6, 12'h100}, 13'd8, 1'b0, round < 2 ? 0 : 1));
      wait_answers();
      reads = dac_tb_env::axi_reads;
      lone_check("full set", 1 - port, WIDE_RID, {region_a, 4'h7, 12'h100}, 1'b0, 1'b0);
      if (round < 2 && dac_tb_env::axi_reads == reads)
        dac_tb_env::fail($sformatf("full set: region %07x hit after region %07x took its way", region_a, region_c));
    end
  endtask

  task automatic test_misses();
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [29:0] regions [$];
    dac_tb_env::check_request_t request;
    int id;
    bit [29:0] one_set [5] = '{30'h0110, 30'h0410, 30'h0810, 30'h0C10, 30'h1010};

    dac_tb_env::axi_latency_min = 3;
    dac_tb_env::axi_latency_max = 14;

    // every ending of the search, on the six-line and the three-line table
    regions = '{30'h0000, 30'h000F, 30'h0010, 30'h0011, 30'h0400, 30'h0410, 30'h0418, 30'h0800, 30'h0810, 30'h0C10,
                30'h0C40, 30'h0C41, 30'h1010, 30'h1FF_FFF0, 30'h1FF_FFFF, 30'h200_0000, 30'h3FFF_FFFF};
    foreach (regions[i])
      isolated_walk(i % 2, device_rid[4], {regions[i], 4'h3, 12'h010}, 1'b0);
    regions = '{30'h0000, 30'h0010, 30'h00FF, 30'h0100, 30'h0300, 30'h0FFF, 30'h1000, 30'h3FFF, 30'h4000};
    foreach (regions[i])
      isolated_walk(i % 2, device_rid[0], {regions[i], 4'h1, 12'h800}, 1'b1);
    isolated_walk(0, device_rid[9], {30'h0521, 4'h0, 12'h000}, 1'b0);
    isolated_walk(1, device_rid[5], {30'h3FFF_FFFF, 4'hF, 12'hFFF}, 1'b1);
    isolated_walk(0, device_rid[2], {30'h0100, 4'h0, 12'h000}, 1'b1);
    isolated_walk(1, device_rid[3], {30'h0100, 4'h0, 12'h000}, 1'b1);

    // context entries that share an index, replaced while they are looked up
    for (int i = 0; i < 400; i++) begin
      dac_tb_env::push_request(i % 2, request_for(targets[0], 0));
      request = random_request(0);
      request.rid = ($urandom_range(1, 0) == 0) ? device_rid[1] : device_rid[4];
      request.address[45:16] = request.rid == device_rid[1] ? 30'h0040 + 30'($urandom_range(8, 0))
                                                            : 30'h0410 + 30'($urandom_range(8, 0));
      dac_tb_env::push_request(i % 2, request);
      request.rid = ($urandom_range(1, 0) == 0) ? device_rid[5] : device_rid[7];
      request.address[45:16] = request.rid == device_rid[5] ? 30'h3FFF_FFF0 + 30'($urandom_range(15, 0))
                                                            : 30'h200_0000 + 30'($urandom_range(3, 0));
      dac_tb_env::push_request((i + 1) % 2, request);
    end
    wait_answers();

    // range lines of one device replaced while they are looked up
    for (int i = 0; i < 300; i++) begin
      request = random_request(0);
      request.rid = device_rid[4];
      request.address[45:16] = ($urandom_range(5, 0) == 5 ? 30'h1FF_FFF0 : 30'(($urandom_range(4, 0) << 10) + 16))
                               + 30'($urandom_range(7, 0));
      dac_tb_env::push_request(i % 2, request);
    end
    wait_answers();

    // five regions in one granule set, two ways
    for (int i = 0; i < 400; i++) begin
      request = random_request(0);
      request.rid = (i % 5 == 0) ? device_rid[0] : device_rid[4];
      request.address[45:16] = one_set[i % 5];
      dac_tb_env::push_request($urandom_range(1, 0), request);
    end
    wait_answers();

    // two misses in one set, in one port and across the ports
    for (int round = 0; round < 8; round++) begin
      id = post_invalidate(INVALIDATE_GRANULE, {2'b0, one_set[0]}, 0);
      ring_wait(id);
      request = request_at(device_rid[0], {one_set[0], 4'(round), 12'h100}, 13'd16, 1'(round));
      dac_tb_env::push_request(round % 2, request);
      request = request_at(device_rid[4], {one_set[1 + round % 4], 4'(round), 12'h100}, 13'd16, 1'(round));
      dac_tb_env::push_request(round < 4 ? round % 2 : 1 - round % 2, request);
      wait_answers();
      for (int i = 0; i < 16; i++) begin
        request = request_at(i % 2 ? device_rid[0] : device_rid[4], {i % 2 ? one_set[0] : one_set[1 + round % 4],
                             4'($urandom), 12'h040}, 13'd32, 1'($urandom));
        dac_tb_env::push_request($urandom_range(1, 0), request);
      end
      wait_answers();
    end

    // the same cold check on both ports in the same cycle
    for (int round = 0; round < 8; round++) begin
      request = random_request(0);
      id = post_invalidate(round % 2 ? INVALIDATE_DEVICE : INVALIDATE_ALL, {16'h0, request.rid}, 0);
      ring_wait(id);
      dac_tb_env::push_request(0, request);
      dac_tb_env::push_request(1, request);
      wait_answers();
    end

    cached_denials();
    granule_tags();
    walk_during_clear();
    lookup_during_fill();
    full_set_misses();

    // mixed
    push_random(0, 300, 1);
    push_random(1, 300, 1);
    drain();
  endtask

  // a check of one of the few entries that the hot edits change
  function automatic dac_tb_env::check_request_t hot_request();
    target_t target;
    target.rid = $urandom_range(1, 0) ? device_rid[0] : device_rid[4];
    target.region = (target.rid == device_rid[0] ? 30'h0100 : 30'h0C10) + 30'($urandom_range(3, 0));
    return request_for(target, 0);
  endfunction

  function automatic int hot_edit();
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [45:0] address;
    bit [63:0] word;
    bit [29:0] region;
    case ($urandom_range(3, 0))
      0: begin
        address = line_address(0, 1);
        word = now.peek(address);
        word[2] = ~word[2];
        return edit_word(address, word, INVALIDATE_DEVICE, {16'h0, device_rid[0]});
      end
      1: begin
        address = entry_address(device_rid[4]);
        word = now.peek(address);
        word[55:52] = word[55:52] == 4'd7 ? 4'd6 : 4'd7;
        return edit_word(address, word, INVALIDATE_DEVICE, {16'h0, device_rid[4]});
      end
      default: begin
        region = $urandom_range(1, 0) ? 30'h0100 + 30'($urandom_range(3, 0)) : 30'h0C10 + 30'($urandom_range(3, 0));
        return edit_word(granule_address(region), granule_word($urandom_range(1, 0) ? 4'd5 : 4'd7),
                         INVALIDATE_GRANULE, {2'b0, region});
      end
    endcase
  endfunction

  // every failing word reads again, and the table entries are restored
  task automatic restore_tables();
    dac_ref_model::dac_tables now;
    int change = dac_tb_env::edit_begin();
    now = dac_tb_env::tables();
    now.broken.delete();
    for (int k = 0; k < DEVICES; k++)
      now.poke(entry_address(device_rid[k]), device_word(k));
    lay_out_ranges();
    dac_tb_env::edit_end();
    ring_write(12'h038, 32'h0, change);
  endtask

  task automatic hot_edit_loop(int gap_min, int gap_max);
    int id;
    while (background) begin
      wait_cycles($urandom_range(gap_max, gap_min));
      if (background && dac_tb_env::ring_queue.size() < 4)
        id = hot_edit();
    end
  endtask

  // Moves the device table. The new copy is laid out before the block is
  // told, so only DT_BASE itself changes.
  task automatic move_device_table(bit [45:0] base);
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [45:0] old_base = world_dt_base;
    for (int k = 0; k < DEVICES; k++) begin
      now.poke(base + {27'h0, device_rid[k], 3'b000}, now.peek(old_base + {27'h0, device_rid[k], 3'b000}));
      now.set_failing(base + {27'h0, device_rid[k], 3'b000}, now.failing(old_base + {27'h0, device_rid[k], 3'b000}));
    end
    set_dt_base(base, 1'b1);
    world_dt_base = base;
  endtask

  // Region A is cached alone in set 0x67 when its word changes and its
  // INV_GRANULE is written. A check to region B of the set follows at each
  // offset from the moment the write is taken at ring_in, four times each
  // since the crossing moves hold by a cycle, so that some check is accepted
  // in the cycle in which hold rises and reads the old tag word. After the
  // WRITE_ACK and B's answer, a check to A walks and sees the new word.
  task automatic invalidate_beside_miss();
    bit [29:0] region_a = 30'h2067;
    bit [29:0] region_b = 30'h2167;
    int id;
    int offset;
    int port;
    int held = 0;
    longint taken;
    longint closing;
    longint reads;
    dac_tb_env::rsp_ready_percent = '{100, 100};
    dac_tb_env::ring_gap_max = 0;
    for (int trial = 0; trial < 64; trial++) begin
      offset = trial % 16;
      port = trial % 2;
      id = post_invalidate(INVALIDATE_GRANULE, {2'b0, region_a}, 0);
      ring_wait(id);
      lone_check("invalidate beside a miss", port, WIDE_RID, {region_a, 4'h3, 12'h200}, 1'b0, 1'b0);

      taken = dac_tb_env::node_requests;
      id = edit_word(granule_address(region_a), {16{trial % 2 ? 4'h0 : WIDE_WORLD}}, INVALIDATE_GRANULE,
                     {2'b0, region_a});
      while (dac_tb_env::node_requests == taken)
        @(posedge clk);
      wait_cycles(offset);
      closing = closing_accepts[port];
      dac_tb_env::push_request(port, request_at(WIDE_RID, {region_b, 4'h3, 12'h200}, 13'd8, 1'b0));
      ring_wait(id);
      wait_answers();
      if (closing_accepts[port] != closing)
        held++;

      reads = dac_tb_env::axi_reads;
      lone_check("invalidate beside a miss", 1 - port, WIDE_RID, {region_a, 4'h3, 12'h200}, 1'b0, 1'b0);
      if (dac_tb_env::axi_reads == reads)
        dac_tb_env::fail($sformatf("invalidate beside a miss: region %07x hit after its INV_GRANULE (offset %0d)",
                                   region_a, offset));
    end
    $display("invalidate beside a miss: %0d of 64 checks were the last accepted before req_ready fell", held);
    if (held == 0)
      dac_tb_env::fail("invalidate beside a miss: no check was accepted in the cycle in which the pipes were held");
    dac_tb_env::ring_gap_max = 2;
  endtask

  // A check of device 0 misses, and device 0 is revoked with INV_DEVICE
  // posted at each cycle offset from shortly before the check to after its
  // fill. Every check accepted after the WRITE_ACK is denied NO_DEVICE.
  task automatic invalidate_during_walk();
    bit [15:0] rid = device_rid[0];
    bit [45:0] address = {30'h0100, 4'h2, 12'h300};
    bit [63:0] revoked = device_word(0);
    int id;
    revoked[0] = 1'b0;
    dac_tb_env::rsp_ready_percent = '{100, 100};
    dac_tb_env::axi_latency_min = 6;
    dac_tb_env::axi_latency_max = 6;
    dac_tb_env::ring_gap_max = 0;
    for (int offset = -20; offset < 60; offset++) begin
      id = edit_word(entry_address(rid), device_word(0), INVALIDATE_DEVICE, {16'h0, rid});
      ring_wait(id);
      if (offset < 0) begin
        id = edit_word(entry_address(rid), revoked, INVALIDATE_DEVICE, {16'h0, rid});
        wait_cycles(-offset);
        dac_tb_env::push_request(offset & 1, request_at(rid, address, 13'd8, 1'b0));
      end else begin
        dac_tb_env::push_request(offset & 1, request_at(rid, address, 13'd8, 1'b0));
        wait_cycles(offset);
        id = edit_word(entry_address(rid), revoked, INVALIDATE_DEVICE, {16'h0, rid});
      end
      ring_wait(id);
      for (int i = 0; i < 4; i++)
        dac_tb_env::push_request(i % 2, request_at(rid, address + 46'(i * 46'h1000), 13'd8, 1'(i / 2)));
      wait_answers();
    end
    id = edit_word(entry_address(rid), device_word(0), INVALIDATE_DEVICE, {16'h0, rid});
    ring_wait(id);
    dac_tb_env::ring_gap_max = 2;
  endtask

  // Region A of set 0x89 is walked, and its word changes with an
  // INV_GRANULE posted at each cycle offset from the walk's first read. A
  // walk that the invalidate made stale starts again. Any other filled
  // before the clear, so the check to A after the WRITE_ACK walks again.
  task automatic invalidate_during_fill();
    bit [29:0] region = 30'h2089;
    bit [45:0] word_address = granule_address(region);
    int id;
    int walks;
    int again;
    int filled = 0;
    int restarted = 0;
    longint start;
    dac_tb_env::rsp_ready_percent = '{100, 100};
    dac_tb_env::axi_latency_min = 10;
    dac_tb_env::axi_latency_max = 10;
    dac_tb_env::ring_gap_max = 0;
    for (int offset = 0; offset < 48; offset++) begin
      id = post_invalidate(INVALIDATE_GRANULE, {2'b0, region}, 0);
      ring_wait(id);
      dac_tb_env::axi_log_address.delete();
      dac_tb_env::axi_log_length.delete();
      dac_tb_env::axi_logging = 1'b1;
      dac_tb_env::push_request(offset % 2, request_at(WIDE_RID, {region, 4'h9, 12'h010}, 13'd8, 1'b0));
      start = cycle;
      while (dac_tb_env::axi_log_address.size() == 0 && cycle - start < 2000)
        @(posedge clk);
      wait_cycles(offset);
      id = edit_word(word_address, {16{offset % 2 ? 4'h0 : WIDE_WORLD}}, INVALIDATE_GRANULE, {2'b0, region});
      ring_wait(id);
      wait_answers();
      walks = 0;
      foreach (dac_tb_env::axi_log_address[i])
        walks += dac_tb_env::axi_log_address[i] == entry_address(WIDE_RID);

      dac_tb_env::axi_log_address.delete();
      dac_tb_env::axi_log_length.delete();
      lone_check("invalidate during a fill", 1 - offset % 2, WIDE_RID, {region, 4'h9, 12'h010}, 1'b0, 1'b0);
      dac_tb_env::axi_logging = 1'b0;
      again = 0;
      foreach (dac_tb_env::axi_log_address[i])
        again += dac_tb_env::axi_log_address[i] == word_address;
      if (walks > 1)
        restarted++;
      else if (again == 0)
        dac_tb_env::fail($sformatf("invalidate during a fill: region %07x hit after its INV_GRANULE (offset %0d)",
                                   region, offset));
      else
        filled++;
    end
    $display("invalidate during a fill: %0d walks started again, %0d cleared after their fill", restarted, filled);
    if (restarted == 0 || filled == 0)
      dac_tb_env::fail("invalidate during a fill: the offsets did not reach both outcomes");
    dac_tb_env::axi_latency_min = 5;
    dac_tb_env::axi_latency_max = 20;
    dac_tb_env::ring_gap_max = 2;
  endtask

  task automatic test_invalidates();
    int id;
    dac_tb_env::axi_latency_min = 5;
    dac_tb_env::axi_latency_max = 20;
    dac_tb_env::rsp_ready_percent = '{90, 80};
    push_random(0, 800, 1);
    push_random(1, 800, 1);
    background = 1'b1;
    fork
      edit_loop(20, 150);
    join_none
    wait_cycles(1000);

    // a burst of invalidates, each with its edit
    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 10; i++)
        id = random_edit();
      for (int i = 0; i < 4; i++) begin
        id = post_invalidate(INVALIDATE_DEVICE, {16'h0, device_rid[$urandom_range(DEVICES - 1, 0)]}, 0);
        id = post_invalidate(INVALIDATE_GRANULE, {2'b0, targets[$urandom_range(targets.size() - 1, 0)].region}, 0);
      end
      id = post_invalidate(INVALIDATE_ALL, 32'h0, 0);
      wait_cycles(1000);
    end
    wait_requests_sent();
    background = 1'b0;
    wait_answers();
    wait_ring_idle();

    // a few entries under constant change, while long walks fill them
    restore_tables();
    dac_tb_env::axi_latency_min = 6;
    dac_tb_env::axi_latency_max = 16;
    for (int i = 0; i < 300; i++)
      for (int port = 0; port < 2; port++)
        dac_tb_env::push_request(port, hot_request());
    background = 1'b1;
    fork
      hot_edit_loop(40, 120);
    join_none
    wait_requests_sent();
    background = 1'b0;
    wait_cycles(100);

    // level-0 entries and the device table base change under traffic
    for (int i = 0; i < 150; i++)
      for (int port = 0; port < 2; port++)
        dac_tb_env::push_request(port, $urandom_range(1, 0) ? hot_request() : random_request(0));
    set_level0(0, dac_ref_model::level0_table(46'h0070_0000_0000), 1'b1);
    set_level0(1, dac_ref_model::level0_block(4'hF), 1'b1);
    move_device_table(46'h0234_5670_0000);
    set_level0(0, level0_standard[0], 1'b1);
    set_level0(1, level0_standard[1], 1'b1);
    move_device_table(DT_BASE_STANDARD);
    wait_answers();
    wait_ring_idle();

    invalidate_beside_miss();
    invalidate_during_walk();
    invalidate_during_fill();
    drain();
  endtask

  // Two copies of one device table whose bases differ only in bits 31:12,
  // so that a move writes DT_BASE_LO alone.
  localparam bit [45:0] TABLE_COPY_A = 46'h1AE2_916C_1000;
  localparam bit [45:0] TABLE_COPY_B = 46'h1AE2_909C_4000;

  // Every 8-byte read that is not a level-1 word is a device-entry read,
  // and it must hit the entry of a checked requester in one of the copies.
  bit entry_watch = 1'b0;
  longint entry_reads [bit [45:0]];
  longint stray_entry_reads = 0;

  always @(posedge clk) begin
    if (entry_watch && axi_arvalid && axi_arready && axi_arlen == 8'd0 && axi_araddr[45:28] != LEVEL1_LOW[45:28]
        && axi_araddr[45:28] != LEVEL1_HIGH[45:28]) begin
      if (entry_reads.exists(axi_araddr)) begin
        entry_reads[axi_araddr]++;
      end else begin
        stray_entry_reads++;
        dac_tb_env::fail($sformatf("device-entry read at %012x, in neither copy of the table", axi_araddr));
      end
    end
  end

  // DT_BASE_LO alone, posted without waiting for the answer
  function automatic void post_dt_base_low(bit [45:0] base, bit invalidate);
    dac_ref_model::dac_tables now;
    int change = dac_tb_env::edit_begin();
    int id;
    now = dac_tb_env::tables();
    now.dt_base[31:12] = base[31:12];
    dac_tb_env::edit_end();
    shadow_dt_low = {base[31:12], 12'($urandom)};
    id = dac_tb_env::ring_post(3'd0, node_address(12'h010), shadow_dt_low, invalidate ? 0 : change);
    if (invalidate)
      id = post_invalidate(INVALIDATE_ALL, 32'($urandom), change);
  endfunction

  // DT_BASE moves between the two copies every 5 to 80 cycles while both
  // ports offer misses at the full rate, so that walks start at every
  // offset from the writes. Each page within 32 KB of an entry holds an
  // error word at the entry's offset, unless another entry is there, so a
  // walk that reads a mix of the two bases also ends in BUS_ERROR.
  task automatic test_base_move();
    dac_ref_model::dac_tables now;
    bit [45:0] copies [2] = '{TABLE_COPY_A, TABLE_COPY_B};
    bit checked [bit [15:0]];
    bit [45:0] address;
    longint copy_reads [2] = '{0, 0};
    longint bus_errors = dac_tb_env::verdict_count[dac_ref_model::FAULT_BUS_ERROR];
    longint accepted_before = dac_tb_env::accepted[0] + dac_tb_env::accepted[1];
    longint start = cycle;
    int moves = 800;
    int arready_percent = dac_tb_env::axi_arready_percent;
    bit on_copy_a = 1'b1;

    // both copies, with error words around them
    move_device_table(TABLE_COPY_B);
    move_device_table(TABLE_COPY_A);
    foreach (targets[i])
      checked[targets[i].rid] = 1'b1;
    foreach (copies[c])
      foreach (checked[rid])
        entry_reads[copies[c] + {27'h0, rid, 3'b000}] = 0;
    now = dac_tb_env::tables();
    foreach (copies[c])
      foreach (checked[rid])
        for (int page = 0; page <= 16; page++) begin
          address = copies[c] + {27'h0, rid, 3'b000} + 46'(page * 4096) - 46'h8000;
          if (!entry_reads.exists(address) && !now.memory.exists(address[45:3]))
            now.set_failing(address, 1'b1);
        end

    // misses on both ports at the full rate while the base moves
    dac_tb_env::axi_arready_percent = 100;
    dac_tb_env::axi_latency_min = 1;
    dac_tb_env::axi_latency_max = 4;
    dac_tb_env::rsp_ready_percent = '{100, 100};
    entry_watch = 1'b1;
    for (int move = 0; move < moves; ) begin
      for (int port = 0; port < 2; port++)
        while (dac_tb_env::queued_requests(port) < 8)
          dac_tb_env::push_request(port, $urandom_range(1, 0) ? thrash_request() : random_request(0));
      wait_cycles($urandom_range(80, 5));
      if (dac_tb_env::ring_queue.size() < 4) begin
        on_copy_a = !on_copy_a;
        post_dt_base_low(on_copy_a ? TABLE_COPY_A : TABLE_COPY_B, $urandom_range(7, 0) == 0);
        move++;
      end
    end
    wait_answers();
    wait_ring_idle();
    entry_watch = 1'b0;
    dac_tb_env::axi_arready_percent = arready_percent;

    foreach (entry_reads[address])
      copy_reads[address - TABLE_COPY_A < 46'h8_0000 ? 0 : 1] += entry_reads[address];
    $display("base move: %0d DT_BASE_LO writes in %0d cycles, %0d checks, %0d entry reads in copy A and %0d in copy B, %0d elsewhere",
             moves, cycle - start, dac_tb_env::accepted[0] + dac_tb_env::accepted[1] - accepted_before, copy_reads[0],
             copy_reads[1], stray_entry_reads);
    if (copy_reads[0] == 0 || copy_reads[1] == 0)
      dac_tb_env::fail("base move: the walks did not read both copies of the table");
    if (dac_tb_env::verdict_count[dac_ref_model::FAULT_BUS_ERROR] != bus_errors)
      dac_tb_env::fail($sformatf("base move: %0d checks were denied BUS_ERROR",
                                 dac_tb_env::verdict_count[dac_ref_model::FAULT_BUS_ERROR] - bus_errors));

    move_device_table(DT_BASE_STANDARD);
    drain();
  endtask

  // Fences are written while both ports accept hits at the full rate and
  // misses keep walking, so some fence is taken right after an accept.
  task automatic test_fences();
    int id;
    longint taken;
    prepare_hits();
    dac_tb_env::axi_latency_min = 6;
    dac_tb_env::axi_latency_max = 20;
    dac_tb_env::rsp_ready_percent = '{90, 95};
    dac_tb_env::ring_gap_max = 0;
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 160; i++)
        for (int port = 0; port < 2; port++)
          dac_tb_env::push_request(port, $urandom_range(3, 0) == 0 ? thrash_request() : hit_request());
      wait_cycles($urandom_range(120, 10));
      if (round % 4 == 3)
        id = post_invalidate(INVALIDATE_ALL, 32'h0, 0);
      id = post_fence();
      if (round % 3 == 1)
        id = post_fence();
      wait_cycles($urandom_range(60, 5));
      id = post_fence();
      wait_answers();
      wait_ring_idle();
    end
    // One check at each cycle offset from the moment a FENCE is taken at
    // ring_in, with nothing else outstanding, so that at some offset it is
    // accepted at the edge at which the epoch flips. The crossing moves that
    // edge by a cycle, so every offset is tried four times.
    for (int trial = 0; trial < 64; trial++) begin
      taken = dac_tb_env::node_requests;
      id = post_fence();
      while (dac_tb_env::node_requests == taken)
        @(posedge clk);
      wait_cycles(trial % 16);
      dac_tb_env::push_request(trial % 2, hit_request());
      ring_wait(id);
      wait_answers();
    end

    // Both ports offer misses on every cycle, and port 0 takes no answer, so
    // the FENCE written meanwhile must wait until port 0 takes them again.
    id = post_invalidate(INVALIDATE_ALL, 32'h0, 0);
    ring_wait(id);
    for (int round = 0; round < 3; round++) begin
      dac_tb_env::rsp_ready_percent = '{0, 100};
      for (int i = 0; i < 120; i++)
        for (int port = 0; port < 2; port++)
          dac_tb_env::push_request(port, thrash_request());
      wait_cycles(40 + 30 * round);
      id = post_fence();
      wait_cycles(600);
      if (dac_tb_env::ring_state[id] != dac_tb_env::RING_PENDING)
        dac_tb_env::fail("a FENCE completed while port 0 had taken no answer since before it");
      dac_tb_env::rsp_ready_percent = '{100, 100};
      ring_wait(id);
      wait_answers();
    end
    dac_tb_env::ring_gap_max = 2;
    drain();
    $display("fences: %0d done, %0d checks waited for, %0d fences taken within a core cycle of an accept",
             dac_tb_env::fences_done, dac_tb_env::fence_waits, dac_tb_env::fence_close_accepts);
    if (dac_tb_env::fence_close_accepts == 0)
      dac_tb_env::fail("no fence was taken in the core cycle after an accept");
  endtask

  // registers, forwarding, bus errors, malformed tables and requests
  task automatic test_errors();
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    bit [11:0] bad_offsets [9] = '{12'h00C, 12'h018, 12'h02C, 12'h03C, 12'h044, 12'h100, 12'hFFC, 12'h001, 12'h006};
    bit [11:0] good_offsets [12] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h030,
                                     12'h034, 12'h038, 12'h040};
    bit [29:0] regions [$];
    bit [45:0] address;
    bit [31:0] data;
    int id;
    int change;
    dac_tb_env::check_request_t request;

    // registers
    foreach (good_offsets[i])
      if (good_offsets[i] != 12'h040)
        read_expect(good_offsets[i]);
    foreach (bad_offsets[i]) begin
      id = dac_tb_env::ring_post(3'd1, node_address(bad_offsets[i]), 32'($urandom), 0);
      id = dac_tb_env::ring_post(3'd0, node_address(bad_offsets[i]), 32'($urandom), 0);
    end
    ring_write(12'h000, 32'($urandom));
    ring_write(12'h008, 32'h0);
    read_expect(12'h000);
    read_expect(12'h008);
    set_dt_base(world_dt_base, 1'b1);
    read_expect(12'h010);
    read_expect(12'h014);
    set_level0(31, level0_standard[31], 1'b1);
    read_expect(12'h020);
    read_expect(12'h024);
    read_expect(12'h028);
    set_enable(1'b1);
    read_expect(12'h004);

    // packets for other nodes and packets that a node never takes
    for (int i = 0; i < 24; i++) begin
      id = dac_tb_env::ring_post(3'(i % 8), {4'(dac_tb_env::node_id + 4'(1 + i % 15)), 12'($urandom)}, 32'($urandom), 0);
      id = dac_tb_env::ring_post(3'(2 + i % 6), {dac_tb_env::node_id, 12'($urandom)}, {8'hF0, 24'($urandom)}, 0);
    end
    wait_ring_idle();

    // malformed requests, address 0 and the top of the space
    regions = '{30'h0000, 30'h0001, 30'h3FFF_FFFF, 30'h3FFF_FFF0, 30'h0100};
    foreach (regions[i])
      for (int k = 0; k < 12; k++) begin
        address = {regions[i], 4'(k % 2 ? 4'hF : 4'h0), 12'h000};
        case (k / 2)
          0: request = request_at(device_rid[5], address, 13'd0, 1'(k));
          1: request = request_at(device_rid[5], address | 46'hFFF, 13'd1, 1'(k));
          2: request = request_at(device_rid[5], address | 46'hFFF, 13'd2, 1'(k));
          3: request = request_at(device_rid[5], address, 13'd4096, 1'(k));
          4: request = request_at(device_rid[5], address | 46'h1, 13'd4096, 1'(k));
          default: request = request_at(device_rid[0], address, 13'h1FFF, 1'(k));
        endcase
        dac_tb_env::push_request(k % 2, request);
        request.rid = device_rid[0];
        dac_tb_env::push_request(1 - k % 2, request);
      end
    wait_answers();

    // every line of the malformed table
    for (int line = 0; line < 7; line++)
      for (int k = 0; k < 6; k++) begin
        request = request_at(device_rid[9], {30'(line * 256 + k * 8), 4'($urandom), 12'h000}, 13'd64, 1'(k));
        dac_tb_env::push_request(k % 2, request);
      end
    wait_answers();

    // bus errors on each kind of read, with OKAY and EXOKAY around them
    dac_tb_env::axi_exokay_percent = 30;
    dac_tb_env::push_request(0, request_at(device_rid[8], {30'h0100, 4'h0, 12'h000}, 13'd8, 1'b0));
    wait_answers();
    id = edit_failing(entry_address(device_rid[8]), 1'b1, INVALIDATE_DEVICE, {16'h0, device_rid[8]});
    id = edit_failing(line_address(4, 3) + 46'd16, 1'b1, INVALIDATE_DEVICE, {16'h0, device_rid[4]});
    id = edit_failing(line_address(0, 0) + 46'd0, 1'b1, INVALIDATE_DEVICE, {16'h0, device_rid[0]});
    address = granule_address(30'h0410);
    id = edit_failing(address, 1'b1, INVALIDATE_GRANULE, {2'b0, 30'h0410});
    ring_wait(id);
    for (int round = 0; round < 3; round++) begin
      foreach (targets[i])
        dac_tb_env::push_request(i % 2, request_for(targets[i], 5));
      wait_answers();
    end

    // errors leave nothing cached, so the same checks pass once they stop
    id = edit_failing(entry_address(device_rid[8]), 1'b0, INVALIDATE_DEVICE, {16'h0, device_rid[8]});
    id = edit_failing(line_address(4, 3) + 46'd16, 1'b0, INVALIDATE_DEVICE, {16'h0, device_rid[4]});
    id = edit_failing(line_address(0, 0) + 46'd0, 1'b0, INVALIDATE_DEVICE, {16'h0, device_rid[0]});
    id = edit_failing(address, 1'b0, INVALIDATE_GRANULE, {2'b0, 30'h0410});
    ring_wait(id);
    foreach (targets[i])
      dac_tb_env::push_request(i % 2, request_for(targets[i], 5));
    wait_answers();

    // a disabled block
    set_enable(1'b0);
    push_random(0, 100, 5);
    push_random(1, 100, 5);
    wait_answers();
    set_enable(1'b1);
    push_random(0, 300, 5);
    push_random(1, 300, 5);
    dac_tb_env::axi_exokay_percent = 0;
    drain();
  endtask

  // two devices that are denied at the full rate
  task automatic test_floods();
    dac_tb_env::check_request_t request;
    longint records;
    longint denials;
    target_t allowed [$];
    dac_ref_model::dac_tables now = dac_tb_env::tables();
    foreach (targets[i])
      if (now.verdict(targets[i].rid, {targets[i].region, 16'h0}, 13'd1, 1'b0) == dac_ref_model::FAULT_NONE)
        allowed.push_back(targets[i]);

    // the same page again and again on one port, changing pages on the other
    dac_tb_env::ring_out_ready_percent = 60;
    for (int i = 0; i < 1500; i++) begin
      dac_tb_env::push_request(0, request_at(device_rid[3], {30'h0100, 4'h2, 12'h080}, 13'd4, 1'b1));
      request = request_at(device_rid[2], {30'h0100 + 30'(i % 3), 4'(i), 12'h000}, 13'd8, 1'(i % 5 == 0));
      if (i % 7 == 3)
        request = request_for(allowed[$urandom_range(allowed.size() - 1, 0)], 0);
      dac_tb_env::push_request(1, request);
    end
    wait_cycles(600);

    // the ring stalls, so records fill up and their counts saturate
    dac_tb_env::ring_out_ready_percent = 0;
    wait_cycles(2500);
    dac_tb_env::ring_out_ready_percent = 100;
    wait_answers();
    settle_faults();

    // both ports alternate between the two devices
    dac_tb_env::ring_out_ready_percent = 80;
    for (int i = 0; i < 800; i++)
      for (int port = 0; port < 2; port++) begin
        request = request_at((i + port) % 2 ? device_rid[3] : unknown_rid, {30'h0200 + 30'(i % 2), 4'h0, 12'h010},
                             13'd1, 1'b0);
        dac_tb_env::push_request(port, request);
      end
    wait_answers();
    dac_tb_env::ring_out_ready_percent = 100;
    drain();

    // With the ring held, equal denials of one port merge into few records,
    // each counting at most 255.
    records = dac_tb_env::ledger[0].records;
    denials = dac_tb_env::denied[0];
    dac_tb_env::ring_out_ready_percent = 0;
    for (int i = 0; i < 1200; i++)
      dac_tb_env::push_request(0, request_at(device_rid[3], {30'h0300, 4'h7, 12'h100}, 13'd16, 1'b0));
    wait_cycles(2000);
    dac_tb_env::ring_out_ready_percent = 100;
    wait_answers();
    settle_faults();
    records = dac_tb_env::ledger[0].records - records;
    denials = dac_tb_env::denied[0] - denials;
    $display("held ring: %0d equal denials in %0d records", denials, records);
    if (records > 24 + denials / 255)
      dac_tb_env::fail($sformatf("%0d equal denials on port 0 made %0d fault records while the ring was held",
                                 denials, records));
    drain();
    $display("floods: %0d records with %0d and %0d denials, largest count %0d and %0d",
             dac_tb_env::ledger[0].records + dac_tb_env::ledger[1].records, dac_tb_env::denied[0],
             dac_tb_env::denied[1], dac_tb_env::ledger[0].max_count, dac_tb_env::ledger[1].max_count);
    if (dac_tb_env::ledger[0].max_count < 255)
      $display("note: no fault record reached a count of 255");
  endtask

  // A FENCE waits for checks whose answers port 0 does not take, with three
  // requests queued behind it in the node, when rst_n is low for one cycle.
  // The four are answered with ERROR reason 1, and requests written once
  // the block is out of reset are answered normally.
  task automatic short_core_reset(real delay);
    int held [4];
    int later [2];
    longint start;
    dac_tb_env::rsp_ready_percent = '{0, 100};
    dac_tb_env::ring_gap_max = 0;
    push_random(0, 6, 0);
    wait_requests_sent();
    wait_cycles(20);
    held[0] = post_fence();
    held[1] = dac_tb_env::ring_post(3'd1, node_address(12'h000), 32'h0, 0);
    held[2] = post_invalidate(INVALIDATE_ALL, 32'h0, 0);
    held[3] = dac_tb_env::ring_post(3'd1, node_address(12'h008), 32'h0, 0);
    start = cycle;
    while ((dac_tb_env::ring_queue.size() > 0 || dac_tb_env::ring_sending) && cycle - start < 4000)
      @(posedge clk);
    wait_ring_cycles(20);
    foreach (held[i])
      if (dac_tb_env::ring_state[held[i]] != dac_tb_env::RING_PENDING)
        dac_tb_env::fail($sformatf("short core reset: request %0d was answered before the reset", i));

    @(posedge clk);
    #(delay);
    rst_n = 1'b0;
    #(core_period);
    rst_n = 1'b1;
    clear_requests();
    dac_tb_env::rsp_ready_percent = '{100, 100};
    foreach (held[i]) begin
      ring_wait(held[i]);
      if (dac_tb_env::ring_answer_op[held[i]] != 3'd4 || dac_tb_env::ring_answer_data[held[i]] != 32'd1)
        dac_tb_env::fail($sformatf("short core reset: request %0d held by the node was answered op %0d data %08x",
                                   i, dac_tb_env::ring_answer_op[held[i]], dac_tb_env::ring_answer_data[held[i]]));
    end

    wait_ring_cycles(100);
    later[0] = dac_tb_env::ring_post(3'd1, node_address(12'h000), 32'h0, 0);
    later[1] = post_fence();
    foreach (later[i]) begin
      ring_wait(later[i]);
      if (!ring_good(later[i]))
        dac_tb_env::fail($sformatf("short core reset: request %0d written after the reset was answered op %0d data %08x",
                                   i, dac_tb_env::ring_answer_op[later[i]], dac_tb_env::ring_answer_data[later[i]]));
    end
    set_dt_base(world_dt_base, 1'b1);
    for (int i = 0; i < 5; i++)
      set_level0(i, level0_standard[i], 1'b0);
    set_level0(31, level0_standard[31], 1'b1);
    set_enable(1'b1);
    dac_tb_env::ring_gap_max = 2;
    push_random(0, 100, 2);
    push_random(1, 100, 2);
    wait_answers();
    wait_ring_idle();
    settle_faults();
  endtask

  // A walk read waits at the AXI port, refused by arready, when rst_n falls
  // for exactly the given number of edges. The fabric is ready from its first
  // cycle out of reset, and checks wait at both ports for the first cycle of
  // req_ready.
  task automatic reset_under_read(int edges);
    bit [15:0] walked = device_rid[4];
    bit [15:0] later = device_rid[1];
    bit [45:0] refused;
    int arready_percent = dac_tb_env::axi_arready_percent;
    longint accepted_before [2];
    longint start;
    int id;

    // a walk read held by the fabric
    wait_answers();
    wait_ring_idle();
    id = post_invalidate(INVALIDATE_DEVICE, {16'h0, walked}, 0);
    ring_wait(id);
    dac_tb_env::axi_arready_percent = 0;
    wait_cycles(2);
    dac_tb_env::push_request(0, request_at(walked, {30'h0010, 16'h0000}, 13'd8, 1'b0));
    start = cycle;
    while (!(axi_arvalid && !axi_arready) && cycle - start < 2000)
      @(posedge clk);
    wait_cycles(3);
    if (!axi_arvalid || axi_arready) begin
      dac_tb_env::fail($sformatf("%0d-edge reset: no walk read waits at the AXI port", edges));
      dac_tb_env::axi_arready_percent = arready_percent;
      return;
    end
    refused = axi_araddr;

    // rst_n low at exactly that many edges
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    dac_tb_env::axi_arready_percent = 100;
    repeat (edges) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    wait_cycles(4);

    // checks offered long before req_ready rises
    dac_tb_env::axi_log_address.delete();
    dac_tb_env::axi_log_length.delete();
    dac_tb_env::axi_logging = 1'b1;
    accepted_before = dac_tb_env::accepted;
    dac_tb_env::push_request(0, request_at(later, {30'h0040, 16'h0000}, 13'd8, 1'b0));
    dac_tb_env::push_request(1, request_at(later, {30'h0040, 16'h1000}, 13'd8, 1'b1));
    set_enable(1'b1);
    start = cycle;
    while ((dac_tb_env::accepted[0] == accepted_before[0] || dac_tb_env::accepted[1] == accepted_before[1])
           && cycle - start < 5000)
      @(posedge clk);
    $display("%0d-edge reset under an AXI read: released at cycle %0d, ports ready at cycles %0d and %0d with checks offered %0d%0d",
             edges, release_cycle, port_ready_cycle[0], port_ready_cycle[1], port_ready_offered[0],
             port_ready_offered[1]);
    if (!port_ready_offered[0] || !port_ready_offered[1])
      dac_tb_env::fail($sformatf("%0d-edge reset under an AXI read: no check was offered in the first cycle of req_ready",
                                 edges));

    // A check after the enable write makes sure that a walk reads again. The
    // read refused before the reset belongs to a dropped check.
    wait_answers();
    dac_tb_env::push_request(1, request_at(later, {30'h0040, 16'h2000}, 13'd8, 1'b0));
    wait_answers();
    wait_cycles(20);
    dac_tb_env::axi_logging = 1'b0;
    if (dac_tb_env::axi_log_address.size() == 0)
      dac_tb_env::fail($sformatf("%0d-edge reset under an AXI read: no AXI read after the reset", edges));
    foreach (dac_tb_env::axi_log_address[i])
      if (dac_tb_env::axi_log_address[i] == refused)
        dac_tb_env::fail($sformatf("%0d-edge reset under an AXI read: the read of %012x refused before the reset was taken after it",
                                   edges, refused));

    // tables back for the next case
    dac_tb_env::axi_arready_percent = arready_percent;
    set_dt_base(world_dt_base, 1'b1);
    for (int i = 0; i < 5; i++)
      set_level0(i, level0_standard[i], 1'b0);
    set_level0(31, level0_standard[31], 1'b1);
    wait_answers();
    wait_ring_idle();
    settle_faults();
  endtask

  function automatic int lost_level0_records();
    int count = 0;
    for (int port = 0; port < 2; port++)
      foreach (dac_tb_env::ledger[port].record_key[r])
        if (dac_tb_env::ledger[port].record_key[r].rid == WIDE_RID
            && dac_tb_env::ledger[port].record_key[r].code == dac_ref_model::FAULT_NO_GRANULE
            && dac_tb_env::ledger[port].record_key[r].page[33:29] < 5'd4)
          count++;
    return count;
  endfunction

  // Level-0 entries 0 to 3 are valid before a core reset, and none of them
  // is written after it. Every check that selects them must be denied
  // NO_GRANULE with a fault record of its own, while entry 4, written after
  // the reset, allows.
  task automatic level0_lost_at_reset();
    dac_tb_env::check_request_t probes [$];
    longint allowed_before;
    longint denied_before;
    int records_before;
    bit [45:0] address;

    // entries 0 to 3 valid and allowing
    wait_answers();
    wait_ring_idle();
    settle_faults();
    for (int i = 0; i < 4; i++)
      set_level0(i, dac_ref_model::level0_block(i % 2 ? 4'hF : WIDE_WORLD), i == 3);
    for (int block = 0; block < 4; block++)
      for (int port = 0; port < 2; port++) begin
        address = {5'(block), 25'(block * 2 + port) * 25'h34567, 4'(port), 12'h100};
        probes.push_back(request_at(WIDE_RID, address, 13'd64, 1'(port)));
      end
    allowed_before = dac_tb_env::verdict_count[dac_ref_model::FAULT_NONE];
    foreach (probes[i])
      dac_tb_env::push_request(i % 2, probes[i]);
    wait_answers();
    if (dac_tb_env::verdict_count[dac_ref_model::FAULT_NONE] - allowed_before != 8)
      dac_tb_env::fail($sformatf("level-0 entries 0 to 3 before the reset: %0d of 8 checks allowed",
                                 dac_tb_env::verdict_count[dac_ref_model::FAULT_NONE] - allowed_before));
    wait_ring_idle();
    settle_faults();

    // a quiet core reset of five cycles
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    wait_cycles(5);
    #(0.3);
    rst_n = 1'b1;

    // enable, table base and entry 4 only
    set_enable(1'b1);
    set_dt_base(world_dt_base, 1'b0);
    set_level0(4, dac_ref_model::level0_block(WIDE_WORLD), 1'b0);
    wait_ring_idle();
    settle_faults();

    // both ports, both directions, a page of its own for each check
    records_before = lost_level0_records();
    denied_before = dac_tb_env::verdict_count[dac_ref_model::FAULT_NO_GRANULE];
    allowed_before = dac_tb_env::verdict_count[dac_ref_model::FAULT_NONE];
    probes.delete();
    for (int block = 0; block < 5; block++)
      for (int port = 0; port < 2; port++)
        for (int write = 0; write < 2; write++) begin
          address = {5'(block), 25'(block * 4 + port * 2 + write) * 25'h12345, 4'(write), 12'h7C0};
          probes.push_back(request_at(WIDE_RID, address, 13'd64, 1'(write)));
        end
    foreach (probes[i])
      dac_tb_env::push_request((i / 2) % 2, probes[i]);
    wait_answers();
    wait_ring_idle();
    settle_faults();
    $display("level-0 entries 0 to 3 after a core reset: %0d NO_GRANULE answers with %0d fault records, %0d allowed in entry 4",
             dac_tb_env::verdict_count[dac_ref_model::FAULT_NO_GRANULE] - denied_before,
             lost_level0_records() - records_before,
             dac_tb_env::verdict_count[dac_ref_model::FAULT_NONE] - allowed_before);
    if (dac_tb_env::verdict_count[dac_ref_model::FAULT_NO_GRANULE] - denied_before != 16)
      dac_tb_env::fail("level-0 entries 0 to 3 after a core reset: not every check was denied NO_GRANULE");
    if (lost_level0_records() - records_before != 16)
      dac_tb_env::fail("level-0 entries 0 to 3 after a core reset: not every NO_GRANULE denial has its own fault record");
    if (dac_tb_env::verdict_count[dac_ref_model::FAULT_NONE] - allowed_before != 4)
      dac_tb_env::fail($sformatf("after the core reset %0d checks were allowed, expected the 4 of entry 4",
                                 dac_tb_env::verdict_count[dac_ref_model::FAULT_NONE] - allowed_before));

    // tables back for the next case
    for (int i = 0; i < 5; i++)
      set_level0(i, level0_standard[i], 1'b0);
    set_level0(31, level0_standard[31], 1'b1);
    wait_ring_idle();
  endtask

  // core reset alone
  task automatic test_core_reset();
    dac_ref_model::dac_tables now;
    bit [45:0] address = {30'h0005, 4'h0, 12'h000};
    int change;
    int id;
    bit [31:0] data;
    longint accepted_before [2];
    string enable_text;
    longint status_cycle;
    int status_clear_reads = 0;
    int level0_writes [10];

    dac_tb_env::axi_latency_min = 2;
    dac_tb_env::axi_latency_max = 10;
    for (int round = 0; round < 3; round++) begin
      // level-0 entries 0 to 7 all valid before the reset
      for (int i = 3; i < 8; i++)
        set_level0(i, i % 2 ? dac_ref_model::level0_block(WIDE_WORLD) : dac_ref_model::level0_table(LEVEL1_HIGH),
                   1'b1);

      // cache an allowed write, then traffic of every kind
      dac_tb_env::push_request(0, request_at(device_rid[0], address, 13'd8, 1'b1));
      dac_tb_env::push_request(1, request_at(device_rid[0], address, 13'd8, 1'b1));
      wait_answers();
      push_random(0, 2000, 2);
      push_random(1, 2000, 2);
      background = 1'b1;
      fork
        fence_loop(100, 300);
        register_loop(40, 120);
      join_none
      wait_cycles(300 + 400 * round + $urandom_range(100, 0));

      // reset at an uneven time in mid-traffic
      #(0.217 * (round + 1));
      rst_n = 1'b0;
      wait_cycles(3);
      clear_requests();
      background = 1'b0;
      dac_tb_env::ring_queue.delete();

      // while the core is in reset the range becomes read-only
      now = dac_tb_env::tables();
      change = dac_tb_env::edit_begin();
      now = dac_tb_env::tables();
      now.poke(line_address(0, 0), ro(30'h0000, 30'h000F));
      dac_tb_env::edit_end();
      dac_tb_env::commit(change);
      wait_cycles(60);
      for (int i = 0; i < 3; i++)
        id = dac_tb_env::ring_post(3'(i % 2), node_address(i % 2 ? 12'h000 : 12'h004), 32'h1, 0);
      id = post_fence();
      wait_cycles(100);

      // a write to that range is offered before the reset ends
      dac_tb_env::push_request(0, request_at(device_rid[0], address, 13'd8, 1'b1));
      dac_tb_env::push_request(1, request_at(device_rid[0], address | 46'h40, 13'd8, 1'b1));
      accepted_before = dac_tb_env::accepted;
      #(0.351);
      rst_n = 1'b1;

      // Level-0 writes close behind the release meet the clear of level 0.
      // The staged entry and its index are 0 after the reset, so each write
      // leaves entry 0 invalid.
      dac_tb_env::ring_gap_max = 0;
      for (int i = 0; i < 10; i++)
        if (i % 4 == 3)
          level0_writes[i] = dac_tb_env::ring_post(3'd1, node_address(i % 8 == 3 ? 12'h008 : 12'h020), 32'h0, 0);
        else
          level0_writes[i] = dac_tb_env::ring_post(3'd0, node_address(12'h028), {18'($urandom), 14'h0}, 0);
      set_enable(1'b1);
      foreach (level0_writes[i])
        if (dac_tb_env::ring_state[level0_writes[i]] == dac_tb_env::RING_PENDING)
          dac_tb_env::fail($sformatf("level-0 request %0d of the burst after core reset %0d is unanswered", i, round));
      dac_tb_env::ring_gap_max = 2;

      // STATUS reads 0 until the caches are clear
      id = dac_tb_env::ring_post(3'd1, node_address(12'h008), 32'h0, 0);
      ring_wait(id);
      status_cycle = cycle;
      while (dac_tb_env::accepted[0] == accepted_before[0] || dac_tb_env::accepted[1] == accepted_before[1])
        @(posedge clk);
      if (ring_good(id) && status_cycle < first_ready_cycle && dac_tb_env::ring_answer_data[id][0])
        dac_tb_env::fail($sformatf("STATUS.ready read 1 at cycle %0d, before req_ready rose at cycle %0d",
                                   status_cycle, first_ready_cycle));
      if (ring_good(id) && status_cycle < first_ready_cycle)
        status_clear_reads++;
      enable_text = port_ready_enabled ? "written" : "not yet written";
      $display("core reset %0d: released at cycle %0d, ports ready at cycles %0d and %0d with checks offered %0d%0d, enable %s",
               round, release_cycle, port_ready_cycle[0], port_ready_cycle[1], port_ready_offered[0],
               port_ready_offered[1], enable_text);
      if (!port_ready_offered[0] || !port_ready_offered[1])
        dac_tb_env::fail("no check was offered in the first cycle after the core reset");

      // every 2 TB block has lost its level-0 entry
      for (int block = 0; block < 32; block = block < 8 ? block + 1 : block + 23)
        for (int port = 0; port < 2; port++)
          dac_tb_env::push_request(port, request_at(WIDE_RID, {5'(block), 25'($urandom), 4'($urandom), 12'h020},
                                                    13'd32, 1'(port)));
      wait_answers();
      set_dt_base(world_dt_base, 1'b1);
      for (int i = 0; i < 5; i++)
        set_level0(i, level0_standard[i], 1'b0);
      set_level0(31, level0_standard[31], 1'b1);
      read_expect(12'h008);
      read_expect(12'h004);
      wait_answers();
      wait_ring_idle();
      settle_faults();

      // the range is writable again
      change = dac_tb_env::edit_begin();
      now = dac_tb_env::tables();
      now.poke(line_address(0, 0), rw(30'h0000, 30'h000F));
      dac_tb_env::edit_end();
      id = post_invalidate(INVALIDATE_DEVICE, {16'h0, device_rid[0]}, change);
      ring_wait(id);
    end
    level0_lost_at_reset();
    short_core_reset(0.3);
    short_core_reset(0.9);
    for (int edges = 1; edges <= 3; edges++)
      reset_under_read(edges);
    push_random(0, 300, 2);
    push_random(1, 300, 2);
    drain();
    $display("core resets: %0d ERROR reason 1 answers, %0d STATUS reads during the cache clear",
             dac_tb_env::reason1_answers, status_clear_reads);
    if (dac_tb_env::reason1_answers < 12)
      dac_tb_env::fail("requests written while the core was in reset were not all refused");
  endtask

  // a request for the input buffer of the node
  function automatic int post_buffered(bit [11:0] offset);
    if (offset == 12'h040)
      return post_fence();
    return dac_tb_env::ring_post(3'd0, node_address(offset), offset == 12'h004 ? 32'h1 : 32'($urandom) | 32'h1, 0);
  endfunction

  // Four FENCEs fill the list of the node, the first waiting for six checks
  // whose reads the fabric answers 400 cycles late, and two more requests
  // wait in its input buffer when rst_n falls for the given number of edges.
  // With in_reset set, the sixth request is written 60 cycles into the reset,
  // past the margin of the ring root, and is taken at ring_in then. With
  // stalled set, ring_out takes nothing from before the reset until well
  // after it. All six are answered ERROR reason 1, and the writes among them
  // leave the registers at their reset values.
  task automatic held_requests_reset(bit [11:0] fifth, bit [11:0] sixth, bit stalled, int edges, bit in_reset);
    string name = $sformatf("%0d-edge core reset, %03x and %03x buffered", edges, fifth, sixth);
    bit [11:0] offsets [6] = '{12'h040, 12'h040, 12'h040, 12'h040, fifth, sixth};
    bit [11:0] written [6] = '{12'h004, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028};
    int held [6];
    int later;
    int id;
    longint taken;
    longint start;
    if (stalled)
      name = {name, ", ring_out stalled"};
    if (in_reset)
      name = {name, ", the last taken in the reset"};

    // six checks that stay outstanding
    id = post_invalidate(INVALIDATE_ALL, 32'h0, 0);
    ring_wait(id);
    dac_tb_env::axi_latency_min = 400;
    dac_tb_env::axi_latency_max = 400;
    dac_tb_env::ring_gap_max = 0;
    push_random(0, 3, 0);
    push_random(1, 3, 0);
    wait_requests_sent();
    wait_cycles(20);

    // four in the list and the rest in the input buffer
    taken = dac_tb_env::node_requests;
    for (int i = 0; i < 4; i++)
      held[i] = post_fence();
    held[4] = post_buffered(fifth);
    if (!in_reset)
      held[5] = post_buffered(sixth);
    start = cycle;
    while ((dac_tb_env::ring_queue.size() > 0 || dac_tb_env::ring_sending) && cycle - start < 4000)
      @(posedge clk);
    wait_ring_cycles(20);
    if (dac_tb_env::node_requests - taken != (in_reset ? 5 : 6) || ring_in_ready != in_reset)
      dac_tb_env::fail($sformatf("%s: the node took %0d requests, ring_in_ready %b", name,
                                 dac_tb_env::node_requests - taken, ring_in_ready));
    for (int i = 0; i < (in_reset ? 5 : 6); i++)
      if (dac_tb_env::ring_state[held[i]] != dac_tb_env::RING_PENDING)
        dac_tb_env::fail($sformatf("%s: request %0d was answered before the reset", name, i));
    if (stalled)
      dac_tb_env::ring_out_ready_percent = 0;
    wait_ring_cycles(2);

    // rst_n low at exactly that many edges
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge clk);
      if (in_reset && edge_count == 60)
        held[5] = post_buffered(sixth);
    end
    #(0.3);
    rst_n = 1'b1;
    if (dac_tb_env::node_requests - taken != 6)
      dac_tb_env::fail($sformatf("%s: the node took %0d requests by the end of the reset", name,
                                 dac_tb_env::node_requests - taken));
    clear_requests();
    if (stalled) begin
      wait_ring_cycles(40);
      dac_tb_env::ring_out_ready_percent = 100;
    end

    // every request refused
    foreach (held[i]) begin
      ring_wait(held[i]);
      if (dac_tb_env::ring_answer_op[held[i]] != 3'd4 || dac_tb_env::ring_answer_data[held[i]] != 32'd1)
        dac_tb_env::fail($sformatf("%s: request %0d (%03x) was answered op %0d data %08x", name, i, offsets[i],
                                   dac_tb_env::ring_answer_op[held[i]], dac_tb_env::ring_answer_data[held[i]]));
    end

    // registers at their reset values
    dac_tb_env::axi_latency_min = 3;
    dac_tb_env::axi_latency_max = 14;
    foreach (written[i])
      read_expect(written[i]);

    // tables back, then checks and a fence as usual
    set_dt_base(world_dt_base, 1'b1);
    for (int i = 0; i < 5; i++)
      set_level0(i, level0_standard[i], 1'b0);
    set_level0(31, level0_standard[31], 1'b1);
    set_enable(1'b1);
    dac_tb_env::ring_gap_max = 2;
    push_random(0, 100, 2);
    push_random(1, 100, 2);
    later = post_fence();
    ring_wait(later);
    if (!ring_good(later))
      dac_tb_env::fail($sformatf("%s: a FENCE written after the reset was answered op %0d data %08x", name,
                                 dac_tb_env::ring_answer_op[later], dac_tb_env::ring_answer_data[later]));
    wait_answers();
    wait_ring_idle();
    settle_faults();
  endtask

  // requests held by the node at a core reset
  task automatic test_core_reset_held();
    longint refused = dac_tb_env::reason1_answers;
    held_requests_reset(12'h040, 12'h004, 1'b0, 4, 1'b0);
    held_requests_reset(12'h004, 12'h040, 1'b1, 4, 1'b0);
    held_requests_reset(12'h024, 12'h040, 1'b0, 1, 1'b0);
    held_requests_reset(12'h040, 12'h024, 1'b1, 20, 1'b0);
    held_requests_reset(12'h004, 12'h024, 1'b1, 4, 1'b0);
    held_requests_reset(12'h040, 12'h004, 1'b1, 150, 1'b1);
    push_random(0, 300, 2);
    push_random(1, 300, 2);
    drain();
    $display("requests held at a core reset: %0d ERROR reason 1 answers", dac_tb_env::reason1_answers - refused);
  endtask

  // Holds ring_rst_n low for exactly the given number of ring edges, then
  // high for the gap and low again for the second length, if any. A read of
  // ID is posted one edge into the last reset, so it reaches ring_in while
  // the ring is in reset and waits there.
  task automatic ring_pulses(output int id, input int first, input int gap = 0, input int second = 0);
    @(posedge ring_clk);
    #(1.1);
    if (dac_tb_env::trace)
      $display("%0.3f ring reset of %0d cycles, then %0d after %0d", $realtime, first, second, gap);
    ring_rst_n = 1'b0;
    if (second == 0)
      post_id_read(id);
    repeat (first) @(posedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b1;
    if (second > 0) begin
      repeat (gap) @(posedge ring_clk);
      #(1.1);
      ring_rst_n = 1'b0;
      post_id_read(id);
      repeat (second) @(posedge ring_clk);
      #(1.1);
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic post_id_read(output int id);
    @(posedge ring_clk);
    #(0.5);
    id = dac_tb_env::ring_post(3'd1, node_address(12'h000), 32'h0, 0);
  endtask

  // The read posted in the reset is answered with ID, or with ERROR reason 1
  // while the core is in reset too (the ring root judges when that is due).
  task automatic read_after_ring_reset(string name, int id, bit core_too = 1'b0);
    ring_wait(id);
    if (!dac_tb_env::ring_first_offered)
      dac_tb_env::fail($sformatf("%s: no request was offered in the first cycle after the ring reset", name));
    if (core_too && dac_tb_env::ring_state[id] == dac_tb_env::RING_ANSWERED && dac_tb_env::ring_answer_op[id] == 3'd4
        && dac_tb_env::ring_answer_data[id] == 32'd1)
      return;
    if (!ring_good(id) || dac_tb_env::ring_answer_data[id] != 32'h0DAC_0001)
      dac_tb_env::fail($sformatf("%s: the read of ID after the ring reset returned op %0d data %08x", name,
                                 dac_tb_env::ring_answer_op[id], dac_tb_env::ring_answer_data[id]));
  endtask

  // Short and back-to-back ring resets under traffic, each followed at once
  // by a read, with fault records, fences and reads in flight.
  task automatic short_ring_resets();
    int lengths [6] = '{1, 2, 3, 4, 6, 9};
    int id;
    dac_tb_env::ring_out_ready_percent = 90;
    dac_tb_env::ring_gap_max = 0;
    push_random(0, 400, 3);
    push_random(1, 400, 3);
    background = 1'b1;
    fork
      fence_loop(300, 900);
      register_loop(20, 60);
    join_none
    foreach (lengths[i]) begin
      wait_cycles($urandom_range(300, 100));
      ring_pulses(id, lengths[i]);
      read_after_ring_reset($sformatf("ring reset of %0d cycles", lengths[i]), id);
    end
    for (int gap = 1; gap <= 3; gap++) begin
      wait_cycles($urandom_range(300, 100));
      ring_pulses(id, gap, gap, 4 - gap);
      read_after_ring_reset($sformatf("ring resets of %0d and %0d cycles %0d apart", gap, 4 - gap, gap), id);
    end
    background = 1'b0;
    dac_tb_env::ring_gap_max = 2;
    wait_answers();
    wait_ring_idle();
    settle_faults();
  endtask

  // Core and ring resets that overlap: one inside the other, either first,
  // and both ending together. Checks keep coming throughout.
  task automatic overlapping_resets();
    int id;
    for (int round = 0; round < 4; round++) begin
      push_random(0, 150, 3);
      push_random(1, 150, 3);
      background = 1'b1;
      fork
        fence_loop(300, 900);
        register_loop(20, 60);
      join_none
      wait_cycles($urandom_range(400, 200));
      case (round)
        0: begin
          ring_rst_n = 1'b0;
          post_id_read(id);
          wait_ring_cycles(2);
          rst_n = 1'b0;
          wait_ring_cycles(6);
          ring_rst_n = 1'b1;
          wait_cycles(40);
          rst_n = 1'b1;
        end
        1: begin
          rst_n = 1'b0;
          wait_cycles(10);
          ring_rst_n = 1'b0;
          post_id_read(id);
          wait_cycles(30);
          rst_n = 1'b1;
          wait_ring_cycles(5);
          ring_rst_n = 1'b1;
        end
        2: begin
          rst_n = 1'b0;
          wait_cycles(5);
          ring_pulses(id, 2);
          wait_cycles(20);
          rst_n = 1'b1;
        end
        default: begin
          ring_rst_n = 1'b0;
          #(0.413);
          rst_n = 1'b0;
          post_id_read(id);
          wait_ring_cycles(7);
          ring_rst_n = 1'b1;
          rst_n = 1'b1;
        end
      endcase
      read_after_ring_reset($sformatf("overlapping resets %0d", round), id, 1'b1);
      background = 1'b0;
      set_dt_base(world_dt_base, 1'b1);
      for (int i = 0; i < 32; i++)
        if (level0_standard[i] != 46'h0 || i < 5)
          set_level0(i, level0_standard[i], 1'b1);
      set_enable(1'b1);
      read_expect(12'h004);
      read_expect(12'h008);
      wait_answers();
      wait_ring_idle();
      settle_faults();
    end
  endtask

  // ring reset alone
  task automatic test_ring_reset();
    int id;
    longint answered_before;
    for (int round = 0; round < 3; round++) begin
      dac_tb_env::ring_out_ready_percent = 90;
      push_random(0, 700, 3);
      push_random(1, 700, 3);
      background = 1'b1;
      fork
        fence_loop(100, 400);
        register_loop(30, 100);
        edit_loop(100, 300);
      join_none
      wait_cycles(400 + 300 * round);
      background = 1'b0;

      // reset at an uneven time, then a read held at ring_in across it
      #(0.133 * (round + 2));
      ring_rst_n = 1'b0;
      wait_ring_cycles(4);
      answered_before = dac_tb_env::answered[0] + dac_tb_env::answered[1];
      dac_tb_env::ring_queue.delete();
      id = dac_tb_env::ring_post(3'd1, node_address(12'h000), 32'h0, 0);
      wait_ring_cycles(40 + 20 * round);
      if (dac_tb_env::answered[0] + dac_tb_env::answered[1] == answered_before)
        $display("note: no check was answered during ring reset %0d", round);
      #(0.071);
      ring_rst_n = 1'b1;
      ring_wait(id);
      $display("ring reset %0d: first ring_in_ready at %0.3f ns with a request offered %0d", round,
               dac_tb_env::ring_first_ready, dac_tb_env::ring_first_offered);
      if (!dac_tb_env::ring_first_offered)
        dac_tb_env::fail("no request was offered in the first cycle after the ring reset");
      if (!ring_good(id) || dac_tb_env::ring_answer_data[id] != 32'h0DAC_0001)
        dac_tb_env::fail($sformatf("the read taken after ring reset %0d returned %08x", round,
                                   dac_tb_env::ring_answer_data[id]));

      // invalidates lost with the ring are written again
      id = post_invalidate(INVALIDATE_ALL, 32'h0, dac_tb_env::next_change - 1);
      ring_wait(id);
      read_expect(12'h004);
      read_expect(12'h010);
      wait_answers();
      wait_ring_idle();
      settle_faults();
    end
    short_ring_resets();
    overlapping_resets();
    dac_tb_env::ring_out_ready_percent = 100;
    push_random(0, 300, 3);
    push_random(1, 300, 3);
    drain();
  endtask

  // seeded random mix
  task automatic test_random();
    int id;
    for (int phase = 0; phase < 4; phase++) begin
      dac_tb_env::axi_latency_min = $urandom_range(4, 0);
      dac_tb_env::axi_latency_max = dac_tb_env::axi_latency_min + $urandom_range(20, 0);
      dac_tb_env::axi_gap_max = $urandom_range(3, 0);
      dac_tb_env::axi_arready_percent = $urandom_range(100, 20);
      dac_tb_env::axi_exokay_percent = $urandom_range(1, 0) * 20;
      for (int port = 0; port < 2; port++) begin
        dac_tb_env::rsp_ready_percent[port] = $urandom_range(100, 30);
        dac_tb_env::rsp_ready_burst[port] = $urandom_range(1, 0) * 20;
        dac_tb_env::valid_gap_max[port] = $urandom_range(2, 0);
      end
      dac_tb_env::ring_out_ready_percent = $urandom_range(100, 50);
      dac_tb_env::ring_gap_max = $urandom_range(4, 0);
      push_random(0, 450, 3);
      push_random(1, 450, 3);
      background = 1'b1;
      fork
        fence_loop(100, 800);
        register_loop(100, 400);
        edit_loop(50, 500);
      join_none
      wait_requests_sent();
      background = 1'b0;
      id = post_fence();
      wait_answers();
    end
    dac_tb_env::valid_gap_max = '{0, 0};
    drain();
  endtask

  // verdict and figures
  task automatic finish_bench();
    longint window_cycles;
    $display("checks: %0d and %0d accepted, %0d and %0d answered, %0d dropped by resets, %0d with two possible verdicts",
             dac_tb_env::accepted[0], dac_tb_env::accepted[1], dac_tb_env::answered[0], dac_tb_env::answered[1],
             dac_tb_env::dropped, dac_tb_env::ambiguous);
    for (int i = 0; i < 16; i++)
      if (dac_tb_env::verdict_count[i] > 0)
        $display("  %-12s %0d", dac_ref_model::fault_name(4'(i)), dac_tb_env::verdict_count[i]);
    $display("axi: %0d reads, %0d failed; ring: %0d fault packets, %0d fences done, at most %0d requests held; %0d core resets",
             dac_tb_env::axi_reads, dac_tb_env::axi_error_reads, dac_tb_env::fault_packets, dac_tb_env::fences_done,
             dac_tb_env::ring_most_pending, core_resets);
    if (dac_tb_env::outstanding_count() > 0)
      dac_tb_env::fail($sformatf("%0d checks never answered", dac_tb_env::outstanding_count()));
    if (test_name == "workload") begin
      $display("FIGURE hit_checks_per_kcycle %0d", dac_tb_env::window_accepts);
      $display("FIGURE hit_latency_cycles %0d", dac_tb_env::hit_latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (dac_tb_env::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", dac_tb_env::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    string tests [$];
    int first = 0;
    void'($value$plusargs("test=%s", test_name));
    dac_tb_env::trace = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", dac_tb_env::error_limit));
    if ($value$plusargs("seed=%d", seed))
      dac_tb_env::node_id = 4'(seed * 7 + 3);
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %0.3f ns, ring node %0d", test_name, seed, core_period,
             dac_tb_env::node_id);
    if (dac_ref_cases::run() != 0)
      dac_tb_env::fail("the reference model fails its own cases");

    // A run may name several tests, separated by commas, which run in turn.
    // Sign-off takes at most twelve runs of the bench.
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    start_up(tests[0] == "core_reset" ? 46'h0 : DT_BASE_STANDARD);
    foreach (tests[i])
      case (tests[i])
        "workload": test_workload();
        "backpressure": test_backpressure();
        "misses": test_misses();
        "invalidates": test_invalidates();
        "base_move": test_base_move();
        "fences": test_fences();
        "errors": test_errors();
        "floods": test_floods();
        "core_reset": test_core_reset();
        "core_reset_held": test_core_reset_held();
        "ring_reset": test_ring_reset();
        "random": test_random();
        default: dac_tb_env::fail($sformatf("unknown test %s", tests[i]));
      endcase
    finish_bench();
  end

endmodule
