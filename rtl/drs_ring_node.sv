// Register ring node. A frame at hop 0 that is still a request is claimed and
// served through the bridge to the core, and every other frame passes with
// its hop count lowered by one (a served frame at hop 0 passes untouched).
// The node holds one frame at a time. While the core is in reset, or for a
// reserved opcode, a claimed frame leaves at once with error status.
module drs_ring_node (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        rst_ring_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [55:0] ring_out_data,

  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_done,
  input  logic [31:0] register_read_data,
  input  logic        register_error
);

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_SERVED  = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;
  localparam logic [1:0] OPCODE_READ    = 2'd0;
  localparam logic [1:0] OPCODE_WRITE   = 2'd1;

  // Resets. The node runs on the ring reset alone and watches the core reset
  // to refuse frames. Each half of the bridge is cleared by both pins. A pin
  // clears the flops of its own domain at once; it reaches the node and the
  // other domain's half of the bridge through two flops on that side's clock,
  // so that it asserts there, as it releases, in step with the clock of the
  // flops that see its effect.
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic bridge_ring_reset_n;
  logic bridge_core_reset_n;

  drs_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .rst_step_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (ring_reset_n)
  );

  drs_reset_sync u_core_reset_ring (
    .clk        (clk_ring),
    .rst_in_n   (1'b1),
    .rst_step_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_reset_ring_n)
  );

  drs_reset_sync u_bridge_ring_reset (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .rst_step_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (bridge_ring_reset_n)
  );

  drs_reset_sync u_bridge_core_reset (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_step_n (rst_ring_n),
    .test_mode  (test_mode),
    .rst_out_n  (bridge_core_reset_n)
  );

  // frame register
  logic        frame_full;
  logic        frame_claimed;
  logic [3:0]  frame_hop;
  logic [1:0]  frame_opcode;
  logic [1:0]  frame_status;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic        accept;
  logic        send;
  logic        claim;
  logic        refuse;
  logic        start;
  logic        bridge_idle;
  logic        answer;
  logic [31:0] answer_data;
  logic        answer_error;
  logic        finish;
  logic        header_clock;
  logic        status_clock;

  assign ring_in_ready  = ring_reset_n & !frame_full;
  assign accept         = ring_in_valid & ring_in_ready;
  assign claim          = ring_in_data[55:52] == '0 && ring_in_data[49:48] == STATUS_REQUEST;
  assign refuse         = frame_claimed & (frame_opcode[1] | !core_reset_ring_n);
  assign start          = frame_claimed & !refuse & bridge_idle;
  assign finish         = refuse | answer;
  assign ring_out_valid = frame_full & !frame_claimed;
  assign send           = ring_out_valid & ring_out_ready;
  assign ring_out_data  = {frame_hop, frame_opcode, frame_status, frame_address, frame_data};

  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_full    <= 1'b0;
      frame_claimed <= 1'b0;
    end else begin
      if (accept) begin
        frame_full    <= 1'b1;
        frame_claimed <= claim;
      end else begin
        if (send) begin
          frame_full <= 1'b0;
        end
        if (finish) begin
          frame_claimed <= 1'b0;
        end
      end
    end
  end

  drs_clock_gate u_header_gate (
    .clk     (clk_ring),
    .en      (accept),
    .test_en (test_mode),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    frame_hop     <= (ring_in_data[55:52] == '0) ? 4'd0 : ring_in_data[55:52] - 4'd1;
    frame_opcode  <= ring_in_data[51:50];
    frame_address <= ring_in_data[47:32];
  end

  // The core's answer is loaded only while answer is high, so the capture is
  // qualified by the acknowledge synchronizer.
  logic read_answer;
  logic data_clock;

  assign read_answer = answer & (frame_opcode == OPCODE_READ);

  drs_clock_gate u_status_gate (
    .clk     (clk_ring),
    .en      (accept | finish),
    .test_en (test_mode),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (answer) begin
      frame_status <= answer_error ? STATUS_ERROR : STATUS_SERVED;
    end else if (accept) begin
      frame_status <= ring_in_data[49:48];
    end else begin
      frame_status <= STATUS_ERROR;
    end
  end

  drs_clock_gate u_data_gate (
    .clk     (clk_ring),
    .en      (accept | read_answer),
    .test_en (test_mode),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    frame_data <= answer ? answer_data : ring_in_data[31:0];
  end

  // bridge to the core
  drs_ring_bridge u_bridge (
    .clk_ring            (clk_ring),
    .clk_core            (clk_core),
    .ring_rst_n          (bridge_ring_reset_n),
    .core_rst_n          (bridge_core_reset_n),
    .test_mode           (test_mode),
    .start               (start),
    .access_write        (frame_opcode == OPCODE_WRITE),
    .access_address      (frame_address),
    .access_data         (frame_data),
    .idle                (bridge_idle),
    .answer              (answer),
    .answer_data         (answer_data),
    .answer_error        (answer_error),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

endmodule
