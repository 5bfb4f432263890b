// One heap level's pipeline stage, for levels 1 to 8. An operation spends one
// cycle here at its node: an insert keeps the earlier of its entry and the
// node and carries the other to a child with room, and a pop fills the node
// with the earlier child and moves the hole there. The chosen child's index
// leaves for the next level in the same cycle. From level 5 down the node
// write is held one more cycle in the stage registers, which then act as the
// level's write register, and the stage above bypasses its reads from it.
module drs_heap_stage #(
  parameter int LEVEL = 1,
  localparam int COUNT_WIDTH = 10 - LEVEL,
  localparam int CHILD_COUNT_WIDTH = (LEVEL < 8) ? 9 - LEVEL : 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // operation entering from the level above
  input  logic                         enter_insert,
  input  logic                         enter_pop,
  input  logic [LEVEL-1:0]             enter_node,
  input  logic [29:0]                  enter_value,
  input  logic [29:0]                  enter_even_entry,
  input  logic [29:0]                  enter_odd_entry,
  input  logic [COUNT_WIDTH-1:0]       enter_even_count,
  input  logic [COUNT_WIDTH-1:0]       enter_odd_count,

  // children of the node, as read from storage
  input  logic [29:0]                  child_even_entry,
  input  logic [29:0]                  child_odd_entry,
  input  logic [CHILD_COUNT_WIDTH-1:0] child_even_count,
  input  logic [CHILD_COUNT_WIDTH-1:0] child_odd_count,

  // stage of the level below
  input  logic                         below_active,
  input  logic [LEVEL:0]               below_node,
  input  logic [29:0]                  below_write_entry,
  input  logic [CHILD_COUNT_WIDTH-1:0] below_write_count,
  input  logic [29:0]                  below_chosen_entry,

  // operation leaving for the level below
  output logic                         leave_insert,
  output logic                         leave_pop,
  output logic [LEVEL:0]               leave_node,
  output logic [29:0]                  leave_value,
  output logic [29:0]                  leave_even_entry,
  output logic [29:0]                  leave_odd_entry,
  output logic [CHILD_COUNT_WIDTH-1:0] leave_even_count,
  output logic [CHILD_COUNT_WIDTH-1:0] leave_odd_count,

  // this stage, for the level above
  output logic                         active,
  output logic [LEVEL-1:0]             node,
  output logic [29:0]                  chosen_entry,

  // node and count writes of this level
  output logic                         write_enable,
  output logic [29:0]                  write_entry,
  output logic [COUNT_WIDTH-1:0]       write_count,
  output logic                         count_write_enable,
  output logic [COUNT_WIDTH-1:0]       count_write_value
);

  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'((1 << COUNT_WIDTH) - 2);
  localparam bit CHILD_PENDING = LEVEL >= 4;
  localparam bit CHILD_IN_SRAM = LEVEL >= 5;
  localparam bit WRITE_HELD = LEVEL >= 5;
  localparam bit CHILD_COUNT_PENDING = LEVEL == 7;
  localparam bit CHILD_IS_LEAF = LEVEL == 8;

  logic                   insert_q;
  logic                   pop_q;
  logic [LEVEL-1:0]       node_q;
  logic [29:0]            value_q;
  logic [29:0]            even_entry_q;
  logic [29:0]            odd_entry_q;
  logic [COUNT_WIDTH-1:0] even_count_q;
  logic [COUNT_WIDTH-1:0] odd_count_q;
  logic                   match_even_q;
  logic                   match_odd_q;
  logic                   stage_clock;

  logic [29:0]                  node_entry;
  logic [COUNT_WIDTH-1:0]       node_count;
  logic                         node_empty;
  logic                         keep_value;
  logic                         pop_stop;
  logic [29:0]                  even_entry;
  logic [29:0]                  odd_entry;
  logic [CHILD_COUNT_WIDTH-1:0] even_count;
  logic [CHILD_COUNT_WIDTH-1:0] odd_count;
  logic                         even_room;
  logic                         odd_first;
  logic                         choice;
  logic [COUNT_WIDTH-1:0]       new_count;

  // operation flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_q <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      insert_q <= enter_insert;
      pop_q <= enter_pop;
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
    even_count_q <= enter_even_count;
    odd_count_q <= enter_odd_count;
  end

  assign active = insert_q | pop_q;
  assign node = node_q;

  // node as read by the level above
  assign node_entry = node_q[0] ? odd_entry_q : even_entry_q;
  assign node_count = node_q[0] ? odd_count_q : even_count_q;
  assign node_empty = node_entry[29:20] == 10'd0;
  assign chosen_entry = node_entry;

  // insert keeps the earlier entry here
  drs_heap_order u_keep (
    .first       (node_entry),
    .second      (value_q),
    .second_wins (keep_value)
  );

  // pop stops where every descendant is empty
  assign pop_stop = node_count == FULL_COUNT;

  // Address match with the write pending one level down, registered as the
  // operation enters so that it only selects among ready compares.
  if (CHILD_PENDING) begin : g_match
    logic same_parent;

    assign same_parent = below_active & (enter_insert | enter_pop) & (below_node[LEVEL:1] == enter_node);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        match_even_q <= 1'b0;
        match_odd_q <= 1'b0;
      end else begin
        match_even_q <= same_parent & !below_node[0];
        match_odd_q <= same_parent & below_node[0];
      end
    end

    assign even_entry = match_even_q ? below_write_entry : child_even_entry;
    assign odd_entry = match_odd_q ? below_write_entry : child_odd_entry;
  end else begin : g_no_match
    assign match_even_q = 1'b0;
    assign match_odd_q = 1'b0;
    assign even_entry = child_even_entry;
    assign odd_entry = child_odd_entry;
  end

  if (CHILD_COUNT_PENDING) begin : g_count_bypass
    assign even_count = match_even_q ? below_write_count : child_even_count;
    assign odd_count = match_odd_q ? below_write_count : child_odd_count;
  end else begin : g_count_direct
    assign even_count = child_even_count;
    assign odd_count = child_odd_count;
  end

  // Pop choice. On the SRAM levels the read data arrives half a cycle late,
  // so the three possible pairs are compared in parallel and the registered
  // match picks one of the results.
  if (CHILD_IN_SRAM) begin : g_parallel_order
    logic odd_first_ports;
    logic odd_first_write_even;
    logic odd_first_write_odd;

    drs_heap_order u_order_ports (
      .first       (child_even_entry),
      .second      (child_odd_entry),
      .second_wins (odd_first_ports)
    );

    drs_heap_order u_order_write_even (
      .first       (below_write_entry),
      .second      (child_odd_entry),
      .second_wins (odd_first_write_even)
    );

    drs_heap_order u_order_write_odd (
      .first       (child_even_entry),
      .second      (below_write_entry),
      .second_wins (odd_first_write_odd)
    );

    assign odd_first = (match_even_q & odd_first_write_even)
                     | (match_odd_q & odd_first_write_odd)
                     | (!match_even_q & !match_odd_q & odd_first_ports);
  end else begin : g_order
    drs_heap_order u_order (
      .first       (even_entry),
      .second      (odd_entry),
      .second_wins (odd_first)
    );
  end

  // insert goes to the even child while it has room
  if (CHILD_IS_LEAF) begin : g_leaf_room
    assign even_room = even_entry[29:20] == 10'd0;
  end else begin : g_count_room
    assign even_room = even_count != '0;
  end

  assign choice = (pop_q & odd_first) | (insert_q & !even_room);

  // operation leaving
  assign leave_insert = insert_q & !node_empty;
  assign leave_pop = pop_q & !pop_stop;
  assign leave_node = {node_q, choice};
  assign leave_value = keep_value ? node_entry : value_q;
  assign leave_even_entry = even_entry;
  assign leave_odd_entry = odd_entry;
  assign leave_even_count = even_count;
  assign leave_odd_count = odd_count;

  // vacancy count
  always_comb begin
    new_count = node_count;
    if (leave_insert) begin
      new_count = node_count - 1'b1;
    end else if (leave_pop) begin
      new_count = node_count + 1'b1;
    end
  end

  // node write
  if (WRITE_HELD) begin : g_held_write
    logic write_q;
    logic move_q;
    logic keep_value_q;
    logic keep_node_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= 1'b0;
        move_q <= 1'b0;
        keep_value_q <= 1'b0;
        keep_node_q <= 1'b0;
      end else begin
        write_q <= active;
        move_q <= leave_pop;
        keep_value_q <= insert_q & keep_value;
        keep_node_q <= insert_q & !keep_value;
      end
    end

    // level 8 keeps its count in the word
    if (LEVEL == 8) begin : g_word_count
      logic [COUNT_WIDTH-1:0] count_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= '0;
        end else if (active) begin
          count_q <= new_count;
        end
      end

      assign write_count = count_q;
    end else begin : g_array_count
      assign write_count = new_count;
    end

    // The stage registers still hold this operation in the next cycle, and
    // the chosen child is the next stage's node.
    always_comb begin
      write_entry = '0;
      if (move_q) begin
        write_entry = below_chosen_entry;
      end else if (keep_value_q) begin
        write_entry = value_q;
      end else if (keep_node_q) begin
        write_entry = node_entry;
      end
    end

    assign write_enable = write_q;
    assign count_write_enable = leave_insert | leave_pop;
    assign count_write_value = new_count;
  end else begin : g_direct_write
    always_comb begin
      write_entry = '0;
      if (insert_q) begin
        write_entry = keep_value ? value_q : node_entry;
      end else if (!pop_stop) begin
        write_entry = choice ? odd_entry : even_entry;
      end
    end

    assign write_enable = active;
    assign write_count = new_count;
    assign count_write_enable = 1'b0;
    assign count_write_value = '0;
  end

endmodule
