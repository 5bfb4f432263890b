// Control outputs after reset in a four-state simulation of the RTL

`timescale 1ns/1ps

module drs_reset_x_tb;

  localparam real CORE_PERIOD = 12.82;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_LENGTH = 400.0;
  localparam int CORE_CYCLES = 800;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 1;
  logic rst_ring_n = 1;
  bit checking = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int errors = 0;

  wire desc_ready;
  wire tag_valid;
  wire [83:0] tag_data;
  wire head_ready;
  wire rel_valid;
  wire [9:0] rel_flow;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [55:0] ring_out_data;
  wire [7:0] scan_out;

  drs_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(64'd0),
    .desc_now(20'd0),
    .tag_valid(tag_valid),
    .tag_ready(1'b1),
    .tag_data(tag_data),
    .head_valid(1'b0),
    .head_ready(head_ready),
    .head_flow(10'd0),
    .head_time(20'd0),
    .rel_valid(rel_valid),
    .rel_ready(1'b1),
    .rel_flow(rel_flow),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(56'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // sampled between edges, so no output is caught while it moves
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({desc_ready, tag_valid, head_ready, rel_valid})) begin
        errors++;
        if (errors <= 10)
          $error("core cycle %0d: desc_ready %b tag_valid %b head_ready %b rel_valid %b",
                 core_checks, desc_ready, tag_valid, head_ready, rel_valid);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown({ring_in_ready, ring_out_valid})) begin
        errors++;
        if (errors <= 10)
          $error("ring cycle %0d: ring_in_ready %b ring_out_valid %b", ring_checks, ring_in_ready, ring_out_valid);
      end
    end
  end

  // +skip_reset leaves the resets high, which must fail
  initial begin
    bit skip;
    skip = $test$plusargs("skip_reset");
    #20;
    if (!skip) begin
      rst_core_n = 0;
      rst_ring_n = 0;
    end
    #1;
    checking = 1;
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_ring_n = 1;
    repeat (CORE_CYCLES) @(posedge clk_core);
    $display("%0d core and %0d ring samples, %0d with X or Z", core_checks, ring_checks, errors);
    if (errors == 0 && core_checks != 0 && ring_checks != 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule
