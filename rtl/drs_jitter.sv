// Correlated jitter, order clamp, flow state and tagged output. Each packet
// reads its flow's state word in cycle 1 and writes it back in cycle 7, so the
// next packet of the same flow, four cycles behind, reads the macro before
// that write lands and takes n and L from the pipeline instead. A sweep keeps
// every last-release time within 2^17 ticks of now, after first writing every
// word once following the reset.
module drs_jitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [1:0]  slot_phase,
  input  logic [7:0]  packet_cycle,
  input  logic [63:0] descriptor,
  input  logic [9:0]  flow,
  input  logic [2:0]  profile,
  input  logic [19:0] arrival,
  input  logic [19:0] delay,
  input  logic [19:0] now,

  input  logic [7:0]  profile_rho,
  input  logic [10:0] profile_span,
  input  logic        profile_enable,

  input  logic        seed_write,
  input  logic [31:0] seed_data,
  output logic [31:0] seed_state,

  input  logic        flow_request,
  input  logic [9:0]  flow_address,
  output logic        flow_accept,
  output logic [31:0] flow_read_data,

  output logic        tag_valid,
  input  logic        tag_ready,
  output logic [83:0] tag_data,
  output logic        tag_space,

  output logic        init,

  output logic        count_order_clamp,
  output logic        count_tag,
  output logic        count_profile,
  output logic [2:0]  count_profile_index
);

  localparam logic [19:0] AGE_LIMIT = 20'h20000;

  logic lookup;
  logic write_back;

  assign lookup     = packet_cycle[1];
  assign write_back = packet_cycle[7];

  // jitter draw
  logic [31:0]        leap_state;
  logic [11:0]        draw;
  logic signed [11:0] sample_next;
  logic signed [11:0] sample;
  logic               sample_clock;

  drs_lfsr #(
    .RESET_SEED (32'h9E37_79B9)
  ) u_lfsr (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .advance    (packet_cycle[0]),
    .write      (seed_write),
    .write_data (seed_data),
    .state      (seed_state),
    .leap_state (leap_state)
  );

  // r = v - 2048, with v = 0 giving -2047
  assign draw        = leap_state[31:20];
  assign sample_next = (draw == '0) ? -12'sd2047 : $signed({~draw[11], draw[10:0]});

  drs_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (packet_cycle[0]),
    .test_en (test_mode),
    .gclk    (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample <= sample_next;
  end

  // profile and arrival as of the lookup cycle
  logic [7:0]  rho;
  logic [10:0] span;
  logic        enable;
  logic [19:0] arrival_held;
  logic        lookup_clock;

  drs_clock_gate u_lookup_gate (
    .clk     (clk),
    .en      (lookup),
    .test_en (test_mode),
    .gclk    (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    rho          <= profile_rho;
    span         <= profile_span;
    enable       <= profile_enable;
    arrival_held <= arrival;
  end

  // same flow as the packet one slot ahead
  logic [9:0] previous_flow;
  logic [2:0] previous_profile;
  logic       forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else if (lookup) begin
      forward <= packet_cycle[5] && previous_flow == flow;
    end
  end

  // Flow state and sweep. Port 0 takes the packet read in phase 1, the sweep
  // write in phase 2 and the packet write in phase 3 (all phases during the
  // reset pass); port 1 takes the sweep read in phase 0 and ring reads in
  // phase 1. A sweep read and its write fall between two packet writes, and a
  // packet that read the word before the sweep wrote it writes it back later,
  // so a packet of the same flow always wins without a check.
  logic [8:0]         sweep_row;
  logic               sweep_read;
  logic               sweep_fetch;
  logic               sweep_write_slot;
  logic [19:0]        sweep_last;
  logic [31:0]        state_word [2];
  logic [31:0]        read_word [2];
  logic [31:0]        swept_word [2];
  logic [1:0]         stale;
  logic signed [11:0] normalized_next;
  logic [19:0]        release_time;

  assign sweep_read       = !init && slot_phase == 2'd0;
  assign sweep_fetch      = !init && slot_phase == 2'd1;
  assign sweep_write_slot = !init && slot_phase == 2'd2;
  assign sweep_last       = now - AGE_LIMIT;
  assign flow_accept      = flow_request && !init && slot_phase == 2'd1;

  // The reset pass lasts 512 cycles, a whole number of slots, so the
  // first sweep read after it falls in the first cycle of a slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init      <= 1'b1;
      sweep_row <= '0;
    end else if (init) begin
      sweep_row <= sweep_row + 9'd1;
      if (sweep_row == '1) begin
        init <= 1'b0;
      end
    end else if (sweep_write_slot) begin
      sweep_row <= sweep_row + 9'd1;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_state
    logic        port0_enable;
    logic        port0_write;
    logic [8:0]  port0_address;
    logic [31:0] port0_data;
    logic [31:0] swept;
    logic [19:0] age;
    logic        swept_clock;

    assign swept_word[m] = swept;

    assign age      = now - swept_word[m][19:0];
    assign stale[m] = !age[19] && (age > AGE_LIMIT);

    always_comb begin
      port0_enable  = 1'b0;
      port0_write   = 1'b1;
      port0_address = sweep_row;
      port0_data    = {12'd0, sweep_last};
      if (init) begin
        port0_enable = 1'b1;
      end else if (lookup) begin
        port0_enable  = flow[9] == 1'(m);
        port0_write   = 1'b0;
        port0_address = flow[8:0];
      end else if (write_back) begin
        port0_enable  = previous_flow[9] == 1'(m);
        port0_address = previous_flow[8:0];
        port0_data    = {normalized_next, release_time};
      end else if (sweep_write_slot) begin
        port0_enable = stale[m];
        port0_data   = {swept_word[m][31:20], sweep_last};
      end
    end

    drs_sram_512x32 u_fs (
      .clk       (clk),
      .test_mode (test_mode),
      .p0_en     (port0_enable),
      .p0_we     (port0_write),
      .p0_addr   (port0_address),
      .p0_wdata  (port0_data),
      .p0_rdata  (state_word[m]),
      .p1_en     (sweep_read || (flow_accept && flow_address[9] == 1'(m))),
      .p1_addr   (sweep_read ? sweep_row : flow_address[8:0]),
      .p1_rdata  (read_word[m])
    );

    drs_clock_gate u_swept_gate (
      .clk     (clk),
      .en      (sweep_fetch),
      .test_en (test_mode),
      .gclk    (swept_clock)
    );

    always_ff @(posedge swept_clock) begin
      swept <= read_word[m];
    end
  end

  // ring read of a flow state word
  logic flow_read_pending;
  logic ring_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_read_pending <= 1'b0;
    end else begin
      flow_read_pending <= flow_accept;
    end
  end

  drs_clock_gate u_ring_gate (
    .clk     (clk),
    .en      (flow_read_pending),
    .test_en (test_mode),
    .gclk    (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    flow_read_data <= read_word[flow_address[9]];
  end

  // state word, forwarded from the packet ahead when it is the same flow
  logic [31:0]        packet_word;
  logic signed [11:0] normalized_previous;
  logic [19:0]        last_stored;
  logic [8:0]         weight;
  logic signed [20:0] weighted_sample;
  logic               word_clock;

  assign packet_word = state_word[flow[9]];
  assign weight      = 9'd256 - {1'b0, rho};

  drs_clock_gate u_word_gate (
    .clk     (clk),
    .en      (packet_cycle[2]),
    .test_en (test_mode),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    normalized_previous <= forward ? normalized_next : packet_word[31:20];
    last_stored         <= packet_word[19:0];
    weighted_sample     <= $signed({1'b0, weight}) * sample + 21'sd128;
  end

  // n_new = (rho * n_prev + (256 - rho) * r + 128) >>> 8
  logic signed [20:0] normalized_sum;
  logic [19:0]        last_release;
  logic               normalized_clock;

  assign normalized_sum = $signed({1'b0, rho}) * normalized_previous + weighted_sample;

  drs_clock_gate u_normalized_gate (
    .clk     (clk),
    .en      (packet_cycle[3]),
    .test_en (test_mode),
    .gclk    (normalized_clock)
  );

  always_ff @(posedge normalized_clock) begin
    normalized_next  <= normalized_sum[19:8];
    last_release     <= forward ? release_time : last_stored;
    previous_flow    <= flow;
    previous_profile <= profile;
  end

  // jitter = (n_new * span + 1024) >>> 11
  logic signed [22:0] jitter_product;
  logic signed [11:0] jitter;
  logic               jitter_clock;

  assign jitter_product = normalized_next * $signed({1'b0, span}) + 23'sd1024;

  drs_clock_gate u_jitter_gate (
    .clk     (clk),
    .en      (packet_cycle[4]),
    .test_en (test_mode),
    .gclk    (jitter_clock)
  );

  always_ff @(posedge jitter_clock) begin
    jitter <= enable ? jitter_product[22:11] : '0;
  end

  // release time and order clamp
  logic [19:0] jittered_arrival;
  logic [19:0] release_sum;
  logic [19:0] order_difference;
  logic [19:0] release_unclamped;
  logic        order_clamp;
  logic        partial_clock;
  logic        release_clock;

  drs_clock_gate u_partial_gate (
    .clk     (clk),
    .en      (packet_cycle[5]),
    .test_en (test_mode),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    jittered_arrival <= arrival_held + {{8{jitter[11]}}, jitter};
  end

  assign release_sum      = jittered_arrival + delay;
  assign order_difference = release_sum - last_release;

  drs_clock_gate u_release_gate (
    .clk     (clk),
    .en      (packet_cycle[6]),
    .test_en (test_mode),
    .gclk    (release_clock)
  );

  always_ff @(posedge release_clock) begin
    release_unclamped <= release_sum;
    order_clamp       <= order_difference[19];
  end

  // The respin gates this select with the profile's reorder bit, so the
  // select stays a lone flop with slack to spare.
  assign release_time = order_clamp ? last_release : release_unclamped;

  // tagged output
  drs_tag_buffer u_tag (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .allocate     (packet_cycle[0]),
    .descriptor   (descriptor),
    .complete     (write_back),
    .release_time (release_time),
    .tag_valid    (tag_valid),
    .tag_ready    (tag_ready),
    .tag_data     (tag_data),
    .space        (tag_space),
    .count_tag    (count_tag)
  );

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_order_clamp   <= 1'b0;
      count_profile       <= 1'b0;
      count_profile_index <= '0;
    end else begin
      count_order_clamp   <= write_back & order_clamp;
      count_profile       <= write_back;
      if (write_back) begin
        count_profile_index <= previous_profile;
      end
    end
  end

endmodule
