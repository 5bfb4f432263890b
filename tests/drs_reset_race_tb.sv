// A reset of one domain against a capture in the other, in a four-state simulation of the RTL

`timescale 1ns/1ps

// Three copies of the block run on the same pins. When a net that crosses into
// the other domain changes between two edges of the clock that captures it, the
// net is unknown in dut, keeps its old value in old_lane and takes its new one
// at once in new_lane, up to that edge. A register whose value then differs
// between the copies, or is unknown in dut, is set unknown in all three. The
// copies are needed because an unknown if condition takes the else branch and
// would hide a register that in silicon could take either value.

// one crossing, watched in new_lane
`define CROSSING(NAME, PATH, CLOCK, ARMED, LAST_EDGE, SETTLE) \
  logic NAME; \
  initial forever begin \
    NAME = new_lane.PATH; \
    @(new_lane.PATH); \
    if (ARMED && $realtime != LAST_EDGE) begin \
      windows++; \
      open_windows++; \
      if (windows <= 8) $display("%0t ps: %s changes between edges of %s", $time, `"PATH`", `"CLOCK`"); \
      force dut.PATH = 1'bx; \
      force old_lane.PATH = NAME; \
      @(posedge CLOCK); \
      #(SETTLE_DELAY); \
      SETTLE(); \
      release dut.PATH; \
      release old_lane.PATH; \
      open_windows--; \
    end \
  end

// one register, made alike in the three copies
`define SETTLE_REGISTER(PATH) begin \
  settled = blend(64'(dut.PATH), 64'(old_lane.PATH), 64'(new_lane.PATH)); \
  if (settled !== 64'(dut.PATH) || settled !== 64'(old_lane.PATH) || settled !== 64'(new_lane.PATH)) begin \
    split_registers++; \
    $display("%0t ps: %s differs between the copies and is now %h", $time, `"PATH`", type(dut.PATH)'(settled)); \
  end \
  force dut.PATH = type(dut.PATH)'(settled); \
  force old_lane.PATH = type(dut.PATH)'(settled); \
  force new_lane.PATH = type(dut.PATH)'(settled); \
  release dut.PATH; \
  release old_lane.PATH; \
  release new_lane.PATH; \
end

module drs_reset_race_tb;

  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 3.7;
  localparam real RESET_LENGTH = 250.0;
  localparam real SETTLE_DELAY = 0.001;
  localparam logic [19:0] NOW = 20'h0_0400;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_SEED_DELAY = 16'h0002;
  localparam logic [15:0] REG_SEED_JITTER = 16'h0003;
  localparam logic [15:0] REG_COUNTER = 16'h0010;
  localparam logic [15:0] REG_PROFILE_COUNTER = 16'h0020;
  localparam logic [15:0] REG_PROFILE = 16'h0040;
  localparam logic [15:0] REG_CDF = 16'h0400;

  localparam logic [31:0] BLOCK_ID = 32'h0D5C_0001;
  localparam logic [31:0] DELAY_SEED = 32'h2545_F491;
  localparam logic [31:0] JITTER_SEED = 32'h9E37_79B9;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] SERVED = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  real core_period = 12.82;
  string race = "core_write";
  string edge_name = "wait";
  int offset_ps = 300;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  int errors = 0;
  bit checking = 0;

  // The run ends at the twentieth error, since an unknown frame register can hold the ring for good.
  function automatic void fail(string text);
    errors++;
    $display("error: %0t ps: %s", $time, text);
    if (errors >= 20) finish_race();
  endfunction

  // pins
  logic desc_valid = 0;
  logic [63:0] desc_data = '0;
  logic head_valid = 0;
  logic [9:0] head_flow = '0;
  logic ring_in_valid = 0;
  logic [55:0] ring_in_data = '0;

  typedef struct packed {
    logic        desc_ready;
    logic        tag_valid;
    logic        head_ready;
    logic        rel_valid;
    logic [9:0]  rel_flow;
    logic        ring_in_ready;
    logic        ring_out_valid;
    logic [55:0] ring_out_data;
  } outputs_t;

  wire outputs_t out_dut;
  wire outputs_t out_old;
  wire outputs_t out_new;
  wire [83:0] tag_data [3];
  wire [7:0] scan_out [3];

  drs_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc_valid(desc_valid),
    .desc_ready(out_dut.desc_ready),
    .desc_data(desc_data),
    .desc_now(NOW),
    .tag_valid(out_dut.tag_valid),
    .tag_ready(1'b1),
    .tag_data(tag_data[0]),
    .head_valid(head_valid),
    .head_ready(out_dut.head_ready),
    .head_flow(head_flow),
    .head_time(NOW),
    .rel_valid(out_dut.rel_valid),
    .rel_ready(1'b1),
    .rel_flow(out_dut.rel_flow),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(out_dut.ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(out_dut.ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(out_dut.ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out[0])
  );

  drs_top old_lane (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc_valid(desc_valid),
    .desc_ready(out_old.desc_ready),
    .desc_data(desc_data),
    .desc_now(NOW),
    .tag_valid(out_old.tag_valid),
    .tag_ready(1'b1),
    .tag_data(tag_data[1]),
    .head_valid(head_valid),
    .head_ready(out_old.head_ready),
    .head_flow(head_flow),
    .head_time(NOW),
    .rel_valid(out_old.rel_valid),
    .rel_ready(1'b1),
    .rel_flow(out_old.rel_flow),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(out_old.ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(out_old.ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(out_old.ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out[1])
  );

  drs_top new_lane (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc_valid(desc_valid),
    .desc_ready(out_new.desc_ready),
    .desc_data(desc_data),
    .desc_now(NOW),
    .tag_valid(out_new.tag_valid),
    .tag_ready(1'b1),
    .tag_data(tag_data[2]),
    .head_valid(head_valid),
    .head_ready(out_new.head_ready),
    .head_flow(head_flow),
    .head_time(NOW),
    .rel_valid(out_new.rel_valid),
    .rel_ready(1'b1),
    .rel_flow(out_new.rel_flow),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(out_new.ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(out_new.ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(out_new.ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out[2])
  );

  // clocks
  initial begin
    void'($value$plusargs("race=%s", race));
    void'($value$plusargs("edge=%s", edge_name));
    void'($value$plusargs("offset_ps=%d", offset_ps));
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  realtime core_edge = -1;
  realtime ring_edge = -1;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_ring) ring_edge = $realtime;

  // crossings
  bit watch_ring = 0;
  bit watch_core = 0;
  int windows = 0;
  int open_windows = 0;
  int split_registers = 0;
  logic [63:0] settled;

  function automatic logic [63:0] blend(logic [63:0] unknown, logic [63:0] held, logic [63:0] taken);
    logic [63:0] value;
    for (int i = 0; i < 64; i++)
      value[i] = (unknown[i] === held[i] && held[i] === taken[i]) ? held[i] : 1'bx;
    return value;
  endfunction

  // flops and gated registers of the ring node that take the core reset's effect
  task automatic settle_ring();
    `SETTLE_REGISTER(u_ring.frame_full)
    `SETTLE_REGISTER(u_ring.frame_claimed)
    `SETTLE_REGISTER(u_ring.frame_hop)
    `SETTLE_REGISTER(u_ring.frame_opcode)
    `SETTLE_REGISTER(u_ring.frame_status)
    `SETTLE_REGISTER(u_ring.frame_address)
    `SETTLE_REGISTER(u_ring.frame_data)
    `SETTLE_REGISTER(u_ring.u_bridge.request)
    `SETTLE_REGISTER(u_ring.u_bridge.held_write)
    `SETTLE_REGISTER(u_ring.u_bridge.held_address)
    `SETTLE_REGISTER(u_ring.u_bridge.held_data)
  endtask

  // Profile words 4 to 7 are absent from D4, so they are judged by their read-back alone.
  task automatic settle_core();
    `SETTLE_REGISTER(u_regs.state)
    `SETTLE_REGISTER(u_regs.register_error)
    `SETTLE_REGISTER(u_regs.register_read_data)
    `SETTLE_REGISTER(u_regs.overdue_seen)
    `SETTLE_REGISTER(u_regs.g_profile[0].g_word.word)
    `SETTLE_REGISTER(u_regs.g_profile[1].g_word.word)
    `SETTLE_REGISTER(u_regs.g_profile[2].g_word.word)
    `SETTLE_REGISTER(u_regs.g_profile[3].g_word.word)
    `SETTLE_REGISTER(u_regs.g_counter[0].count)
    `SETTLE_REGISTER(u_regs.g_counter[1].count)
    `SETTLE_REGISTER(u_regs.g_counter[2].count)
    `SETTLE_REGISTER(u_regs.g_counter[3].count)
    `SETTLE_REGISTER(u_regs.g_counter[4].count)
    `SETTLE_REGISTER(u_regs.g_counter[5].count)
    `SETTLE_REGISTER(u_regs.g_counter[6].count)
    `SETTLE_REGISTER(u_regs.g_counter[7].count)
    `SETTLE_REGISTER(u_regs.g_profile_counter[0].g_count.count)
    `SETTLE_REGISTER(u_regs.g_profile_counter[1].g_count.count)
    `SETTLE_REGISTER(u_regs.g_profile_counter[2].g_count.count)
    `SETTLE_REGISTER(u_regs.g_profile_counter[3].g_count.count)
    `SETTLE_REGISTER(u_delay.u_lfsr.state)
    `SETTLE_REGISTER(u_jitter.u_lfsr.state)
    `SETTLE_REGISTER(u_ring.u_bridge.accessing)
    `SETTLE_REGISTER(u_ring.u_bridge.acknowledge)
    `SETTLE_REGISTER(u_ring.u_bridge.register_write)
    `SETTLE_REGISTER(u_ring.u_bridge.register_address)
    `SETTLE_REGISTER(u_ring.u_bridge.register_write_data)
    `SETTLE_REGISTER(u_ring.u_bridge.answer_data)
    `SETTLE_REGISTER(u_ring.u_bridge.answer_error)
  endtask

  // The core reset reaches the node's refuse logic and the ring half of the
  // bridge, whose request and acknowledge the node sees as idle and answer.
  // Nets into a two-flop synchronizer are left alone.
  `CROSSING(core_reset_before, u_ring.core_reset_ring_n, clk_ring, watch_ring, ring_edge, settle_ring)
  `CROSSING(idle_before, u_ring.u_bridge.idle, clk_ring, watch_ring, ring_edge, settle_ring)
  `CROSSING(answer_before, u_ring.u_bridge.answer, clk_ring, watch_ring, ring_edge, settle_ring)

  // The ring reset reaches the register unit and the gates of the core half of the bridge.
  `CROSSING(request_before, u_ring.u_bridge.register_request, clk_core, watch_core, core_edge, settle_core)
  `CROSSING(take_before, u_ring.u_bridge.take, clk_core, watch_core, core_edge, settle_core)
  `CROSSING(finish_before, u_ring.u_bridge.finish, clk_core, watch_core, core_edge, settle_core)

  // outputs known, and alike in the copies outside a window
  always @(negedge clk_ring) begin
    if (checking) begin
      if ($isunknown({out_dut.ring_in_ready, out_dut.ring_out_valid}))
        fail($sformatf("ring_in_ready %b ring_out_valid %b", out_dut.ring_in_ready, out_dut.ring_out_valid));
      else if (out_dut.ring_out_valid && $isunknown(out_dut.ring_out_data))
        fail($sformatf("ring_out_data %h while ring_out_valid", out_dut.ring_out_data));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({out_dut.desc_ready, out_dut.tag_valid, out_dut.head_ready, out_dut.rel_valid}))
        fail($sformatf("desc_ready %b tag_valid %b head_ready %b rel_valid %b",
                       out_dut.desc_ready, out_dut.tag_valid, out_dut.head_ready, out_dut.rel_valid));
      if (open_windows == 0 && (out_dut !== out_old || out_dut !== out_new))
        fail($sformatf("the copies' outputs differ: %h, %h, %h", out_dut, out_old, out_new));
    end
  end

  // register ring master
  // Frames are driven and sampled at the falling edge of clk_ring.
  task automatic ring_send(logic [1:0] opcode, logic [15:0] address, logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1;
    ring_in_data = {4'd0, opcode, 2'd0, address, data};
    while (out_dut.ring_in_ready !== 1) @(negedge clk_ring);
    @(negedge clk_ring);
    ring_in_valid = 0;
  endtask

  task automatic ring_take(output logic [55:0] frame, output bit seen, input int limit = 40);
    int waited = 0;
    while (out_dut.ring_out_valid !== 1 && waited < limit) begin
      @(negedge clk_ring);
      waited++;
    end
    seen = out_dut.ring_out_valid === 1;
    frame = out_dut.ring_out_data;
    @(negedge clk_ring);
  endtask

  task automatic ring_access(logic [1:0] opcode, logic [15:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    logic [55:0] frame;
    bit seen;
    ring_send(opcode, address, data);
    ring_take(frame, seen);
    if (!seen) begin
      fail($sformatf("no answer to %s of %h", opcode == OP_WRITE ? "a write" : "a read", address));
      status = 'x;
      value = 'x;
    end else begin
      status = frame[49:48];
      value = frame[31:0];
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = SERVED);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(OP_WRITE, address, data, status, value);
    if (status !== expected) fail($sformatf("write of %h to %h: status %b, expected %0d", data, address, status, expected));
  endtask

  // expected read-back
  int profiles = 8;
  logic [15:0] addresses[$];
  logic [31:0] expected_value[logic [15:0]];
  logic [1:0] expected_status[logic [15:0]];
  logic [31:0] other_value[logic [15:0]];

  task automatic expect_register(logic [15:0] address, logic [31:0] value, bit present = 1);
    if (!expected_value.exists(address)) addresses.push_back(address);
    expected_value[address] = present ? value : 0;
    expected_status[address] = present ? SERVED : ERROR;
    other_value.delete(address);
  endtask

  task automatic check_registers(string when);
    int checked = 0;
    foreach (addresses[i]) begin
      logic [15:0] address = addresses[i];
      logic [1:0] status;
      logic [31:0] value;
      ring_access(OP_READ, address, 0, status, value);
      checked++;
      if ($isunknown({status, value}))
        fail($sformatf("%s: register %h reads %h with status %b", when, address, value, status));
      else if (status != expected_status[address])
        fail($sformatf("%s: register %h answers with status %0d, expected %0d", when, address, status, expected_status[address]));
      else if (value != expected_value[address] && !(other_value.exists(address) && value == other_value[address]))
        fail($sformatf("%s: register %h reads %h, expected %h%s", when, address, value, expected_value[address],
                       other_value.exists(address) ? $sformatf(" or %h", other_value[address]) : ""));
    end
    $display("%s: %0d registers and table rows read back", when, checked);
  endtask

  // stand-ins for the parser and the buffer manager: flow 0 only, which is counted and dropped
  task automatic count_some(int descriptors, int heads);
    repeat (descriptors) begin
      @(negedge clk_core);
      desc_valid = 1;
      desc_data = {NOW, 14'd64, 3'd0, 10'd0, 17'd5};
      @(posedge clk_core);
      while (out_dut.desc_ready !== 1) @(posedge clk_core);
    end
    @(negedge clk_core);
    desc_valid = 0;
    repeat (heads) begin
      @(negedge clk_core);
      head_valid = 1;
      head_flow = 0;
      @(posedge clk_core);
      while (out_dut.head_ready !== 1) @(posedge clk_core);
    end
    @(negedge clk_core);
    head_valid = 0;
    repeat (20) @(negedge clk_core);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (out_dut.head_ready !== 1 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 1000) fail("head_ready never rose after the core reset");
    repeat (8) @(negedge clk_core);
  endtask

  // set-up
  logic [31:0] profile_value[8];

  task automatic start();
    logic [1:0] status;
    logic [31:0] value;
    rst_core_n = 0;
    rst_ring_n = 0;
    #(2 * RESET_LENGTH);
    rst_ring_n = 1;
    rst_core_n = 1;
    wait_ready();
    checking = 1;

    ring_access(OP_READ, REG_PROFILE + 4, 0, status, value);
    profiles = status === ERROR ? 4 : 8;

    for (int p = 0; p < 8; p++) begin
      profile_value[p] = 32'h000A_AAAA ^ (32'h0000_1111 * p);
      ring_write(REG_PROFILE + 16'(p), profile_value[p], p < profiles ? SERVED : ERROR);
      expect_register(REG_PROFILE + 16'(p), profile_value[p], p < profiles);
    end
    ring_write(REG_SEED_DELAY, 32'h1357_9BDF);
    ring_write(REG_SEED_JITTER, 32'h2468_ACE0);

    // two table rows of each profile, and rows 66 to 68 of profile 0 around the one that PROFILE[3]'s address names
    for (int p = 0; p < profiles; p++) begin
      for (int point = 2; point < 70; point += 64) begin
        logic [15:0] row = 16'(p * 128 + point);
        ring_write(REG_CDF + row, 32'h1_0000 + 32'(row) * 7);
        expect_register(REG_CDF + row, 32'h1_0000 + 32'(row) * 7);
      end
    end
    for (int point = 66; point < 69; point++) begin
      ring_write(REG_CDF + 16'(point), 32'h2_5A00 + 32'(point));
      expect_register(REG_CDF + 16'(point), 32'h2_5A00 + 32'(point));
    end

    count_some(5, 3);
    record_live();
    check_registers("before the reset");
  endtask

  // registers whose value is taken from the block once the set-up is done
  task automatic record_live();
    logic [1:0] status;
    logic [31:0] value;
    logic [15:0] live[$];
    live = '{REG_ID, REG_STATUS, REG_SEED_DELAY, REG_SEED_JITTER};
    for (int i = 0; i < 8; i++) live.push_back(REG_COUNTER + 16'(i));
    for (int p = 0; p < 8; p++) live.push_back(REG_PROFILE_COUNTER + 16'(p));
    foreach (live[i]) begin
      ring_access(OP_READ, live[i], 0, status, value);
      expect_register(live[i], value, status !== ERROR);
    end
    if (expected_value[REG_ID] !== BLOCK_ID) fail($sformatf("ID reads %h", expected_value[REG_ID]));
    if (expected_value[REG_COUNTER] !== 5 || expected_value[REG_COUNTER + 4] !== 3)
      fail($sformatf("CNT_DESC %0d and CNT_HEAD %0d, expected 5 and 3",
                     expected_value[REG_COUNTER], expected_value[REG_COUNTER + 4]));
  endtask

  // what the core reset leaves: profiles disabled, seeds and counters at reset, tables kept
  task automatic expect_core_reset();
    for (int p = 0; p < 8; p++) expect_register(REG_PROFILE + 16'(p), 0, p < profiles);
    for (int i = 0; i < 8; i++) expect_register(REG_COUNTER + 16'(i), 0);
    for (int p = 0; p < 8; p++) expect_register(REG_PROFILE_COUNTER + 16'(p), 0, p < profiles);
    expect_register(REG_SEED_DELAY, DELAY_SEED);
    expect_register(REG_SEED_JITTER, JITTER_SEED);
    expect_register(REG_STATUS, 0);
  endtask

  // The reset pin falls offset_ps before the clock edge that follows the named event by count periods.
  task automatic fall_before(string which, realtime event_time, int count, real period);
    realtime target = event_time + count * period - offset_ps / 1000.0;
    if (target <= $realtime) begin
      fail($sformatf("%s edge is past", edge_name));
      return;
    end
    #(target - $realtime);
    $display("%0t ps: %s falls %0d ps before a %s edge", $time, which,
             offset_ps, which == "rst_core_n" ? "clk_ring" : "clk_core");
    if (which == "rst_core_n") rst_core_n = 0;
    else rst_ring_n = 0;
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_ring_n = 1;
  endtask

  // a claimed ring access against rst_core_n alone
  task automatic core_reset_race(logic [1:0] opcode);
    logic [55:0] frame;
    logic [31:0] sent = opcode == OP_WRITE ? 32'h0015_5555 : 32'h0;
    logic [15:0] address = REG_PROFILE + 2;
    bit seen;
    watch_ring = 1;
    fork
      begin
        ring_send(opcode, address, sent);
        ring_take(frame, seen);
      end
      begin
        realtime event_time;
        case (edge_name)
          "claim": @(posedge dut.u_ring.frame_claimed);
          "wait": @(posedge dut.u_ring.u_bridge.request);
          "ack": @(posedge dut.u_ring.u_bridge.u_acknowledge_sync.stage1);
          "answer": @(posedge dut.u_ring.u_bridge.acknowledge_seen);
          default: fail($sformatf("no edge %s for %s", edge_name, race));
        endcase
        event_time = $realtime;
        fall_before("rst_core_n", event_time, 1, RING_PERIOD);
      end
    join

    if (!seen) begin
      fail("the claimed frame never came back");
    end else begin
      $display("claimed frame %h came back as %h", {4'd0, opcode, 2'd0, address, sent}, frame);
      if ($isunknown(frame))
        fail($sformatf("claimed frame came back as %h", frame));
      else if (frame[55:52] != 0 || frame[51:50] != opcode || frame[47:32] != address)
        fail($sformatf("claimed frame came back as %h", frame));
      else if (frame[49:48] == SERVED) begin
        if (frame[31:0] != (opcode == OP_WRITE ? sent : profile_value[2]))
          fail($sformatf("frame served with data %h", frame[31:0]));
      end else if (frame[49:48] == ERROR) begin
        if (frame[31:0] != sent) fail($sformatf("refused frame came back with data %h, sent %h", frame[31:0], sent));
      end else
        fail($sformatf("claimed frame left with status %0d", frame[49:48]));
    end

    wait_ready();
    expect_core_reset();
    check_registers("after the core reset");
  endtask

  // a ring write to PROFILE[3] in flight against rst_ring_n alone
  task automatic ring_reset_race();
    logic [31:0] written = 32'h0015_5555;
    int count;
    watch_core = 1;
    case (edge_name)
      "copy": count = 1;
      "take": count = 2;
      "done": count = 3;
      default: fail($sformatf("no edge %s for %s", edge_name, race));
    endcase
    fork
      ring_send(OP_WRITE, REG_PROFILE + 3, written);
      begin
        realtime event_time;
        @(posedge dut.u_ring.u_bridge.request_seen);
        event_time = $realtime;
        fall_before("rst_ring_n", event_time, count, core_period);
      end
    join

    // The frame is lost with the ring reset. The write counts whole or not at all.
    repeat (20) @(negedge clk_ring);
    other_value[REG_PROFILE + 3] = written & 32'h001F_FFFF;
    check_registers("after the ring reset");
  endtask

  // watchdog
  initial begin
    #(2_000_000);
    fail("watchdog: still running after 2 ms");
    finish_race();
  end

  function automatic void finish_race();
    $display("%s at %s -%0d ps: %0d windows, %0d registers split, %0d errors",
             race, edge_name, offset_ps, windows, split_registers, errors);
    if (errors == 0) $display("RESET RACE PASS");
    else $display("RESET RACE FAIL");
    $finish;
  endfunction

  initial begin
    start();
    case (race)
      "core_write": core_reset_race(OP_WRITE);
      "core_read": core_reset_race(OP_READ);
      "ring_write": ring_reset_race();
      default: fail($sformatf("no race %s", race));
    endcase
    finish_race();
  end

endmodule
