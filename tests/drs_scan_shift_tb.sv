// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module drs_scan_shift_tb;

  localparam real PERIOD = 50.0;
  localparam int CHAINS = 8;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [83:0] tag_data;
  wire [55:0] ring_out_data;
  wire [9:0] rel_flow;
  wire desc_ready;
  wire tag_valid;
  wire head_ready;
  wire rel_valid;
  wire ring_in_ready;
  wire ring_out_valid;

  // Shift mode holds both clocks at one period, so one clock drives both domains.
  drs_top dut (
    .clk_core(clk),
    .clk_ring(clk),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(64'd0),
    .desc_now(20'd0),
    .tag_valid(tag_valid),
    .tag_ready(1'b0),
    .tag_data(tag_data),
    .head_valid(1'b0),
    .head_ready(head_ready),
    .head_flow(10'd0),
    .head_time(20'd0),
    .rel_valid(rel_valid),
    .rel_ready(1'b0),
    .rel_flow(rel_flow),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(56'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b0),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int length[CHAINS];
  int extra = 200;
  logic [31:0] state[CHAINS];
  logic sent[CHAINS][$];
  int checked[CHAINS];
  int wrong[CHAINS];
  int first_wrong[CHAINS];

  function automatic logic [31:0] scramble(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int cycles;
    int failed;
    bit missing;

    cycles = 0;
    failed = 0;
    missing = 0;
    void'($value$plusargs("extra=%d", extra));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d given", chain);
        missing = 1;
      end
      if (length[chain] > cycles) cycles = length[chain];
      state[chain] = scramble(32'h5CA4_0000 + 32'(chain));
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    if (missing) $finish;
    cycles += extra;
    $display("shifting %0d cycles of %0.1f ns", cycles, PERIOD);

    // Each bit goes in at a falling edge, so the bit sent at cycle n reaches
    // scan_out after L rising edges and is seen at falling edge n + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
        state[chain] = scramble(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        failed++;
        $error("chain %0d: length %0d, %0d of %0d bits wrong, first at cycle %0d",
               chain, length[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d bits right", chain, length[chain], checked[chain]);
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL (%0d chains)", failed);
    $finish;
  end

endmodule
