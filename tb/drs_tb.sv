// boryeong-drs self-checking testbench; +test=NAME picks the run

`timescale 1ns/1ps

module drs_tb;
  import drs_bench_pkg::*;

  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 3.701;
  localparam real RESET_LENGTH = 200.0;
  localparam int SWEEP_MIN = 512;
  localparam int SWEEP_MAX = 540;

  // table rows of the reset and ring tests, 1000 and 700 with eight profiles
  localparam int RESET_ROW = PROFILES * 128 - 24;
  localparam int SATURATED_ROW = 700 % (PROFILES * 128);

  // case file records
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int NOW = 3;
  localparam int DESC = 4;
  localparam int HEAD = 5;
  localparam int RELEASE = 6;
  localparam int EXPECT_RELEASE = 7;
  localparam int EXPECT_READY = 8;
  localparam int DRAIN = 9;
  localparam int MARK = 10;
  localparam int SUM = 11;
  localparam int SUM_SQUARES = 12;
  localparam int HISTOGRAM = 13;
  localparam int END = 15;

  typedef enum int {NOW_HOLD, NOW_REAL, NOW_RAMP} now_mode_t;

  real period_ns = 12.82;
  string test_name = "workload";
  int seed = 1;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  longint cycle = 0;
  logic [19:0] desc_now = 0;

  logic desc_valid;
  logic desc_ready;
  logic [63:0] desc_data;
  logic tag_valid;
  logic tag_ready;
  logic [83:0] tag_data;
  logic head_valid;
  logic head_ready;
  logic [9:0] head_flow;
  logic [19:0] head_time;
  logic rel_valid;
  logic rel_ready;
  logic [9:0] rel_flow;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [55:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [55:0] ring_out_data;
  logic [7:0] scan_out;

  drs_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_now(desc_now),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_data(tag_data),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_flow(head_flow),
    .head_time(head_time),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_flow(rel_flow),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  drs_tb_parser u_parser (
    .clk(clk_core),
    .now(desc_now),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data)
  );

  drs_tb_model u_model (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .cycle(cycle),
    .now(desc_now),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_data(tag_data)
  );

  drs_tb_buffer u_buffer (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .cycle(cycle),
    .now(desc_now),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_data(tag_data),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_flow(head_flow),
    .head_time(head_time),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_flow(rel_flow)
  );

  drs_tb_ring u_ring (
    .clk(clk_ring),
    .rst_ring_n(rst_ring_n),
    .core_cycle(cycle),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // parser time base
  now_mode_t now_mode = NOW_HOLD;
  logic [19:0] now_target = 0;
  int now_step = 16;
  longint tick_fraction = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    case (now_mode)
      NOW_REAL: begin
        // 256 ns ticks from the clock period, kept in picoseconds
        tick_fraction += longint'(period_ns * 1000.0 + 0.5);
        if (tick_fraction >= 256000) begin
          tick_fraction -= 256000;
          desc_now <= desc_now + 1;
        end
      end
      NOW_RAMP: begin
        automatic int gap = signed20(now_target - desc_now);
        if (gap > 0) desc_now <= desc_now + 20'(gap < now_step ? gap : now_step);
      end
      default: ;
    endcase
  end

  // checks that run every cycle
  int errors = 0;
  longint watchdog_cycles = 200000;
  longint core_released = -1;
  bit check_sweep_end = 1;
  bit check_reset = 0;
  bit sweep_ended = 0;
  bit desc_ready_seen = 0;
  bit head_ready_seen = 0;
  bit ready_watch = 0;
  bit trace_ready = 0;
  logic ready_last = 0;
  logic ready_level = 1;

  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
    if (!rst_core_n) begin
      core_released = -1;
      sweep_ended = 0;
      desc_ready_seen = 0;
      head_ready_seen = 0;
      if (check_reset && desc_ready) fail("desc_ready high in core reset");
    end else begin
      if (core_released < 0) core_released = cycle;
      if (cycle - core_released <= SWEEP_MIN && (desc_ready || head_ready || tag_valid || rel_valid))
        fail($sformatf("port active %0d cycles after core reset, inside the sweep", cycle - core_released));
      // desc_ready may stand high for one cycle of each slot only
      if (desc_ready) desc_ready_seen = 1;
      if (head_ready) head_ready_seen = 1;
      if (!sweep_ended && desc_ready_seen && head_ready_seen) begin
        sweep_ended = 1;
        if (check_sweep_end && cycle - core_released > SWEEP_MAX + 1)
          fail($sformatf("desc_ready and head_ready rose %0d cycles after core reset, later than %0d",
                         cycle - core_released - 1, SWEEP_MAX));
      end
    end
    if (trace_ready && desc_ready !== ready_last)
      $display("desc_ready %0d at cycle %0d, now %0d, sched %0d", desc_ready, cycle, desc_now, u_buffer.sched);
    ready_last = desc_ready;
    if (ready_watch && rst_core_n && desc_ready !== ready_level)
      fail($sformatf("desc_ready %0d, expected %0d", desc_ready, ready_level));
  end

  // small helpers
  logic [31:0] random_state = 32'h9;

  function automatic int next_random(int bound);
    random_state = scramble(random_state);
    return bound <= 1 ? 0 : int'(random_state % bound);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic move_now(logic [19:0] target, int step = 16);
    if (signed20(target - desc_now) < 0) begin
      fail($sformatf("now %0d is already past %0d; the parser's time never runs back", desc_now, target));
      return;
    end
    now_step = step;
    u_buffer.now_step_limit = step;
    now_target = target;
    now_mode = NOW_RAMP;
    while (desc_now != target) @(posedge clk_core);
    now_mode = NOW_HOLD;
  endtask

  task automatic real_time();
    u_buffer.now_step_limit = 1;
    tick_fraction = 0;
    now_mode = NOW_REAL;
  endtask

  // every descriptor offered is taken and tagged
  task automatic settle(int limit = 20000);
    int waited = 0;
    while ((!u_parser.idle() || u_model.outstanding() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail($sformatf("descriptors still outstanding after %0d cycles", limit));
    wait_cycles(8);
    u_model.drop_flow0();
  endtask

  // every packet released, with now moving as fast as allowed
  task automatic drain(int limit, int step = 16);
    int waited = 0;
    now_step = step;
    u_buffer.now_step_limit = step;
    while (!(u_buffer.idle() && u_parser.idle() && u_model.outstanding() == 0) && waited < limit) begin
      now_target = desc_now + 20'(step * 4);
      now_mode = NOW_RAMP;
      @(posedge clk_core);
      waited++;
    end
    now_mode = NOW_HOLD;
    if (waited >= limit)
      fail($sformatf("%0d packets and %0d heads still in the block after %0d cycles",
                     u_buffer.queued(), u_buffer.held_list.size(), limit));
    wait_cycles(4);
  endtask

  // ring accesses
  task automatic ring_access(logic [1:0] opcode, logic [15:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value, output bit lost);
    logic [55:0] response;
    int id = u_ring.post(frame(4'd0, opcode, FRAME_REQUEST, address, data));
    u_ring.wait_result(id, 400, response, lost);
    status = response[49:48];
    value = response[31:0];
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic [1:0] expect_status = FRAME_SERVED);
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    u_model.change_begin(address, data);
    ring_access(OP_WRITE, address, data, status, value, lost);
    u_model.change_end(address, !lost && status == FRAME_SERVED);
    if (lost || status != expect_status)
      fail($sformatf("write %h to %h: status %0d, expected %0d", data, address, status, expect_status));
    if (!lost && status == FRAME_SERVED) u_model.write_register(address, data);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] value, input logic [1:0] expect_status = FRAME_SERVED);
    logic [1:0] status;
    bit lost;
    ring_access(OP_READ, address, 0, status, value, lost);
    if (lost || status != expect_status)
      fail($sformatf("read of %h: status %0d, expected %0d", address, status, expect_status));
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h %s reads %h, expected %h", address, what, value, expected));
  endtask

  // an unmapped address: error and data 0
  task automatic check_absent(logic [15:0] address);
    logic [31:0] value;
    ring_read(address, value, FRAME_ERROR);
    if (value !== 0) fail($sformatf("unmapped register %h reads %h with its error, expected 0", address, value));
  endtask

  task automatic check_count(logic [15:0] address, longint low, longint high, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // counters and seeds against the models, with the block idle
  task automatic check_counters();
    check_count(REG_CNT_DESC, u_model.count_desc, u_model.count_desc, "CNT_DESC");
    check_count(REG_CNT_DESC_FLOW0, u_model.count_desc_flow0, u_model.count_desc_flow0, "CNT_DESC_FLOW0");
    check_count(REG_CNT_AGE_CLAMP, u_model.count_age_low, u_model.count_age_high, "CNT_AGE_CLAMP");
    check_count(REG_CNT_ORDER_CLAMP, u_model.count_order_low, u_model.count_order_high, "CNT_ORDER_CLAMP");
    check_count(REG_CNT_TAG, u_model.count_tag, u_model.count_tag, "CNT_TAG");
    check_count(REG_CNT_HEAD, u_buffer.count_head, u_buffer.count_head, "CNT_HEAD");
    check_count(REG_CNT_HEAD_FLOW0, u_buffer.count_head_flow0, u_buffer.count_head_flow0, "CNT_HEAD_FLOW0");
    check_count(REG_CNT_RELEASE, u_buffer.count_release, u_buffer.count_release, "CNT_RELEASE");
    for (int p = 0; p < PROFILES; p++)
      check_count(REG_CNT_PROFILE + 16'(p), u_model.count_profile[p], u_model.count_profile[p], $sformatf("CNT_PROFILE[%0d]", p));
    for (int p = PROFILES; p < 8; p++) check_absent(REG_CNT_PROFILE + 16'(p));
    check_register(REG_SEED_DELAY, u_model.delay_state, "(delay LFSR)");
    check_register(REG_SEED_JITTER, u_model.jitter_state, "(jitter LFSR)");
  endtask

  // Release counts kept by the buffer model start from the last core reset, as the block's do.
  task automatic clear_counts();
    u_buffer.count_head = 0;
    u_buffer.count_head_flow0 = 0;
    u_buffer.count_release = 0;
  endtask

  task automatic load_table(int profile, int values[128]);
    for (int point = 0; point < 128; point++)
      ring_write(REG_CDF + 16'(profile * 128 + point), values[point]);
  endtask

  // A sorted random table between two delays.
  function automatic void random_table(int low, int high, output int values[128]);
    for (int point = 0; point < 128; point++) values[point] = low + next_random(high - low + 1);
    values.sort();
  endfunction

  // resets
  longint init_cycles = 0;

  task automatic wait_init(int limit = 700);
    int waited = 0;
    while (!sweep_ended && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail("desc_ready and head_ready never rose after reset");
    init_cycles = cycle - core_released;
  endtask

  task automatic start(logic [19:0] initial_now);
    desc_now = initial_now;
    now_mode = NOW_HOLD;
    rst_core_n = 0;
    rst_ring_n = 0;
    #(2 * RESET_LENGTH + 0.003);
    rst_ring_n = 1;
    rst_core_n = 1;

    // The reset at power-up has no falling edge, so the ports are judged from the next one on.
    check_reset = 1;
    u_buffer.check_reset = 1;
    u_ring.check_reset = 1;
    wait_init();
    clear_counts();
    check_register(REG_STATUS, 0, "after the reset sweep");
  endtask

  // one reset pulse of the minimum length; which: 1 core, 2 ring, 3 both
  task automatic reset_pulse(int which);
    if (which & 1) rst_core_n = 0;
    if (which & 2) rst_ring_n = 0;
    #(RESET_LENGTH);
    if (which & 1) rst_core_n = 1;
    if (which & 2) rst_ring_n = 1;
  endtask

  task automatic finish_bench();
    int total = errors + u_model.errors + u_buffer.errors + u_ring.errors;
    $display("summary: %0d tags checked, %0d heads, %0d releases, %0d latency checks (worst %0d), %0d ring frames, ready %0d cycles after the last core reset, %0d cycles in all",
             u_model.checked, u_buffer.count_head, u_buffer.count_release, u_buffer.latency_checks,
             u_buffer.latency_worst, u_ring.frames_out, init_cycles, cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // case files written by model/drs_vectors.py
  logic [111:0] records [0:16383];

  task automatic run_case(string path, longint limit);
    logic [111:0] record;
    int index = 1;
    bit done = 0;
    watchdog_cycles = limit;
    foreach (records[i]) records[i] = '0;
    $readmemh(path, records);
    if (records[0][111:108] != 4'(NOW)) begin
      fail($sformatf("%s does not begin with the starting time", path));
      return;
    end
    start(records[0][19:0]);

    while (!done) begin
      record = records[index];
      index++;
      case (int'(record[111:108]))
        WRITE: begin
          settle();
          ring_write(record[47:32], record[31:0], record[49:48]);
        end
        READ: begin
          logic [31:0] value;
          settle();
          ring_read(record[47:32], value, record[49:48]);
          if (record[52] && value !== record[31:0])
            fail($sformatf("%s line %0d: register %h reads %h, the model gives %h", path, index, record[47:32], value, record[31:0]));
        end
        NOW: begin
          while (!u_parser.idle()) @(posedge clk_core);
          if (record[52]) settle();
          move_now(record[19:0]);
          wait_cycles(2 + int'(record[51:32]));
        end
        DESC: begin
          u_model.expect_descriptor(record[63:0], record[84], record[83:64]);
          u_parser.queue.push_back(record[63:0]);
        end
        HEAD: begin
          int waited = 0;
          settle();
          u_buffer.inject(int'(record[9:0]), record[29:10]);
          while ((u_buffer.send_flow.size() != 0 || head_valid) && waited < 1000) begin
            @(posedge clk_core);
            waited++;
          end
          if (waited >= 1000) fail($sformatf("head for flow %0d not taken", record[9:0]));
        end
        RELEASE: begin
          ready_watch = 0;
          u_buffer.rel_hold = !record[0];
          u_buffer.check_latency = record[0];
        end
        EXPECT_RELEASE: begin
          int waited = 0;
          int limit = int'(record[35:20]);
          while (u_buffer.released_log.size() == 0 && waited < limit) begin
            @(posedge clk_core);
            waited++;
          end
          if (u_buffer.released_log.size() == 0) begin
            fail($sformatf("flow %0d not released within %0d cycles", record[9:0], limit));
          end else begin
            int flow = u_buffer.released_log.pop_front();
            if (flow != int'(record[9:0]))
              fail($sformatf("flow %0d released, the release rules give flow %0d next", flow, record[9:0]));
          end
        end
        EXPECT_READY: begin
          int high = 0;
          ready_watch = 0;
          wait_cycles(int'(record[31:16]));
          repeat (8) begin
            @(posedge clk_core);
            if (desc_ready) high++;
          end
          if ((high != 0) != record[0])
            fail($sformatf("desc_ready high in %0d of 8 cycles at now %0d, the release rules give %s",
                           high, desc_now, record[0] ? "ready" : "held low"));
          ready_level = record[0];
          ready_watch = record[1];
        end
        DRAIN: begin
          settle();
          drain(int'(record[51:32]), int'(record[4:0]));
        end
        MARK: begin
          settle();
          u_model.marked_delay.delete();
          u_model.marked_jitter.delete();
        end
        SUM, SUM_SQUARES: begin
          longint total = 0;
          longint squares = 0;
          longint count;
          settle();
          count = u_model.marked_jitter.size();
          foreach (u_model.marked_jitter[i]) begin
            total += u_model.marked_jitter[i];
            squares += longint'(u_model.marked_jitter[i]) * u_model.marked_jitter[i];
          end
          if (int'(record[111:108]) == SUM) begin
            if (total != longint'(record[63:0]))
              fail($sformatf("jitter sum over %0d packets %0d, the model gives %0d", count, total, longint'(record[63:0])));
          end else begin
            real mean = real'(total) / real'(count);
            real spread = $sqrt(real'(squares) / real'(count) - mean * mean);
            $display("jitter over %0d packets: mean %0.2f, spread %0.2f ticks", count, mean, spread);
            if (squares != longint'(record[63:0]))
              fail($sformatf("jitter sum of squares %0d, the model gives %0d", squares, longint'(record[63:0])));
            if (squares * count == total * total) fail("jitter has no spread");
          end
        end
        HISTOGRAM: begin
          int slope = int'(record[19:0]);
          int hits[127];
          int missing = 0;
          settle();
          foreach (hits[s]) hits[s] = 0;
          foreach (u_model.marked_delay[i]) begin
            int delay = u_model.marked_delay[i];
            if (delay >= 127 * slope || delay < 0) fail($sformatf("delay %0d drawn at or above T[127] = %0d", delay, 127 * slope));
            else hits[delay / slope]++;
          end
          foreach (hits[s]) if (hits[s] == 0) missing++;
          $display("delay histogram: %0d draws, %0d of 127 segments hit", u_model.marked_delay.size(), 127 - missing);
          if (missing != 0) fail($sformatf("%0d table segments never drawn", missing));
        end
        END: done = 1;
        default: begin
          fail($sformatf("%s line %0d: unknown record %h", path, index, record));
          done = 1;
        end
      endcase
    end

    settle();
    if (!u_buffer.idle()) fail("packets or heads left in the block at the end");
  endtask

  // sustained line rate: throughput, release order and latency, power activity
  task automatic test_workload();
    int values[128];
    real mpps;
    watchdog_cycles = 100000;
    start(20'hFFE00);
    random_table(20, 400, values);
    load_table(0, values);
    random_table(5, 250, values);
    load_table(profile_selected(5), values);
    ring_write(REG_PROFILE + 0, 200 | 40 << 8 | 1 << 19);
    ring_write(REG_PROFILE + 16'(profile_selected(5)), 64 | 300 << 8 | 1 << 19);
    ring_write(REG_PROFILE + 2, 30 | 100 << 8);
    ring_write(REG_SEED_DELAY, 32'h1F2E3D4C);
    ring_write(REG_SEED_JITTER, 32'hC4D3E2F1);

    u_parser.profile_weights = '{35, 0, 10, 5, 5, 35, 5, 5};
    u_parser.hot_flows = '{1, 2, 3, 4, 5, 6, 7, 8};
    u_parser.hot_percent = 10;
    u_parser.flow0_percent = 1;
    u_parser.max_age = 50;
    u_parser.stream = 1;
    real_time();
    wait_cycles(6000);

    $display("FIGURE window_start_ns %0d", longint'($realtime));
    u_model.window_open = 1;
    wait_cycles(12000);
    u_model.window_open = 0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    mpps = real'(u_model.window_count - 1) * 1000.0 / (real'(u_model.window_last - u_model.window_first) * period_ns);
    $display("FIGURE mpps %0.3f", mpps);
    $display("workload: %0d descriptors in %0d cycles", u_model.window_count, u_model.window_last - u_model.window_first);

    u_parser.stream = 0;
    settle();
    drain(20000);
    if (u_buffer.latency_checks == 0) fail("no release latency measured in the workload");
    check_counters();
    check_register(REG_STATUS, 0, "after the workload");
  endtask

  // random valid and ready on every link
  task automatic test_backpressure();
    int values[128];
    bit traffic_done = 0;
    watchdog_cycles = 120000;
    start(20'h40000);
    random_table(0, 200, values);
    load_table(profile_selected(4), values);
    ring_write(REG_PROFILE + 16'(profile_selected(4)), 128 | 100 << 8 | 1 << 19);
    ring_write(REG_PROFILE + 1, 77 | 900 << 8);

    // Profile 3 takes random words without a table, so no descriptor may select it.
    u_parser.profile_weights = '{10, 10, 0, 0, 60, 0, 10, 10};
    if (PROFILES == 4) u_parser.profile_weights[7] = 0;
    u_parser.offer_percent = 60;
    u_parser.hot_percent = 25;
    u_parser.flow0_percent = 3;
    u_parser.old_percent = 1;
    u_parser.max_age = 100;
    u_buffer.tag_ready_percent = 50;
    u_buffer.head_offer_percent = 60;
    u_buffer.rel_ready_percent = 50;
    u_ring.offer_percent = 50;
    u_ring.out_ready_percent = 50;
    u_parser.stream = 1;
    real_time();

    fork
      begin
        wait_cycles(20000);
        traffic_done = 1;
      end
      while (!traffic_done) begin
        logic [31:0] value;
        logic [55:0] response;
        bit lost;
        int id;
        int choice = next_random(6);
        case (choice)
          0: check_register(REG_ID, BLOCK_ID);
          1: begin
            logic [31:0] word = 32'(next_random(1 << 21));
            ring_write(REG_PROFILE + 3, word);
            check_register(REG_PROFILE + 3, word);
          end
          2: begin
            int point = next_random(128);
            check_register(REG_CDF + 16'(profile_selected(4) * 128 + point), values[point], "(profile 4 table)");
          end
          3: begin
            id = u_ring.post(frame(4'(1 + next_random(15)), OP_WRITE, FRAME_REQUEST, REG_PROFILE + 4, 32'hFFFF));
            u_ring.wait_result(id, 400, response, lost);
          end
          4: begin
            id = u_ring.post(frame(0, OP_READ, 2'(1 + next_random(3)), REG_ID, 32'(next_random(1000))));
            u_ring.wait_result(id, 400, response, lost);
          end
          default: begin
            logic [1:0] status;
            ring_access(2'(2 + next_random(2)), REG_ID, 0, status, value, lost);
            if (status != FRAME_ERROR) fail("reserved opcode not answered with error");
          end
        endcase
      end
    join

    u_parser.stream = 0;
    u_parser.old_percent = 0;
    u_ring.offer_percent = 100;
    u_ring.out_ready_percent = 100;
    settle();
    u_buffer.tag_ready_percent = 100;
    u_buffer.head_offer_percent = 100;
    u_buffer.rel_ready_percent = 100;
    drain(30000);
    wait_cycles(2400);
    check_flow_states();
    check_counters();
  endtask

  // flow-state words of recently used flows against the model
  task automatic check_flow_states();
    int flows[$];
    flows = u_parser.hot_flows;
    for (int i = 0; i < 12; i++) flows.push_back(1 + next_random(1023));
    foreach (flows[i]) begin
      int flow = flows[i];
      if (u_model.flow_low[flow] == u_model.flow_high[flow])
        check_register(REG_FLOW_STATE + 16'(flow), {12'(u_model.flow_n[flow]), u_model.flow_low[flow]},
                       $sformatf("(flow %0d state)", flow));
    end
  endtask

  // design review R1: each reset alone and both, swept across a ring transfer
  int cdf_value = 0;

  task automatic one_reset(int which, int offset, int kind);
    logic [55:0] response;
    logic [31:0] value;
    logic [31:0] written = 32'(next_random(TABLE_MAX));
    logic [1:0] status;
    bit lost;
    int id;
    int after;
    int tries = 0;
    realtime base;
    realtime fell;
    realtime released;
    int profile_expected = 32'h71234;

    // random start state
    u_parser.stream = 1;
    wait_cycles(10 + next_random(60));

    @(posedge clk_ring);
    case (kind)
      0: id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0));
      1: id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_CDF + RESET_ROW, 0));
      default: id = u_ring.post(frame(0, OP_WRITE, FRAME_REQUEST, REG_CDF + RESET_ROW, written));
    endcase
    base = $realtime;
    #(offset * period_ns + 0.003);
    fell = $realtime;
    reset_pulse(which);
    released = $realtime;

    // an access and a descriptor in the first cycle after the reset
    after = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0));
    u_parser.stream = 1;

    u_ring.wait_result(id, 200, response, lost);
    if (lost && !(which & 2)) fail("frame lost in a core reset alone");
    if (!lost) begin
      status = response[49:48];
      if (status == FRAME_ERROR && !(which & 1)) fail("frame answered with error in a ring reset alone");
      if (status == FRAME_SERVED && kind == 0 && response[31:0] != BLOCK_ID) fail($sformatf("ID read as %h", response[31:0]));
      if (status == FRAME_SERVED && kind == 1 && response[31:0] != cdf_value)
        fail($sformatf("CDF[%0d] read as %h, holds %h", RESET_ROW, response[31:0], cdf_value));
      if (status == FRAME_SERVED && kind == 2) cdf_value = written;
      // The core reset reaches the node through a synchronizer on clk_ring, so the node can
      // still take an answer that the core gave before the fall. Any later frame is an error.
      if (which == 1 && status != FRAME_ERROR && fell < u_ring.result_shown[id] - 4 * RING_PERIOD)
        fail($sformatf("frame came back with status %0d although the core reset fell %0.1f ns before it was sent on",
                       status, u_ring.result_shown[id] - fell));
    end

    while (1) begin
      u_ring.wait_result(after, 200, response, lost);
      if (lost) fail("access after the reset lost");
      if ((which & 2) && tries == 0 && u_ring.first_taken - released > 4 * RING_PERIOD)
        fail($sformatf("ring port took its first frame %0.1f ns after the ring reset", u_ring.first_taken - released));
      if (response[49:48] == FRAME_SERVED) begin
        if (response[31:0] != BLOCK_ID) fail("ID read wrong after the reset");
        break;
      end
      // A frame claimed before the core half is out of reset completes with error.
      if (!(which & 1) || $realtime - released > 20 * RING_PERIOD) begin
        fail("access after the reset answered with error");
        break;
      end
      after = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0));
      tries++;
    end

    if (kind == 2) begin
      ring_read(REG_CDF + RESET_ROW, value);
      if (value != cdf_value && value != written) fail($sformatf("CDF[%0d] reads %h after a write met the reset", RESET_ROW, value));
      cdf_value = value;
      written = 32'(next_random(TABLE_MAX));
      ring_write(REG_CDF + RESET_ROW, written);
      cdf_value = written;
      check_register(REG_CDF + RESET_ROW, written);
    end

    if (which & 1) begin
      if (!sweep_ended) begin
        ring_read(REG_STATUS, value);
        if (!sweep_ended && !value[0]) fail("STATUS init low during the sweep");
      end
      check_register(REG_PROFILE + 3, 0, "(profile 3 after a core reset)");
      check_count(REG_CNT_TAG, 0, u_model.count_tag, "CNT_TAG after a core reset");
      ring_write(REG_PROFILE + 3, profile_expected);
      wait_init();
      u_model.drop_flow0();
    end else begin
      check_register(REG_PROFILE + 3, profile_expected, "(profile 3 after a ring reset)");
    end
  endtask

  task automatic test_reset();
    longint taken;
    longint finished;
    logic [55:0] response;
    bit lost;
    int id;
    int span;
    int kinds[3] = '{2, 1, 3};
    watchdog_cycles = 400000;
    start(20'h12345);
    ring_write(REG_PROFILE + 3, 32'h71234);
    ring_write(REG_CDF + RESET_ROW, 12345);
    cdf_value = 12345;
    u_parser.profile_weights = '{1, 1, 1, 0, 0, 0, 1, 1};
    u_parser.hot_percent = 30;
    real_time();

    id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0));
    u_ring.wait_result(id, 400, response, lost);
    span = int'((u_ring.result_cycle[id] - u_ring.result_taken[id])) + 2 * int'(RING_PERIOD / period_ns) + 4;
    $display("reset: a claimed frame takes %0d core cycles; reset start swept over %0d cycles",
             u_ring.result_cycle[id] - u_ring.result_taken[id], span);

    foreach (kinds[w]) begin
      int which = kinds[w];
      for (int offset = 0; offset <= span; offset++) one_reset(which, offset, offset % 3);
      $display("reset %s: %0d starts done", which == 1 ? "core" : which == 2 ? "ring" : "both", span + 1);
    end

    u_parser.stream = 0;
    settle();
    core_reset_frames();
    drain(20000);
    check_counters();
  endtask

  // Frames met by a core reset: claimed while it is held, and waiting in the core
  // for the reset pass when a second one falls.
  task automatic core_reset_frames();
    logic [55:0] response;
    bit lost;
    int ids[2];
    int id;
    int tries = 0;
    realtime fell;
    realtime released;

    // long core reset with the ring running, started between clock edges
    #(period_ns / 4.0);
    rst_core_n = 0;
    #(10 * RING_PERIOD);
    ids[0] = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0));
    ids[1] = u_ring.post(frame(0, OP_WRITE, FRAME_REQUEST, REG_PROFILE + 3, 32'h71234));
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], 20, response, lost);
      if (lost || response[49:48] != FRAME_ERROR)
        fail($sformatf("frame claimed in a held core reset came back as %h", response));
      else if (u_ring.result_shown[ids[i]] - u_ring.result_time[ids[i]] > 3 * RING_PERIOD)
        fail($sformatf("frame claimed in a held core reset took %0.1f ns to come back",
                       u_ring.result_shown[ids[i]] - u_ring.result_time[ids[i]]));
    end
    #(10 * RING_PERIOD);
    rst_core_n = 1;
    wait_init();
    check_register(REG_PROFILE + 3, 0, "(after a write refused in the core reset)");

    // A flow-state read waits out the reset pass in the core half of the bridge.
    #(period_ns / 4.0);
    reset_pulse(1);
    #(10 * RING_PERIOD);
    id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_FLOW_STATE + 5, 0));
    #(20 * RING_PERIOD);
    if (u_ring.result_done[id] || sweep_ended) fail("flow-state read no longer pending in the reset pass");
    fell = $realtime;
    reset_pulse(1);
    released = $realtime;
    u_ring.wait_result(id, 20, response, lost);
    if (lost || response[49:48] != FRAME_ERROR)
      fail($sformatf("flow-state read pending at a core reset came back as %h", response));
    else if (u_ring.result_shown[id] - fell > 5 * RING_PERIOD)
      fail($sformatf("flow-state read pending at a core reset took %0.1f ns to come back", u_ring.result_shown[id] - fell));

    // The reset dropped that read, so the next access is served at once.
    do begin
      id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0));
      u_ring.wait_result(id, 400, response, lost);
      tries++;
    end while (!lost && response[49:48] == FRAME_ERROR && tries < 20);
    if (lost || response[49:48] != FRAME_SERVED || response[31:0] != BLOCK_ID)
      fail($sformatf("ID read after the second core reset came back as %h", response));
    else if (u_ring.result_shown[id] - released > 20 * RING_PERIOD)
      fail($sformatf("ID read after the second core reset served %0.1f ns after the release", u_ring.result_shown[id] - released));
    wait_init();

    // the same wait cut short by a ring reset
    #(period_ns / 4.0);
    reset_pulse(1);
    #(10 * RING_PERIOD);
    id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_FLOW_STATE + 6, 0));
    #(20 * RING_PERIOD);
    if (u_ring.result_done[id] || sweep_ended) fail("flow-state read no longer pending in the reset pass");
    reset_pulse(2);
    released = $realtime;
    u_ring.wait_result(id, 20, response, lost);
    if (!lost) fail($sformatf("frame in the node at a ring reset came back as %h", response));
    tries = 0;
    do begin
      id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0));
      u_ring.wait_result(id, 400, response, lost);
      tries++;
    end while (!lost && response[49:48] == FRAME_ERROR && tries < 20);
    if (lost || response[49:48] != FRAME_SERVED || response[31:0] != BLOCK_ID)
      fail($sformatf("ID read after the ring reset came back as %h", response));
    else if (u_ring.result_shown[id] - released > 20 * RING_PERIOD)
      fail($sformatf("ID read after the ring reset served %0.1f ns after the release", u_ring.result_shown[id] - released));
    wait_init();
  endtask

  // design review R3: core reset in mid-traffic with desc_now running on
  task automatic rewrite_after_reset(int values[128]);
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    logic [15:0] addresses[3] = '{REG_PROFILE + 0, REG_SEED_DELAY, REG_SEED_JITTER};
    logic [31:0] data[3] = '{100 | 50 << 8 | 1 << 19, 32'h600D5EED, 32'hFACE0FF0};
    foreach (addresses[i]) begin
      do begin
        ring_access(OP_WRITE, addresses[i], data[i], status, value, lost);
      end while (!lost && status == FRAME_ERROR && !desc_ready);
      if (lost || status != FRAME_SERVED) fail($sformatf("rewrite of %h after the core reset: status %0d", addresses[i], status));
      else u_model.write_register(addresses[i], data[i]);
    end
  endtask

  task automatic test_core_reset();
    int values[128];
    watchdog_cycles = 100000;
    start(20'h30000);
    random_table(0, 300, values);
    load_table(0, values);
    rewrite_after_reset(values);
    u_parser.profile_weights = '{70, 0, 0, 0, 0, 0, 30, 0};
    u_parser.hot_percent = 30;
    u_parser.max_age = 40;
    real_time();
    u_parser.stream = 1;

    repeat (3) begin
      wait_cycles(2500 + next_random(1500));
      #(next_random(12000) / 1000.0 + 0.003);
      $display("core reset at now %0d with %0d packets queued and %0d heads held",
               desc_now, u_buffer.queued(), u_buffer.held_list.size());
      u_parser.stream = 0;
      reset_pulse(1);
      rewrite_after_reset(values);
      wait_init();
      u_parser.stream = 1;
    end

    wait_cycles(3000);
    u_parser.stream = 0;
    settle();
    drain(30000);
    check_counters();
  endtask

  // design review R8 and the heap's capacity
  task automatic inject_wait(int flow, logic [19:0] time_value);
    int waited = 0;
    u_buffer.inject(flow, time_value);
    while ((u_buffer.send_flow.size() != 0 || head_valid) && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 200) fail($sformatf("head for flow %0d not taken", flow));
  endtask

  // now moved forward by any distance, in hops shorter than half the wrap
  task automatic advance_now(logic [19:0] target, int step);
    while (signed20(target - desc_now) < 0) move_now(desc_now + 20'(1 << 18), step);
    move_now(target, step);
  endtask

  task automatic ready_cycles(output int high);
    high = 0;
    repeat (8) begin
      @(posedge clk_core);
      if (desc_ready) high++;
    end
  endtask

  // design review R2 at its edge: a root held exactly 2^17 ticks overdue gives no
  // lag, and one tick more holds desc_ready low and sets overdue
  task automatic overdue_edge(logic [19:0] edge_time, int flow);
    logic [19:0] root_time = edge_time - 20'(WINDOW);
    int high;
    int waited = 0;

    advance_now(root_time - 20'd64, 1 << 14);
    ring_write(REG_STATUS, STATUS_OVERDUE);
    check_register(REG_STATUS, 0, "before the overdue edge");
    u_buffer.rel_hold = 1;
    inject_wait(flow, root_time - 20'd1);
    inject_wait(flow + 1, root_time);

    // The last ticks come one per cycle, so sched passes every value just below the edge.
    move_now(edge_time - 20'd64, 4096);
    move_now(edge_time, 1);
    wait_cycles(8);
    ready_cycles(high);
    if (high == 0) fail($sformatf("desc_ready low with now at root %0h + 2^17", root_time));
    check_register(REG_STATUS, STATUS_ROOT_DUE, $sformatf("(now at root %0h + 2^17)", root_time));

    move_now(edge_time + 20'd1, 1);
    wait_cycles(8);
    ready_cycles(high);
    if (high != 0) fail($sformatf("desc_ready high with now one tick past root %0h + 2^17", root_time));
    check_register(REG_STATUS, STATUS_OVERDUE | STATUS_ROOT_DUE, $sformatf("(now one tick past root %0h + 2^17)", root_time));

    u_buffer.rel_hold = 0;
    while (!u_buffer.idle() && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (!u_buffer.idle()) fail($sformatf("flows %0d and %0d not released after the overdue edge", flow, flow + 1));
    wait_cycles(4);
    ready_cycles(high);
    if (high == 0) fail("desc_ready still low with the heap empty");
    ring_write(REG_STATUS, STATUS_OVERDUE);
    check_register(REG_STATUS, 0, "after the overdue edge");
  endtask

  // A stall of more than 2^24 ticks saturates the lag, and desc_ready waits for an empty heap.
  task automatic saturated_lag();
    int high;
    int waited = 0;

    u_buffer.rel_hold = 1;
    inject_wait(710, desc_now + 20'd20);
    inject_wait(711, desc_now + 20'd30);
    repeat (66) move_now(desc_now + 20'(1 << 18), 1 << 17);
    wait_cycles(8);
    ready_cycles(high);
    if (high != 0) fail("desc_ready high with the lag saturated");
    check_register(REG_STATUS, STATUS_OVERDUE | STATUS_ROOT_DUE, "(lag saturated)");
    u_buffer.rel_hold = 0;
    while (!u_buffer.idle() && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (!u_buffer.idle()) fail("flows 710 and 711 not released after the saturated lag");
    wait_cycles(4);
    ready_cycles(high);
    if (high == 0) fail("desc_ready still low with the heap empty after a saturated lag");
    ring_write(REG_STATUS, STATUS_OVERDUE);
    check_register(REG_STATUS, 0, "after the saturated lag");
  endtask

  // A head returned far older than sched while now runs reaches the root after
  // sched has moved on, so for a cycle or two the root is more than 2^17 behind.
  task automatic stale_head_running();
    inject_wait(720, desc_now + 20'd5000);
    now_target = desc_now + 20'd2000;
    now_step = 16;
    u_buffer.now_step_limit = 16;
    now_mode = NOW_RAMP;
    wait_cycles(10);
    inject_wait(721, desc_now - 20'd300000);
    wait_cycles(20);
    now_mode = NOW_HOLD;
    drain(2000);
    ring_write(REG_STATUS, STATUS_OVERDUE);
    check_register(REG_STATUS, 0, "after a stale head with now running");
  endtask

  // Heads fill an empty heap depth first, even child first, up to level-6 node 50.
  // The last one stops on that empty node, so the level-6 stage is left with a full
  // vacancy count. Times make the first pop run down to level-6 node 49, whose
  // subtree is full, so that pop must not stop there.
  task automatic pop_after_level6_insert();
    localparam int TARGET = 49;
    int levels[$];
    int indices[$];
    int stack_level[$];
    int stack_index[$];
    int waited = 0;
    logic [19:0] base = desc_now + 20'd200;

    stack_level.push_back(0);
    stack_index.push_back(0);
    while (stack_level.size() != 0) begin
      int level = stack_level.pop_back();
      int index = stack_index.pop_back();
      levels.push_back(level);
      indices.push_back(index);
      if (level == 6 && index == TARGET + 1) break;
      if (level < 9) begin
        stack_level.push_back(level + 1);
        stack_index.push_back(2 * index + 1);
        stack_level.push_back(level + 1);
        stack_index.push_back(2 * index);
      end
    end

    // nodes off the path to the target are 1024 ticks later than their level's
    foreach (levels[i]) begin
      int depth = levels[i] > 6 ? 6 : levels[i];
      bit aside = (indices[i] >> (levels[i] - depth)) != (TARGET >> (6 - depth));
      u_buffer.inject(i + 1, base + 20'(64 * levels[i] + (aside ? 1024 : 0)));
    end
    while ((u_buffer.send_flow.size() != 0 || head_valid) && waited < 10000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(20);
    if (u_buffer.held_list.size() != levels.size())
      fail($sformatf("%0d heads held after the depth-first fill, expected %0d", u_buffer.held_list.size(), levels.size()));

    move_now(base, 16);
    drain(10000);
    check_counters();
  endtask

  task automatic test_heap();
    int order[$];
    int flow;
    watchdog_cycles = 100000;
    start(20'hFF000);

    // flow 0 in descriptors and heads
    for (int i = 0; i < 24; i++)
      u_parser.queue.push_back(descriptor(i, i % 3 == 0 ? 0 : 500 + i, 7, 64, desc_now));
    settle();
    u_buffer.rel_hold = 1;
    inject_wait(3, desc_now + 10);
    inject_wait(0, desc_now - 5);
    inject_wait(0, desc_now + 5);
    inject_wait(9, desc_now + 12);
    move_now(desc_now + 20, 1);
    u_buffer.rel_hold = 0;
    drain(2000);
    if (u_buffer.released_log.size() < 2) fail("flows 3 and 9 not released");
    check_counters();

    // 1,023 flows held at once, with flow-0 heads among them
    u_buffer.released_log.delete();
    for (int f = 1; f < 1024; f++) order.push_back(f);
    order.shuffle();
    for (int i = 0; i < 40; i++) order.insert(next_random(1000), 0);
    foreach (order[i]) begin
      flow = order[i];
      u_buffer.inject(flow, flow == 0 ? desc_now - 20'(next_random(100)) : desc_now + 20'(100 + next_random(3000)));
    end
    for (int waited = 0; u_buffer.send_flow.size() != 0 && waited < 20000; waited++) @(posedge clk_core);
    if (u_buffer.send_flow.size() != 0) fail($sformatf("%0d heads not taken with the heap filling", u_buffer.send_flow.size()));
    wait_cycles(20);
    if (u_buffer.held_list.size() != 1023) fail($sformatf("%0d heads held, expected 1023", u_buffer.held_list.size()));
    repeat (50) begin
      @(posedge clk_core);
      if (head_ready) fail("head_ready high with 1,023 heads held");
    end
    check_count(REG_CNT_HEAD, u_buffer.count_head, u_buffer.count_head, "CNT_HEAD with the heap full");
    check_count(REG_CNT_HEAD_FLOW0, u_buffer.count_head_flow0, u_buffer.count_head_flow0, "CNT_HEAD_FLOW0");
    check_register(REG_STATUS, 0, "with 1,023 future heads");
    move_now(desc_now + 3200, 16);
    drain(10000);
    if (u_buffer.released_log.size() != 1023) fail($sformatf("%0d releases, expected 1023", u_buffer.released_log.size()));

    // inserts and pops together, heads due on arrival and equal times, across the wrap
    now_target = desc_now + 20'd6000;
    now_step = 2;
    u_buffer.now_step_limit = 2;
    now_mode = NOW_RAMP;
    repeat (6000) begin
      @(posedge clk_core);
      if (u_buffer.send_flow.size() < 4 && next_random(3) == 0) begin
        flow = 1 + next_random(1023);
        if (!u_buffer.head_out[flow] && !u_buffer.held[flow])
          u_buffer.inject(flow, desc_now + 20'(next_random(8) * 16) - 20'd30);
      end
    end
    now_mode = NOW_HOLD;
    drain(10000);
    check_counters();

    pop_after_level6_insert();

    // edges whose last step lands on all-zero, all-one and mixed scheduler times
    overdue_edge(20'h00001, 700);
    overdue_edge(20'hFFFFF, 702);
    overdue_edge(20'hA5A5A, 704);
    stale_head_running();
    saturated_lag();
    check_counters();
  endtask

  // registers and the ring
  task automatic test_ring();
    logic [55:0] sent[8];
    logic [55:0] response;
    logic [31:0] value;
    logic [1:0] status;
    int ids[8];
    int values[128];
    bit lost;
    logic [19:0] swept;
    longint idle_worst = 0;
    longint racing_worst = 0;
    logic [15:0] unmapped[] = '{16'h0004, 16'h000F, 16'h0018, 16'h001F, 16'h0028, 16'h003F, 16'h0048,
                                16'h03FF, 16'h0C00, 16'h1000, 16'h8000, 16'hFFFF};
    logic [15:0] counters[] = '{REG_CNT_DESC, REG_CNT_DESC_FLOW0, REG_CNT_AGE_CLAMP, REG_CNT_ORDER_CLAMP,
                                REG_CNT_HEAD, REG_CNT_HEAD_FLOW0, REG_CNT_RELEASE, REG_CNT_TAG};
    int cdf_rows[] = '{0, 1, 127, 128, 511, 512, 640, 1023};
    logic [31:0] entries[int];
    logic [31:0] words[8];
    int sample_flows[] = '{0, 1, 511, 512, 1023};
    logic [15:0] seeds[2] = '{REG_SEED_DELAY, REG_SEED_JITTER};
    int saturated[][2] = '{'{32'h40000, 32'h40000}, '{32'h40001, 32'h40000}, '{32'hFFFFF, 32'h40000},
                           '{32'hFFFFFFFF, 32'h40000}, '{32'h3FFFF, 32'h3FFFF}};
    watchdog_cycles = 120000;
    start(20'h0ABCD);

    // reset values
    check_register(REG_ID, BLOCK_ID);
    check_register(REG_STATUS, 0);
    check_register(REG_SEED_DELAY, DELAY_SEED);
    check_register(REG_SEED_JITTER, JITTER_SEED);
    foreach (counters[i]) check_register(counters[i], 0);
    for (int p = 0; p < 8; p++) begin
      if (p < PROFILES) begin
        check_register(REG_CNT_PROFILE + 16'(p), 0);
        check_register(REG_PROFILE + 16'(p), 0);
      end else begin
        check_absent(REG_CNT_PROFILE + 16'(p));
        check_absent(REG_PROFILE + 16'(p));
      end
    end
    swept = desc_now - 20'(WINDOW);
    foreach (sample_flows[i]) begin
      int flow = sample_flows[i];
      check_register(REG_FLOW_STATE + 16'(flow), {12'd0, swept}, "(flow state after the reset sweep)");
    end

    // design review R5: frames that pass, and the one the node claims
    sent[0] = frame(0, OP_READ, FRAME_SERVED, REG_ID, 32'h12345678);
    sent[1] = frame(1, OP_READ, FRAME_REQUEST, REG_ID, 0);
    sent[2] = frame(0, OP_READ, FRAME_REQUEST, REG_ID, 0);
    sent[3] = frame(0, OP_WRITE, FRAME_ERROR, REG_PROFILE + 1, 5);
    sent[4] = frame(15, OP_WRITE, FRAME_REQUEST, REG_PROFILE + 1, 7);
    sent[5] = frame(0, OP_READ, 2'd3, REG_ID, 9);
    sent[6] = frame(0, 2'd2, FRAME_REQUEST, REG_ID, 0);
    sent[7] = frame(0, 2'd3, FRAME_REQUEST, REG_PROFILE, 0);
    foreach (sent[i]) ids[i] = u_ring.post(sent[i]);
    foreach (sent[i]) begin
      u_ring.wait_result(ids[i], 400, response, lost);
      if (i == 2 && (response[49:48] != FRAME_SERVED || response[31:0] != BLOCK_ID))
        fail($sformatf("request at hop 0 came back as %h", response));
    end
    check_register(REG_PROFILE + 1, 0, "(frames not for this node must not write)");

    // access
    foreach (seeds[i]) begin
      logic [15:0] address = seeds[i];
      ring_write(address, 32'hA5A5F00F + 32'(i));
      check_register(address, 32'hA5A5F00F + 32'(i));
      ring_write(address, 0);
      check_register(address, i == 0 ? DELAY_SEED : JITTER_SEED, "(zero loads the reset seed)");
    end
    for (int p = 0; p < PROFILES; p++) begin
      logic [31:0] word = 32'(next_random(1 << 21));
      words[p] = word;
      ring_write(REG_PROFILE + 16'(p), word);
      check_register(REG_PROFILE + 16'(p), word);
    end

    // Absent profiles answer with error and store nothing, in their own words or in
    // those of the profile that shares their low index bits.
    for (int p = PROFILES; p < 8; p++) begin
      int alias_profile = p % PROFILES;
      ring_write(REG_PROFILE + 16'(p), words[alias_profile] ^ 32'h001FFFFF, FRAME_ERROR);
      check_absent(REG_PROFILE + 16'(p));
      ring_write(REG_CNT_PROFILE + 16'(p), 0, FRAME_ERROR);
      check_absent(REG_CNT_PROFILE + 16'(p));
    end
    for (int p = 0; p < PROFILES; p++) check_register(REG_PROFILE + 16'(p), words[p], "(after writes to absent profiles)");

    ring_write(REG_PROFILE + 2, 32'hFFFFFFFF);
    check_register(REG_PROFILE + 2, 32'h001FFFFF, "(reserved bits read 0)");
    foreach (cdf_rows[i]) begin
      int row = cdf_rows[i];
      logic [31:0] entry = 32'(next_random(TABLE_MAX + 1));
      if (row < PROFILES * 128) begin
        entries[row] = entry;
        ring_write(REG_CDF + 16'(row), entry);
        check_register(REG_CDF + 16'(row), entry);
      end else begin
        int alias_row = row % (PROFILES * 128);
        ring_write(REG_CDF + 16'(row), entries[alias_row] ^ 32'h15555, FRAME_ERROR);
        check_absent(REG_CDF + 16'(row));
        check_register(REG_CDF + 16'(alias_row), entries[alias_row], $sformatf("(after a write to absent row %0d)", row));
      end
    end
    foreach (saturated[i]) begin
      ring_write(REG_CDF + 16'(SATURATED_ROW), saturated[i][0]);
      check_register(REG_CDF + 16'(SATURATED_ROW), saturated[i][1], $sformatf("(after a write of %h)", saturated[i][0]));
    end
    ring_write(REG_STATUS, 32'hFFFFFFFF);
    check_register(REG_STATUS, 0);
    foreach (unmapped[i]) begin
      ring_read(unmapped[i], value, FRAME_ERROR);
      ring_write(unmapped[i], 32'h5A5A5A5A, FRAME_ERROR);
    end
    for (int p = 0; p < PROFILES; p++) ring_write(REG_PROFILE + 16'(p), 0);

    // counters count, and clear on a write
    for (int point = 0; point < 128; point++) values[point] = 16 * point;
    load_table(1, values);
    ring_write(REG_PROFILE + 1, 90 | 200 << 8 | 1 << 19);
    u_parser.profile_weights = '{0, 3, 0, 0, 0, 0, 1, 0};
    // With four profiles every counter gets counts, so a clear through an absent
    // profile's address would show.
    if (PROFILES == 4) u_parser.profile_weights = '{0, 3, 0, 0, 1, 0, 1, 1};
    u_parser.flow0_percent = 10;
    u_parser.old_percent = 2;
    real_time();
    u_parser.stream = 1;
    wait_cycles(3000);
    u_parser.stream = 0;
    settle();
    drain(10000);
    check_counters();
    if (PROFILES < 8) begin
      for (int p = PROFILES; p < 8; p++) ring_write(REG_CNT_PROFILE + 16'(p), 32'hFFFFFFFF, FRAME_ERROR);
      check_counters();
    end
    foreach (counters[i]) ring_write(counters[i], 32'(next_random(1000)));
    for (int p = 0; p < PROFILES; p++) ring_write(REG_CNT_PROFILE + 16'(p), 32'hFFFFFFFF);
    clear_counts();
    check_counters();

    // A counter write meets its own increment: the write wins.
    u_parser.flow0_percent = 0;
    u_parser.old_percent = 0;
    u_parser.stream = 1;
    wait_cycles(200);
    begin
      longint taken_before = u_parser.taken;
      longint taken_after;
      ring_write(REG_CNT_DESC, 0);
      taken_after = u_parser.taken;
      wait_cycles(100);
      u_parser.stream = 0;
      settle();
      check_count(REG_CNT_DESC, u_parser.taken - taken_after, u_parser.taken - taken_before,
                  "CNT_DESC cleared under traffic");
      ring_write(REG_CNT_DESC, 0);
    end

    // writes to the table and profile in use while lookups run
    for (int i = 0; i < 10; i++) begin
      longint start_cycle = cycle;
      ring_write(REG_CDF + 16'(128 + next_random(128)), 32'(next_random(3000)));
      if (cycle - start_cycle > idle_worst) idle_worst = cycle - start_cycle;
    end
    u_parser.flow0_percent = 1;
    u_parser.stream = 1;
    for (int i = 0; i < 60; i++) begin
      longint start_cycle = cycle;
      // Only span and enable change, so the stored n does not hang on which word a packet saw.
      if (i % 5 == 4) ring_write(REG_PROFILE + 1, 90 | 32'(next_random(2048)) << 8 | 32'(next_random(2)) << 19);
      else ring_write(REG_CDF + 16'(128 + next_random(128)), 32'(next_random(3000)));
      if (cycle - start_cycle > racing_worst) racing_worst = cycle - start_cycle;
    end
    $display("ring write: %0d core cycles idle, %0d against lookups (worst)", idle_worst, racing_worst);
    if (racing_worst > idle_worst + 12) fail("a table write waited on lookups for more than four cycles");
    u_parser.stream = 0;
    settle();

    // flow-state reads with the sweep running and now standing still
    wait_cycles(2400);
    check_flow_states();
    drain(10000);
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_ready = $test$plusargs("trace_ready");
    random_state = scramble(32'h9E37 + 32'(seed));
    u_parser.random_state = scramble(32'h1234 + 32'(seed));
    u_buffer.random_state = scramble(32'h5678 + 32'(seed));
    u_ring.random_state = scramble(32'h9ABC + 32'(seed));
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
    if (PROFILES != 4 && PROFILES != 8) fail($sformatf("%0d profiles: the tests are written for 4 or 8", PROFILES));
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "core_reset": test_core_reset();
      "heap": test_heap();
      "ring": test_ring();
      "vectors": run_case(case_file("random"), 1_500_000);
      "draws": run_case(case_file("draws"), 400_000);
      "overdue": run_case(case_file("overdue"), 200_000);
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
