// Release rate of a single flow at 10GbE line rate, with the heads returned as early as the link allows

`timescale 1ns/1ps

module drs_line_rate_tb;

  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 7.3;
  localparam real RESET_LENGTH = 400.0;
  localparam logic [19:0] NOW = 20'h0_1234;

  // 14.88 Mpps, one frame every 67.2 ns
  localparam longint LINE_GAP_PS = 67204;

  // A flow that keeps up has its packets out within one slot of their tag. At
  // six cycles a release the lag grows without bound, by 5% of the elapsed time
  // at 85 MHz and 14% at 78 MHz.
  localparam int LAG_LIMIT = 12;

  localparam int WARM_RELEASES = 16;
  localparam longint WATCHDOG_CYCLES = 60000;

  real period_ns = 12.82;
  string test_name = "one_flow";

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  longint cycle = 0;
  int errors = 0;

  logic desc_valid = 0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic tag_valid;
  logic tag_ready = 1;
  logic [83:0] tag_data;
  logic head_valid = 0;
  logic head_ready;
  logic [9:0] head_flow = '0;
  logic [19:0] head_time = '0;
  logic rel_valid;
  logic rel_ready = 1;
  logic [9:0] rel_flow;
  logic ring_in_valid = 0;
  logic ring_in_ready;
  logic [55:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1;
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
    .desc_now(NOW),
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

  // Failures are counted and the run goes on, so that every phase reports.
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("error: cycle %0d: %s", cycle, text);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // register ring master, one frame at a time
  task automatic ring_access(logic opcode, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
    logic [55:0] sent = {4'd0, 1'b0, opcode, 2'd0, address, data};
    int waited = 0;

    // Driven and sampled at the falling edge, so the rising edge in between moves the frame.
    @(negedge clk_ring);
    ring_in_valid = 1;
    ring_in_data = sent;
    while (!ring_in_ready) @(negedge clk_ring);
    @(negedge clk_ring);
    ring_in_valid = 0;
    while (!ring_out_valid && waited < 200) begin
      @(negedge clk_ring);
      waited++;
    end

    value = ring_out_data[31:0];
    if (!ring_out_valid)
      fail($sformatf("ring frame %h not answered", sent));
    else if (ring_out_data[55:48] != {4'd0, 1'b0, opcode, 2'd1} || ring_out_data[47:32] != address)
      fail($sformatf("ring frame %h answered as %h", sent, ring_out_data));
    @(negedge clk_ring);
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task automatic ring_check(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    ring_access(1'b0, address, 0, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // parser
  logic [63:0] offers[$];
  int next_handle = 0;

  function automatic void offer(int flow);
    logic [63:0] word = '0;
    word[16:0] = 17'(next_handle++);
    word[26:17] = 10'(flow);
    word[43:30] = 14'd64;
    word[63:44] = NOW;
    offers.push_back(word);
  endfunction

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) void'(offers.pop_front());
    desc_valid <= offers.size() != 0;
    if (offers.size() != 0) desc_data <= offers[0];
  end

  // buffer manager
  typedef struct {
    int handle;
    logic [19:0] release_time;
    longint tag_cycle;
  } packet_t;

  packet_t queues[int][$];
  bit head_out[int];
  int head_order[$];

  longint releases = 0;
  longint last_release = -1;
  longint lag_worst = 0;
  longint lag_worst_cycle = 0;
  int lag_worst_handle = 0;
  longint gap_worst = 0;
  longint window_start = 0;
  longint window_releases = 0;
  bit window_open = 0;

  function automatic void return_head(int flow);
    if (head_out.exists(flow) && head_out[flow]) return;
    if (!queues.exists(flow) || queues[flow].size() == 0) return;
    head_out[flow] = 1;
    head_order.push_back(flow);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_valid <= 0;
    end else begin
      if (head_valid && head_ready) void'(head_order.pop_front());

      if (tag_valid && tag_ready) begin
        automatic int flow = int'(tag_data[26:17]);
        automatic packet_t packet;
        if (tag_data[83:64] != NOW)
          fail($sformatf("packet %0d tagged for %h, expected %h with delay 0", tag_data[16:0], tag_data[83:64], NOW));
        packet.handle = int'(tag_data[16:0]);
        packet.release_time = tag_data[83:64];
        packet.tag_cycle = cycle;
        queues[flow].push_back(packet);
        return_head(flow);
      end

      if (rel_valid && rel_ready) begin
        automatic int flow = int'(rel_flow);
        if (!head_out.exists(flow) || !head_out[flow] || queues[flow].size() == 0) begin
          fail($sformatf("release of flow %0d, which has no head in the block", flow));
        end else begin
          // Time stands still, so a packet is due from the cycle in which it is tagged.
          automatic packet_t packet = queues[flow].pop_front();
          automatic longint lag = cycle - packet.tag_cycle;
          head_out[flow] = 0;
          releases++;
          if (lag > lag_worst) begin
            lag_worst = lag;
            lag_worst_cycle = cycle;
            lag_worst_handle = packet.handle;
          end
          if (window_open) begin
            window_releases++;
            if (cycle - last_release > gap_worst) gap_worst = cycle - last_release;
          end
          last_release = cycle;
          return_head(flow);
        end
      end

      head_valid <= head_order.size() != 0;
      if (head_order.size() != 0) begin
        head_flow <= 10'(head_order[0]);
        head_time <= queues[head_order[0]][0].release_time;
      end
    end
  end

  function automatic int waiting();
    int total = 0;
    foreach (queues[flow]) total += queues[flow].size();
    return total;
  endfunction

  // set-up
  task automatic start();
    int waited = 0;
    rst_core_n = 0;
    rst_ring_n = 0;
    #(RESET_LENGTH);
    rst_ring_n = 1;
    rst_core_n = 1;
    while (!(desc_ready || head_ready) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 1000) fail("desc_ready and head_ready never rose after reset");

    // profile 0: delay 0 from an all-zero table, no jitter
    for (int point = 0; point < 128; point++) ring_write(16'h0400 + 16'(point), 0);
    ring_write(16'h0040, 32'h0008_0000);
    ring_check(16'h0040, 32'h0008_0000);
    ring_check(16'h0400 + 16'd67, 0);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((offers.size() != 0 || waiting() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d offers and %0d packets left after %0d cycles", offers.size(), waiting(), limit));
  endtask

  // one flow at 14.88 Mpps for the given number of cycles
  task automatic line_rate(int flow, int cycles);
    longint credit = 0;
    longint period_ps = longint'(period_ns * 1000.0 + 0.5);
    longint offered = 0;
    longint first = releases;
    lag_worst = 0;
    repeat (cycles) begin
      @(posedge clk_core);
      credit += period_ps;
      if (credit >= LINE_GAP_PS) begin
        credit -= LINE_GAP_PS;
        offer(flow);
        offered++;
      end
    end
    $display("line rate: flow %0d, %0d offered and %0d released in %0d cycles, %0d waiting, worst lag %0d cycles",
             flow, offered, releases - first, cycles, waiting(), lag_worst);
    if (lag_worst > LAG_LIMIT)
      fail($sformatf("packet %0d of flow %0d released %0d cycles after it was tagged due (cycle %0d), limit %0d",
                     lag_worst_handle, flow, lag_worst, lag_worst_cycle, LAG_LIMIT));
    if (releases - first < offered - 8)
      fail($sformatf("%0d of %0d packets released at line rate", releases - first, offered));
    drain(4000);
  endtask

  // back-to-back descriptors of the given flows in turn; steady releases every four cycles
  task automatic full_rate(string label, int flows[$], int count);
    longint first = releases;
    int span;
    for (int i = 0; i < count; i++) offer(flows[i % flows.size()]);
    while (releases - first < WARM_RELEASES) @(posedge clk_core);
    window_open = 1;
    window_start = cycle;
    window_releases = 0;
    gap_worst = 0;
    lag_worst = 0;
    while (offers.size() > 8) @(posedge clk_core);
    window_open = 0;
    span = int'(cycle - window_start);
    $display("full rate: %s, %0d releases in %0d cycles, widest gap %0d cycles, worst lag %0d cycles",
             label, window_releases, span, gap_worst, lag_worst);
    if (window_releases == 0 || gap_worst > 4)
      fail($sformatf("%s: release gap up to %0d cycles in steady state, expected 4", label, gap_worst));
    if (window_releases * 4 < span - 8)
      fail($sformatf("%s: %0d releases in %0d cycles, expected one every four", label, window_releases, span));
    if (lag_worst > LAG_LIMIT)
      fail($sformatf("%s: packet %0d released %0d cycles after it was tagged due (cycle %0d), limit %0d",
                     label, lag_worst_handle, lag_worst, lag_worst_cycle, LAG_LIMIT));
    drain(4000);
  endtask

  task automatic finish_bench();
    $display("summary: %0d releases, %0d packets waiting, %0d cycles", releases, waiting(), cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    start();
    case (test_name)
      "one_flow": begin
        line_rate(37, 6000);
        full_rate("one flow", '{37}, 600);
      end
      "two_flows": begin
        full_rate("two flows", '{5, 600}, 600);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
