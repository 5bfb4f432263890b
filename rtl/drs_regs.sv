// Register file behind the ring. One access is served at a time: plain
// registers answer in the next cycle, and the table and flow-state windows
// wait for their macro port and then for the registered read data. The
// profile words, seeds, counters and status live here, and the selected
// profile word is read by the delay and jitter units in their lookup cycle.
module drs_regs #(
  parameter int PROFILES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_done,
  output logic [31:0] register_read_data,
  output logic        register_error,

  input  logic [2:0]  lookup_profile,
  output logic [7:0]  profile_rho,
  output logic [10:0] profile_span,
  output logic        profile_enable,

  output logic        delay_seed_write,
  output logic        jitter_seed_write,
  output logic [31:0] seed_data,
  input  logic [31:0] delay_seed_state,
  input  logic [31:0] jitter_seed_state,

  output logic        table_request,
  output logic        table_write,
  output logic [9:0]  table_address,
  output logic [19:0] table_write_data,
  input  logic        table_accept,
  input  logic [19:0] table_read_data,

  output logic        flow_request,
  output logic [9:0]  flow_address,
  input  logic        flow_accept,
  input  logic [31:0] flow_read_data,

  input  logic        init,
  input  logic        overdue,
  input  logic        root_due,
  input  logic        release_valid,
  input  logic        release_ready,

  input  logic        count_desc,
  input  logic        count_desc_flow0,
  input  logic        count_age_clamp,
  input  logic        count_order_clamp,
  input  logic        count_head,
  input  logic        count_head_flow0,
  input  logic        count_release,
  input  logic        count_tag,
  input  logic        count_profile,
  input  logic [2:0]  count_profile_index
);

  localparam logic [31:0] IDENTITY    = 32'h0D5C_0001;
  localparam logic [19:0] TABLE_LIMIT = 20'h40000;

  // address decode
  logic [15:0] address;
  logic        select_identity;
  logic        select_status;
  logic        select_delay_seed;
  logic        select_jitter_seed;
  logic        select_counter;
  logic        select_profile_counter;
  logic        select_profile;
  logic        select_table;
  logic        select_flow;
  logic        mapped;
  logic [2:0]  index;

  assign address = register_address;
  assign index   = address[2:0];

  assign select_identity        = address == 16'h0000;
  assign select_status          = address == 16'h0001;
  assign select_delay_seed      = address == 16'h0002;
  assign select_jitter_seed     = address == 16'h0003;
  assign select_counter         = address[15:3] == 13'h0002;
  assign select_profile_counter = address[15:3] == 13'h0004 && 32'(index) < PROFILES;
  assign select_profile         = address[15:3] == 13'h0008 && 32'(index) < PROFILES;
  assign select_table           = address[15:10] == 6'h01 && 32'(address[9:7]) < PROFILES;
  assign select_flow            = address[15:10] == 6'h02;

  assign mapped = select_identity | select_status | select_delay_seed | select_jitter_seed
                | select_counter | select_profile_counter | select_profile
                | select_table | select_flow;

  // access sequence
  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    FLOW,
    READ_WAIT,
    READ_TAKE,
    DONE,
    RELEASE
  } access_state_t;

  access_state_t state;
  logic          issue;
  logic          write_strobe;
  logic          take_read;

  assign issue         = state == IDLE && register_request && !select_table
                         && !(select_flow && !register_write);
  assign write_strobe  = issue & register_write;
  assign take_read     = state == READ_TAKE;
  assign register_done = state == DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (register_request) begin
            if (select_table) begin
              state <= TABLE;
            end else if (select_flow && !register_write) begin
              state <= FLOW;
            end else begin
              state <= DONE;
            end
          end
        end
        TABLE: begin
          if (table_accept) begin
            state <= register_write ? DONE : READ_WAIT;
          end
        end
        // A flow-state read can wait out the reset pass, so it is dropped
        // if a ring reset takes the request away meanwhile.
        FLOW: begin
          if (!register_request) begin
            state <= IDLE;
          end else if (flow_accept) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: state <= READ_TAKE;
        READ_TAKE: state <= DONE;
        DONE:      state <= RELEASE;
        default: begin
          if (!register_request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // table and flow-state windows
  assign table_request    = state == TABLE;
  assign table_write      = register_write;
  assign table_address    = address[9:0];
  assign table_write_data = (register_write_data[19:0] > TABLE_LIMIT) ? TABLE_LIMIT
                                                                     : register_write_data[19:0];
  assign flow_request     = state == FLOW;
  assign flow_address     = address[9:0];

  // seeds
  assign seed_data         = register_write_data;
  assign delay_seed_write  = write_strobe & select_delay_seed;
  assign jitter_seed_write = write_strobe & select_jitter_seed;

  // status
  logic overdue_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overdue_seen <= 1'b0;
    end else begin
      overdue_seen <= overdue | (overdue_seen & !(write_strobe & select_status & register_write_data[1]));
    end
  end

  // Gates of registers with a reset also open in reset, so that the reset
  // acts even where it comes without an edge of its own (at time zero).

  // profile words
  logic [20:0] profile_word [8];

  for (genvar p = 0; p < 8; p++) begin : g_profile
    if (p < PROFILES) begin : g_word
      logic [20:0] word;
      logic        word_clock;

      assign profile_word[p] = word;

      drs_clock_gate u_word_gate (
        .clk     (clk),
        .en      ((write_strobe && select_profile && index == 3'(p)) || !rst_n),
        .test_en (test_mode),
        .gclk    (word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= register_write_data[20:0];
        end
      end
    end else begin : g_absent
      assign profile_word[p] = '0;
    end
  end

  logic [20:0] lookup_word;

  assign lookup_word    = profile_word[lookup_profile];
  assign profile_rho    = lookup_word[7:0];
  assign profile_span   = lookup_word[18:8];
  assign profile_enable = lookup_word[19];

  // counters; a write clears and wins over a count in the same cycle
  logic [7:0]  global_event;
  logic [31:0] global_count [8];
  logic [31:0] profile_count [8];

  assign global_event = {count_tag, count_release, count_head_flow0, count_head,
                         count_order_clamp, count_age_clamp, count_desc_flow0, count_desc};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic [31:0] count;
    logic        clear;
    logic        counter_clock;

    assign clear           = write_strobe && select_counter && index == 3'(i);
    assign global_count[i] = count;

    drs_clock_gate u_counter_gate (
      .clk     (clk),
      .en      (clear | global_event[i] | !rst_n),
      .test_en (test_mode),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= clear ? '0 : count + 32'd1;
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_profile_counter
    if (p < PROFILES) begin : g_count
      logic [31:0] count;
      logic        clear;
      logic        increment;
      logic        counter_clock;

      assign profile_count[p] = count;

      assign clear     = write_strobe && select_profile_counter && index == 3'(p);
      assign increment = count_profile && count_profile_index == 3'(p);

      drs_clock_gate u_counter_gate (
        .clk     (clk),
        .en      (clear | increment | !rst_n),
        .test_en (test_mode),
        .gclk    (counter_clock)
      );

      always_ff @(posedge counter_clock or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= clear ? '0 : count + 32'd1;
        end
      end
    end else begin : g_absent
      assign profile_count[p] = '0;
    end
  end

  // read data and status of the answer
  logic [31:0] read_value;
  logic        answer_clock;

  always_comb begin
    read_value = '0;
    if (select_identity) begin
      read_value = IDENTITY;
    end else if (select_status) begin
      read_value = {29'd0, root_due, overdue_seen, init};
    end else if (select_delay_seed) begin
      read_value = delay_seed_state;
    end else if (select_jitter_seed) begin
      read_value = jitter_seed_state;
    end else if (select_counter) begin
      read_value = global_count[index];
    end else if (select_profile_counter) begin
      read_value = profile_count[index];
    end else if (select_profile) begin
      read_value = {11'd0, profile_word[index]};
    end
  end

  drs_clock_gate u_answer_gate (
    .clk     (clk),
    .en      (issue | take_read),
    .test_en (test_mode),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (take_read) begin
      register_read_data <= select_table ? {12'd0, table_read_data} : flow_read_data;
    end else begin
      register_read_data <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_error <= 1'b0;
    end else if (state == IDLE && register_request) begin
      register_error <= !mapped;
    end
  end

endmodule
