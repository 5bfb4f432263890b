// Four-phase handshake between the ring node and the register file. The ring
// half raises request with the access held, the core half sees it through a
// synchronizer, copies the access, serves it and raises acknowledge with the
// answer held, and the ring half takes the answer and drops request. Only the
// request, acknowledge and state flops have a reset; the held words load only
// at the start of an access, so a reset on one side never changes a word that
// the other side is reading.
module drs_ring_bridge (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        idle,
  output logic        answer,
  output logic [31:0] answer_data,
  output logic        answer_error,

  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_done,
  input  logic [31:0] register_read_data,
  input  logic        register_error
);

  // ring half
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        held_clock;

  assign idle   = !request & !acknowledge_seen;
  assign answer = request & acknowledge_seen;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (answer) begin
      request <= 1'b0;
    end
  end

  drs_clock_gate u_held_gate (
    .clk     (clk_ring),
    .en      (start),
    .test_en (test_mode),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write   <= access_write;
    held_address <= access_address;
    held_data    <= access_data;
  end

  drs_sync u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // core half
  logic request_seen;
  logic accessing;
  logic take;
  logic finish;
  logic copy_clock;
  logic answer_clock;

  assign take             = request_seen & !accessing & !acknowledge;
  assign finish           = accessing & register_done;
  assign register_request = accessing;

  drs_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accessing   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        accessing <= 1'b1;
      end else if (finish) begin
        accessing <= 1'b0;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  drs_clock_gate u_copy_gate (
    .clk     (clk_core),
    .en      (take),
    .test_en (test_mode),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    register_write      <= held_write;
    register_address    <= held_address;
    register_write_data <= held_data;
  end

  drs_clock_gate u_answer_gate (
    .clk     (clk_core),
    .en      (finish),
    .test_en (test_mode),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_data  <= register_read_data;
    answer_error <= register_error;
  end

endmodule
