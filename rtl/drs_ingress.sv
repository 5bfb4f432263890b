// Parser link and slot sequencer. Each descriptor starts down the path at
// the edge that ends a four-cycle slot, and every later step runs in a fixed
// cycle after that edge: packet_cycle[k] is high in cycle k, cycle 0 being
// the first one after it. The ingress also registers now, drops flow 0 and
// clamps the arrival age against now as it was when the descriptor was taken.
module drs_ingress #(
  parameter int PROFILES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic [19:0] desc_now,
  output logic [19:0] now,

  input  logic        hold,
  input  logic        busy,
  input  logic        tag_space,

  output logic [1:0]  slot_phase,
  output logic [7:0]  packet_cycle,
  output logic [63:0] descriptor,
  output logic [9:0]  flow,
  output logic [2:0]  profile,
  output logic [19:0] arrival,

  output logic        count_desc,
  output logic        count_desc_flow0,
  output logic        count_age_clamp
);

  localparam logic [19:0] AGE_LIMIT = 20'h20000;

  // parser time, kept through a core reset
  always_ff @(posedge clk) begin
    now <= desc_now;
  end

  // slot and link
  logic ready_free;
  logic accept;
  logic accept_flow0;
  logic slot_end;
  logic waiting;
  logic launched;
  logic launch;
  logic launch_flow0;
  logic waiting_next;
  logic launched_next;
  logic last_cycle_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  // A descriptor taken before the last cycle of a slot waits in the
  // descriptor register and starts at the end of the slot. The register is
  // read up to cycle 3 of its descriptor, so the link opens again in that
  // cycle at the earliest, which also keeps takes at least four cycles apart.
  assign accept          = desc_valid & desc_ready;
  assign accept_flow0    = desc_data[26:17] == '0;
  assign slot_end        = slot_phase == 2'd3;
  assign launch          = slot_end & (waiting | accept);
  assign launch_flow0    = waiting ? (descriptor[26:17] == '0) : accept_flow0;
  assign waiting_next    = !slot_end & (waiting | accept);
  assign launched_next   = slot_end ? (waiting | accept) : launched;
  assign last_cycle_next = slot_phase == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting      <= 1'b0;
      launched     <= 1'b0;
      ready_free   <= 1'b0;
      packet_cycle <= '0;
    end else begin
      waiting      <= waiting_next;
      launched     <= launched_next;
      ready_free   <= !waiting_next && (last_cycle_next || !launched_next) && tag_space && !busy;
      packet_cycle <= {packet_cycle[6:0], launch & !launch_flow0};
    end
  end

  assign desc_ready = ready_free & !hold;

  // descriptor register, with the time it was taken at
  logic [19:0] accept_now;
  logic        descriptor_clock;

  drs_clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_mode),
    .gclk    (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor <= desc_data;
    accept_now <= desc_now;
  end

  assign flow = descriptor[26:17];

  if (PROFILES == 4) begin : g_four_profiles
    assign profile = {1'b0, descriptor[28:27]};
  end else begin : g_profiles
    assign profile = descriptor[29:27];
  end

  // arrival age clamp
  logic [19:0] arrival_given;
  logic [19:0] age;
  logic        arrival_ahead;
  logic        arrival_old;
  logic [19:0] arrival_clamped;
  logic        arrival_clock;

  assign arrival_given = descriptor[63:44];
  assign age           = accept_now - arrival_given;
  assign arrival_ahead = age[19];
  assign arrival_old   = !age[19] && (age > AGE_LIMIT);

  always_comb begin
    if (arrival_ahead) begin
      arrival_clamped = accept_now;
    end else if (arrival_old) begin
      arrival_clamped = accept_now - AGE_LIMIT;
    end else begin
      arrival_clamped = arrival_given;
    end
  end

  drs_clock_gate u_arrival_gate (
    .clk     (clk),
    .en      (packet_cycle[0]),
    .test_en (test_mode),
    .gclk    (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival <= arrival_clamped;
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_desc       <= 1'b0;
      count_desc_flow0 <= 1'b0;
      count_age_clamp  <= 1'b0;
    end else begin
      count_desc       <= accept;
      count_desc_flow0 <= accept & accept_flow0;
      count_age_clamp  <= packet_cycle[0] & (arrival_ahead | arrival_old);
    end
  end

endmodule
