// Delay draw by inverse-CDF lookup. The LFSR leaps in cycle 0 of a packet and
// the draw gives the table point and the fraction, both ports of the
// profile's table macro read the two points in cycle 1, and the interpolation
// is split into a subtract, a multiply and an add in cycles 3 to 5. The delay
// is ready in cycle 6, when the jitter unit adds it.
module drs_delay #(
  parameter int PROFILES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [7:0]  packet_cycle,
  input  logic [2:0]  profile,
  input  logic        profile_enable,

  input  logic        seed_write,
  input  logic [31:0] seed_data,
  output logic [31:0] seed_state,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [19:0] table_write_data,
  output logic        table_accept,
  output logic [19:0] table_read_data,

  output logic [19:0] delay
);

  localparam int TABLES = (PROFILES > 4) ? 2 : 1;

  // draw
  logic [31:0] leap_state;
  logic [16:0] draw;
  logic [23:0] scaled;

  drs_lfsr #(
    .RESET_SEED (32'h2545_F491)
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

  assign draw   = leap_state[31:15];
  assign scaled = {draw, 7'd0} - {7'd0, draw};

  logic [6:0] point;
  logic [6:0] point_next;
  logic [9:0] fraction;
  logic       draw_clock;

  drs_clock_gate u_draw_gate (
    .clk     (clk),
    .en      (packet_cycle[0]),
    .test_en (test_mode),
    .gclk    (draw_clock)
  );

  always_ff @(posedge draw_clock) begin
    point      <= scaled[23:17];
    point_next <= scaled[23:17] + 7'd1;
    fraction   <= scaled[16:7];
  end

  // table macros
  logic        lookup;
  logic        table_read;
  logic [31:0] point_data [TABLES];
  logic [31:0] next_point_data [TABLES];

  assign lookup       = packet_cycle[1];
  assign table_accept = table_request & !lookup;
  assign table_read   = table_accept & !table_write;

  for (genvar m = 0; m < TABLES; m++) begin : g_table
    logic port0_enable;
    logic port1_enable;

    assign port0_enable = (lookup && profile[2] == 1'(m)) || (table_accept && table_address[9] == 1'(m));
    assign port1_enable = lookup && (profile[2] == 1'(m));

    drs_sram_512x32 u_cdf (
      .clk       (clk),
      .test_mode (test_mode),
      .p0_en     (port0_enable),
      .p0_we     (!lookup & table_write),
      .p0_addr   (lookup ? {profile[1:0], point} : table_address[8:0]),
      .p0_wdata  ({12'd0, table_write_data}),
      .p0_rdata  (point_data[m]),
      .p1_en     (port1_enable),
      .p1_addr   ({profile[1:0], point_next}),
      .p1_rdata  (next_point_data[m])
    );
  end

  logic [19:0] point_entry;
  logic [19:0] next_point_entry;
  logic [19:0] window_entry;

  if (TABLES == 2) begin : g_two_tables
    assign point_entry      = profile[2] ? point_data[1][19:0] : point_data[0][19:0];
    assign next_point_entry = profile[2] ? next_point_data[1][19:0] : next_point_data[0][19:0];
    assign window_entry     = table_address[9] ? point_data[1][19:0] : point_data[0][19:0];
  end else begin : g_one_table
    assign point_entry      = point_data[0][19:0];
    assign next_point_entry = next_point_data[0][19:0];
    assign window_entry     = point_data[0][19:0];
  end

  // ring read data, registered in the cycle after the macro's output
  logic table_read_pending;
  logic window_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_pending <= 1'b0;
    end else begin
      table_read_pending <= table_read;
    end
  end

  drs_clock_gate u_window_gate (
    .clk     (clk),
    .en      (table_read_pending),
    .test_en (test_mode),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    table_read_data <= window_entry;
  end

  // profile enable as of the lookup cycle
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (lookup) begin
      enable <= profile_enable;
    end
  end

  // table entries
  logic [19:0] entry_low;
  logic [19:0] entry_high;
  logic        entry_clock;

  drs_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (packet_cycle[2]),
    .test_en (test_mode),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_low  <= point_entry;
    entry_high <= next_point_entry;
  end

  // interpolation: subtract, multiply, add
  logic signed [20:0] difference;
  logic signed [31:0] product;
  logic [19:0]        step;
  logic               difference_clock;
  logic               step_clock;
  logic               delay_clock;

  drs_clock_gate u_difference_gate (
    .clk     (clk),
    .en      (packet_cycle[3]),
    .test_en (test_mode),
    .gclk    (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference <= $signed({1'b0, entry_high}) - $signed({1'b0, entry_low});
  end

  assign product = difference * $signed({1'b0, fraction});

  drs_clock_gate u_step_gate (
    .clk     (clk),
    .en      (packet_cycle[4]),
    .test_en (test_mode),
    .gclk    (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step <= product[29:10];
  end

  drs_clock_gate u_delay_gate (
    .clk     (clk),
    .en      (packet_cycle[5]),
    .test_en (test_mode),
    .gclk    (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay <= enable ? entry_low + step : '0;
  end

endmodule
