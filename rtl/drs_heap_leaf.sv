// Heap stage at level 9, the leaves: an insert fills its empty node and a pop
// clears the hole, both written to L9 one cycle later
module drs_heap_leaf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // operation entering from level 8
  input  logic        enter_insert,
  input  logic        enter_pop,
  input  logic [8:0]  enter_node,
  input  logic [29:0] enter_value,
  input  logic [29:0] enter_even_entry,
  input  logic [29:0] enter_odd_entry,

  // this stage, for level 8
  output logic        active,
  output logic [8:0]  node,
  output logic [29:0] chosen_entry,

  // node write
  output logic        write_enable,
  output logic [29:0] write_entry
);

  logic        insert_q;
  logic        pop_q;
  logic        write_q;
  logic        write_value_q;
  logic [8:0]  node_q;
  logic [29:0] value_q;
  logic [29:0] even_entry_q;
  logic [29:0] odd_entry_q;
  logic        stage_clock;

  // operation flags and held write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_q <= 1'b0;
      pop_q <= 1'b0;
      write_q <= 1'b0;
      write_value_q <= 1'b0;
    end else begin
      insert_q <= enter_insert;
      pop_q <= enter_pop;
      write_q <= insert_q | pop_q;
      write_value_q <= insert_q;
    end
  end

  // stage registers
  drs_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (enter_insert | enter_pop),
    .test_en (test_mode),
    .gclk    (stage_clock)
  );

  // Data registers have no reset because the operation flags qualify them.
  always_ff @(posedge stage_clock) begin
    node_q <= enter_node;
    value_q <= enter_value;
    even_entry_q <= enter_even_entry;
    odd_entry_q <= enter_odd_entry;
  end

  assign active = insert_q | pop_q;
  assign node = node_q;
  assign chosen_entry = node_q[0] ? odd_entry_q : even_entry_q;

  assign write_enable = write_q;
  assign write_entry = write_value_q ? value_q : 30'd0;

  // an insert only reaches a leaf that is empty
  assert property (@(posedge clk) disable iff (!rst_n) insert_q |-> chosen_entry[29:20] == 10'd0);

endmodule
