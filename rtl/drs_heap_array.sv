// Flip-flop array of heap nodes or vacancy counts, read a sibling pair at a time
module drs_heap_array #(
  parameter int INDEX_WIDTH = 1,
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [WIDTH-1:0]       even_word,
  output logic [WIDTH-1:0]       odd_word,
  input  logic                   write_enable,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [WIDTH-1:0]       write_word
);

  localparam int ENTRIES = 1 << INDEX_WIDTH;

  wire [WIDTH-1:0] entry_word [ENTRIES];

  // pair read
  assign even_word = entry_word[read_index & ~INDEX_WIDTH'(1)];
  assign odd_word = entry_word[read_index | INDEX_WIDTH'(1)];

  // One clock gate per entry. The gate also opens while the reset is held,
  // so that the reset acts in simulation even when it never had a falling edge.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    drs_clock_gate u_gate (
      .clk     (clk),
      .en      ((write_enable && write_index == INDEX_WIDTH'(entry)) || !rst_n),
      .test_en (test_mode),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= RESET_WORD;
      end else begin
        entry_q <= write_word;
      end
    end

    assign entry_word[entry] = entry_q;
  end

endmodule
