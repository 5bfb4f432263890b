// Tagged-descriptor buffer. An entry is taken for each descriptor as it
// enters the path and filled with its release time at the end, so the entries
// leave in arrival order. The ingress takes a descriptor only while an entry
// is free, which holds the link instead of stalling the fixed-cycle path.
module drs_tag_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        allocate,
  input  logic [63:0] descriptor,
  input  logic        complete,
  input  logic [19:0] release_time,

  output logic        tag_valid,
  input  logic        tag_ready,
  output logic [83:0] tag_data,

  output logic        space,
  output logic        count_tag
);

  localparam int ENTRIES = 4;

  logic [1:0]  write_index;
  logic [1:0]  complete_index;
  logic [1:0]  read_index;
  logic [2:0]  used;
  logic [ENTRIES-1:0] filled;
  logic        transfer;

  logic [63:0] entry_descriptor [ENTRIES];
  logic [19:0] entry_release [ENTRIES];

  assign tag_valid = filled[read_index];
  assign transfer  = tag_valid & tag_ready;
  assign tag_data  = {entry_release[read_index], entry_descriptor[read_index]};
  assign space     = used < 3'(ENTRIES);

  // entry storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [63:0] stored_descriptor;
    logic [19:0] stored_release;
    logic        descriptor_clock;
    logic        release_clock;

    assign entry_descriptor[i] = stored_descriptor;
    assign entry_release[i]    = stored_release;

    drs_clock_gate u_descriptor_gate (
      .clk     (clk),
      .en      (allocate && write_index == 2'(i)),
      .test_en (test_mode),
      .gclk    (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      stored_descriptor <= descriptor;
    end

    drs_clock_gate u_release_gate (
      .clk     (clk),
      .en      (complete && complete_index == 2'(i)),
      .test_en (test_mode),
      .gclk    (release_clock)
    );

    always_ff @(posedge release_clock) begin
      stored_release <= release_time;
    end
  end

  // pointers and fill state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index    <= '0;
      complete_index <= '0;
      read_index     <= '0;
      used           <= '0;
      filled         <= '0;
      count_tag      <= 1'b0;
    end else begin
      if (allocate) begin
        write_index <= write_index + 2'd1;
      end
      if (complete) begin
        complete_index <= complete_index + 2'd1;
      end
      if (transfer) begin
        read_index <= read_index + 2'd1;
      end
      used <= used + 3'(allocate) - 3'(transfer);
      for (int i = 0; i < ENTRIES; i++) begin
        if (complete && complete_index == 2'(i)) begin
          filled[i] <= 1'b1;
        end else if (transfer && read_index == 2'(i)) begin
          filled[i] <= 1'b0;
        end
      end
      count_tag <= transfer;
    end
  end

endmodule
