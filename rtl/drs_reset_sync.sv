// Reset synchronizer. rst_in_n asserts at once and releases after two clock
// edges; rst_step_n both asserts and releases after two clock edges, so that a
// reset of another domain reaches these flops in step with their own clock.
module drs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_step_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_step_n;
      stage2 <= stage1;
    end
  end

  // scan takes the reset straight from the pins
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n & rst_step_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
