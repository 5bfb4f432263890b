// 32-bit Fibonacci LFSR (x^32 + x^22 + x^2 + x + 1) that moves 32 steps at a time
module drs_lfsr #(
  parameter logic [31:0] RESET_SEED = 32'h0000_0001
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] state,
  output logic [31:0] leap_state
);

  // Row i is the set of present state bits whose sum is bit i after 32 steps.
  function automatic logic [31:0][31:0] leap_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      masks[i] = 32'd1 << i;
    end
    for (int step = 0; step < 32; step++) begin
      feedback = masks[31] ^ masks[21] ^ masks[1] ^ masks[0];
      for (int i = 31; i > 0; i--) begin
        masks[i] = masks[i-1];
      end
      masks[0] = feedback;
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] LEAP = leap_masks();

  for (genvar i = 0; i < 32; i++) begin : g_leap
    assign leap_state[i] = ^(state & LEAP[i]);
  end

  logic state_clock;

  // The gate also opens in reset, so that the register is cleared even
  // where the reset comes without an edge of its own (at time zero).
  drs_clock_gate u_state_gate (
    .clk     (clk),
    .en      (advance | write | !rst_n),
    .test_en (test_mode),
    .gclk    (state_clock)
  );

  // a zero seed would lock the register, so it loads the reset seed instead
  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET_SEED;
    end else if (write) begin
      state <= (write_data == '0) ? RESET_SEED : write_data;
    end else begin
      state <= leap_state;
    end
  end

endmodule
