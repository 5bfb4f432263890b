// Pipelined heap of queue heads, ordered by release time. Every second cycle
// the root starts an insert from the input register or a pop into the
// release register, and each operation then walks down one level per cycle,
// two levels behind the one before it. A head taken at a slot edge that is due
// and earlier than the root leaves straight from the input register two edges
// later, without entering. Levels 0 to 5 are flip-flops and levels 6 to 9 are
// SRAM macros, read on one cycle parity and written on the other. The
// scheduler time decides when the root is due.
module drs_heap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [19:0] now,
  input  logic        head_valid,
  output logic        head_ready,
  input  logic [9:0]  head_flow,
  input  logic [19:0] head_time,
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [9:0]  rel_flow,
  output logic        busy,
  output logic        hold,
  output logic        root_due,
  output logic        overdue,
  output logic        cnt_head,
  output logic        cnt_head_flow0,
  output logic        cnt_release
);

  localparam logic [9:0] ROOT_FULL_COUNT = 10'd1022;

  // Rows are mapped so that the chosen-child bit of a pair's index (bit 1)
  // reaches both ports on the address pin nearest the band between the macro
  // rows: addr[4] on the 256-row macros and addr[7] on L9.
  function automatic logic [7:0] row_256(input logic [7:0] index);
    return {index[7:5], index[1], index[3:2], index[4], index[0]};
  endfunction

  function automatic logic [8:0] row_512(input logic [8:0] index);
    return {index[8], index[1], index[6:2], index[7], index[0]};
  endfunction

  // operation entering each level
  wire         enter_insert [1:9];
  wire         enter_pop [1:9];
  wire  [8:0]  enter_node [1:9];
  wire  [29:0] enter_value [1:9];
  wire  [29:0] enter_even_entry [1:9];
  wire  [29:0] enter_odd_entry [1:9];
  wire  [8:0]  enter_even_count [1:9];
  wire  [8:0]  enter_odd_count [1:9];

  // children as read by the stages of levels 1 to 8
  wire  [29:0] child_even_entry [1:8];
  wire  [29:0] child_odd_entry [1:8];
  wire  [7:0]  child_even_count [1:8];
  wire  [7:0]  child_odd_count [1:8];

  // stages of levels 1 to 9
  wire         stage_active [1:9];
  wire  [8:0]  stage_node [1:9];
  wire  [29:0] stage_chosen [1:9];
  wire         stage_write_enable [1:9];
  wire  [29:0] stage_write_entry [1:9];
  wire  [8:0]  stage_write_count [1:9];
  wire         stage_count_write_enable [1:8];
  wire  [8:0]  stage_count_write_value [1:8];

  logic        sweep_q;
  logic [8:0]  sweep_row_q;
  logic        sweep_256_rows;

  logic [19:0] sched;
  logic        root_empty;
  logic [29:0] root_entry_q;
  logic [9:0]  root_count_q;
  logic        root_clock;

  logic        input_valid_q;
  logic [29:0] input_entry_q;
  logic        input_straight_q;
  logic        input_clock;
  logic        heap_room;
  logic        head_take;
  logic        head_keep;
  logic [19:0] head_floor;
  logic        head_stale;
  logic [19:0] head_time_raised;

  logic        slot_q;
  logic        last_pop_q;
  logic        root_time_due;
  logic [19:0] input_due_difference;
  logic        input_pops;
  logic        pop_slot;
  logic        bypass_go;
  logic        pop_go;
  logic        insert_go;

  logic        rel_valid_q;
  logic [9:0]  rel_flow_q;

  logic [38:0] l1_even_word;
  logic [38:0] l1_odd_word;
  logic        root_keep_input;
  logic        root_odd_first;
  logic        root_pop_stop;
  logic        root_choice;
  logic [29:0] root_next_entry;
  logic [9:0]  root_next_count;

  // reset sweep of the SRAM levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b1;
      sweep_row_q <= 9'd0;
    end else if (sweep_q) begin
      sweep_row_q <= sweep_row_q + 1'b1;
      if (sweep_row_q == 9'd511) begin
        sweep_q <= 1'b0;
      end
    end
  end

  assign sweep_256_rows = sweep_q & !sweep_row_q[8];
  assign busy = sweep_q;

  // scheduler time
  assign root_empty = root_entry_q[29:20] == 10'd0;

  drs_heap_schedule u_schedule (
    .clk       (clk),
    .rst_n     (rst_n),
    .now       (now),
    .root_empty(root_empty),
    .root_time (root_entry_q[19:0]),
    .sched     (sched),
    .root_due  (root_time_due),
    .hold      (hold),
    .overdue   (overdue)
  );

  // head input
  assign heap_room = root_empty | (root_count_q != 10'd0);
  assign head_ready = !input_valid_q & !sweep_q & heap_room;
  assign head_take = head_valid & head_ready;
  assign head_keep = head_take & (head_flow != 10'd0);

  // a head older than sched - 2^17 is raised to it
  assign head_floor = sched - 20'h2_0000;
  assign head_stale = (head_time[19] ^ head_floor[19]) ^ (head_time[18:0] < head_floor[18:0]);
  assign head_time_raised = head_stale ? head_floor : head_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else if (head_keep) begin
      input_valid_q <= 1'b1;
    end else if (insert_go | bypass_go) begin
      input_valid_q <= 1'b0;
    end
  end

  drs_clock_gate u_input_gate (
    .clk     (clk),
    .en      (head_keep),
    .test_en (test_mode),
    .gclk    (input_clock)
  );

  // The entry has no reset because input_valid_q qualifies it. A head taken at
  // a slot edge counts as entering there, so it may leave two edges later
  // without the insert. A raised head always enters, so that its lag is seen.
  always_ff @(posedge input_clock) begin
    input_entry_q <= {head_flow, head_time_raised};
    input_straight_q <= slot_q & !head_stale;
  end

  assign cnt_head = head_take;
  assign cnt_head_flow0 = head_take & (head_flow == 10'd0);

  // operation slots
  // A pop takes the waiting head instead of the root when the head is due and
  // earlier than the root (or the root is empty): the same release as an
  // insert and a pop of the new root, in one slot, with the heap left as it is.
  assign input_due_difference = sched - input_entry_q[19:0];
  assign input_pops = input_valid_q & input_straight_q & root_keep_input & !input_due_difference[19];
  assign pop_slot = slot_q & (root_time_due | input_pops) & !rel_valid_q & !(last_pop_q & input_valid_q);
  assign bypass_go = pop_slot & input_pops;
  assign pop_go = pop_slot & !input_pops;
  assign insert_go = slot_q & input_valid_q & !pop_slot;

  // due as the registers see it, with a head that will leave straight counted as the root
  assign root_due = root_time_due | input_pops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      last_pop_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
      if (slot_q) begin
        last_pop_q <= pop_slot;
      end
    end
  end

  // release register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid_q <= 1'b0;
      rel_flow_q <= 10'd0;
    end else if (pop_slot) begin
      rel_valid_q <= 1'b1;
      rel_flow_q <= input_pops ? input_entry_q[29:20] : root_entry_q[29:20];
    end else if (rel_ready) begin
      rel_valid_q <= 1'b0;
    end
  end

  assign rel_valid = rel_valid_q;
  assign rel_flow = rel_flow_q;
  assign cnt_release = rel_valid_q & rel_ready;

  // root stage
  drs_heap_order u_root_keep (
    .first       (root_entry_q),
    .second      (input_entry_q),
    .second_wins (root_keep_input)
  );

  drs_heap_order u_root_order (
    .first       (l1_even_word[29:0]),
    .second      (l1_odd_word[29:0]),
    .second_wins (root_odd_first)
  );

  assign root_pop_stop = root_count_q == ROOT_FULL_COUNT;
  assign root_choice = (pop_go & root_odd_first) | (insert_go & (l1_even_word[38:30] == 9'd0));

  assign enter_insert[1] = insert_go & !root_empty;
  assign enter_pop[1] = pop_go & !root_pop_stop;
  assign enter_node[1][0] = root_choice;
  assign enter_value[1] = root_keep_input ? root_entry_q : input_entry_q;
  assign enter_even_entry[1] = l1_even_word[29:0];
  assign enter_odd_entry[1] = l1_odd_word[29:0];
  assign enter_even_count[1] = l1_even_word[38:30];
  assign enter_odd_count[1] = l1_odd_word[38:30];

  always_comb begin
    root_next_entry = 30'd0;
    if (insert_go) begin
      root_next_entry = root_keep_input ? input_entry_q : root_entry_q;
    end else if (!root_pop_stop) begin
      root_next_entry = root_choice ? l1_odd_word[29:0] : l1_even_word[29:0];
    end
  end

  always_comb begin
    root_next_count = root_count_q;
    if (enter_insert[1]) begin
      root_next_count = root_count_q - 1'b1;
    end else if (enter_pop[1]) begin
      root_next_count = root_count_q + 1'b1;
    end
  end

  // open while the reset is held, as in the node arrays
  drs_clock_gate u_root_gate (
    .clk     (clk),
    .en      (insert_go | pop_go | !rst_n),
    .test_en (test_mode),
    .gclk    (root_clock)
  );

  always_ff @(posedge root_clock or negedge rst_n) begin
    if (!rst_n) begin
      root_entry_q <= 30'd0;
      root_count_q <= ROOT_FULL_COUNT;
    end else begin
      root_entry_q <= root_next_entry;
      root_count_q <= root_next_count;
    end
  end

  // stages of levels 1 to 8
  for (genvar level = 1; level <= 8; level++) begin : g_stage
    localparam int COUNT_WIDTH = 10 - level;
    localparam int CHILD_COUNT_WIDTH = (level < 8) ? 9 - level : 1;

    drs_heap_stage #(
      .LEVEL (level)
    ) u_stage (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .enter_insert       (enter_insert[level]),
      .enter_pop          (enter_pop[level]),
      .enter_node         (enter_node[level][level-1:0]),
      .enter_value        (enter_value[level]),
      .enter_even_entry   (enter_even_entry[level]),
      .enter_odd_entry    (enter_odd_entry[level]),
      .enter_even_count   (enter_even_count[level][COUNT_WIDTH-1:0]),
      .enter_odd_count    (enter_odd_count[level][COUNT_WIDTH-1:0]),
      .child_even_entry   (child_even_entry[level]),
      .child_odd_entry    (child_odd_entry[level]),
      .child_even_count   (child_even_count[level][CHILD_COUNT_WIDTH-1:0]),
      .child_odd_count    (child_odd_count[level][CHILD_COUNT_WIDTH-1:0]),
      .below_active       (stage_active[level+1]),
      .below_node         (stage_node[level+1][level:0]),
      .below_write_entry  (stage_write_entry[level+1]),
      .below_write_count  (stage_write_count[level+1][CHILD_COUNT_WIDTH-1:0]),
      .below_chosen_entry (stage_chosen[level+1]),
      .leave_insert       (enter_insert[level+1]),
      .leave_pop          (enter_pop[level+1]),
      .leave_node         (enter_node[level+1][level:0]),
      .leave_value        (enter_value[level+1]),
      .leave_even_entry   (enter_even_entry[level+1]),
      .leave_odd_entry    (enter_odd_entry[level+1]),
      .leave_even_count   (enter_even_count[level+1][CHILD_COUNT_WIDTH-1:0]),
      .leave_odd_count    (enter_odd_count[level+1][CHILD_COUNT_WIDTH-1:0]),
      .active             (stage_active[level]),
      .node               (stage_node[level][level-1:0]),
      .chosen_entry       (stage_chosen[level]),
      .write_enable       (stage_write_enable[level]),
      .write_entry        (stage_write_entry[level]),
      .write_count        (stage_write_count[level][COUNT_WIDTH-1:0]),
      .count_write_enable (stage_count_write_enable[level]),
      .count_write_value  (stage_count_write_value[level][COUNT_WIDTH-1:0])
    );

    // unused high bits of the shared buses
    assign enter_node[level][8:level] = '0;
    assign stage_node[level][8:level] = '0;
    if (level >= 2) begin : g_count_padding
      assign enter_even_count[level][8:COUNT_WIDTH] = '0;
      assign enter_odd_count[level][8:COUNT_WIDTH] = '0;
      assign stage_write_count[level][8:COUNT_WIDTH] = '0;
      assign stage_count_write_value[level][8:COUNT_WIDTH] = '0;
    end
    if (level >= 2 && level <= 6) begin : g_child_padding
      assign child_even_count[level][7:CHILD_COUNT_WIDTH] = '0;
      assign child_odd_count[level][7:CHILD_COUNT_WIDTH] = '0;
    end
  end

  // stage of level 9
  drs_heap_leaf u_leaf (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .enter_insert     (enter_insert[9]),
    .enter_pop        (enter_pop[9]),
    .enter_node       (enter_node[9]),
    .enter_value      (enter_value[9]),
    .enter_even_entry (enter_even_entry[9]),
    .enter_odd_entry  (enter_odd_entry[9]),
    .active           (stage_active[9]),
    .node             (stage_node[9]),
    .chosen_entry     (stage_chosen[9]),
    .write_enable     (stage_write_enable[9]),
    .write_entry      (stage_write_entry[9])
  );

  assign stage_write_count[9] = 9'd0;
  assign enter_even_count[9][8:1] = '0;
  assign enter_odd_count[9][8:1] = '0;

  // levels 1 to 4, nodes and counts in flip-flops, written directly
  for (genvar level = 1; level <= 4; level++) begin : g_flop_level
    localparam int COUNT_WIDTH = 10 - level;
    localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'((1 << COUNT_WIDTH) - 2);

    logic [level-1:0]          read_index;
    logic [COUNT_WIDTH+29:0]   even_word;
    logic [COUNT_WIDTH+29:0]   odd_word;

    drs_heap_array #(
      .INDEX_WIDTH (level),
      .WIDTH       (COUNT_WIDTH + 30),
      .RESET_WORD  ({FULL_COUNT, 30'd0})
    ) u_nodes (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .read_index   (read_index),
      .even_word    (even_word),
      .odd_word     (odd_word),
      .write_enable (stage_write_enable[level]),
      .write_index  (stage_node[level][level-1:0]),
      .write_word   ({stage_write_count[level][COUNT_WIDTH-1:0], stage_write_entry[level]})
    );

    if (level == 1) begin : g_root_children
      assign read_index = 1'b0;
      assign l1_even_word = even_word;
      assign l1_odd_word = odd_word;
    end else begin : g_stage_children
      assign read_index = {stage_node[level-1][level-2:0], 1'b0};
      assign child_even_entry[level-1] = even_word[29:0];
      assign child_odd_entry[level-1] = odd_word[29:0];
      assign child_even_count[level-1][COUNT_WIDTH-1:0] = even_word[COUNT_WIDTH+29:30];
      assign child_odd_count[level-1][COUNT_WIDTH-1:0] = odd_word[COUNT_WIDTH+29:30];
    end
  end

  // level 5, nodes through the write register, counts written directly
  drs_heap_array #(
    .INDEX_WIDTH (5),
    .WIDTH       (30),
    .RESET_WORD  (30'd0)
  ) u_level5_nodes (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_index   ({stage_node[4][3:0], 1'b0}),
    .even_word    (child_even_entry[4]),
    .odd_word     (child_odd_entry[4]),
    .write_enable (stage_write_enable[5]),
    .write_index  (stage_node[5][4:0]),
    .write_word   (stage_write_entry[5])
  );

  drs_heap_array #(
    .INDEX_WIDTH (5),
    .WIDTH       (5),
    .RESET_WORD  (5'd30)
  ) u_level5_counts (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_index   ({stage_node[4][3:0], 1'b0}),
    .even_word    (child_even_count[4][4:0]),
    .odd_word     (child_odd_count[4][4:0]),
    .write_enable (stage_count_write_enable[5]),
    .write_index  (stage_node[5][4:0]),
    .write_word   (stage_count_write_value[5][4:0])
  );

  // vacancy counts of L6 and L7 beside the macros
  drs_heap_array #(
    .INDEX_WIDTH (6),
    .WIDTH       (4),
    .RESET_WORD  (4'd14)
  ) u_level6_counts (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_index   ({stage_node[5][4:0], 1'b0}),
    .even_word    (child_even_count[5][3:0]),
    .odd_word     (child_odd_count[5][3:0]),
    .write_enable (stage_count_write_enable[6]),
    .write_index  (stage_node[6][5:0]),
    .write_word   (stage_count_write_value[6][3:0])
  );

  drs_heap_array #(
    .INDEX_WIDTH (7),
    .WIDTH       (3),
    .RESET_WORD  (3'd6)
  ) u_level7_counts (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_index   ({stage_node[6][5:0], 1'b0}),
    .even_word    (child_even_count[6][2:0]),
    .odd_word     (child_odd_count[6][2:0]),
    .write_enable (stage_count_write_enable[7]),
    .write_index  (stage_node[7][6:0]),
    .write_word   (stage_count_write_value[7][2:0])
  );

  // L6, read by level 5, written by level 6
  logic        l6_read;
  logic        l6_p0_en;
  logic        l6_p0_we;
  logic [7:0]  l6_p0_addr;
  logic [31:0] l6_p0_wdata;
  logic [31:0] l6_p0_rdata;
  logic [7:0]  l6_p1_addr;
  logic [31:0] l6_p1_rdata;

  assign l6_read = enter_insert[5] | enter_pop[5];
  assign l6_p0_en = sweep_256_rows | stage_write_enable[6] | l6_read;
  assign l6_p0_we = sweep_256_rows | stage_write_enable[6];
  assign l6_p0_wdata = sweep_q ? 32'd0 : {2'b00, stage_write_entry[6]};
  assign l6_p1_addr = row_256({2'b00, enter_node[5][4:0], 1'b1});

  always_comb begin
    if (sweep_q) begin
      l6_p0_addr = sweep_row_q[7:0];
    end else if (stage_write_enable[6]) begin
      l6_p0_addr = row_256({2'b00, stage_node[6][5:0]});
    end else begin
      l6_p0_addr = row_256({2'b00, enter_node[5][4:0], 1'b0});
    end
  end

  drs_sram_256x32 u_l6 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (l6_p0_en),
    .p0_we     (l6_p0_we),
    .p0_addr   (l6_p0_addr),
    .p0_wdata  (l6_p0_wdata),
    .p0_rdata  (l6_p0_rdata),
    .p1_en     (l6_read),
    .p1_addr   (l6_p1_addr),
    .p1_rdata  (l6_p1_rdata)
  );

  assign child_even_entry[5] = l6_p0_rdata[29:0];
  assign child_odd_entry[5] = l6_p1_rdata[29:0];

  // L7, read by level 6, written by level 7
  logic        l7_read;
  logic        l7_p0_en;
  logic        l7_p0_we;
  logic [7:0]  l7_p0_addr;
  logic [31:0] l7_p0_wdata;
  logic [31:0] l7_p0_rdata;
  logic [7:0]  l7_p1_addr;
  logic [31:0] l7_p1_rdata;

  assign l7_read = enter_insert[6] | enter_pop[6];
  assign l7_p0_en = sweep_256_rows | stage_write_enable[7] | l7_read;
  assign l7_p0_we = sweep_256_rows | stage_write_enable[7];
  assign l7_p0_wdata = sweep_q ? 32'd0 : {2'b00, stage_write_entry[7]};
  assign l7_p1_addr = row_256({1'b0, enter_node[6][5:0], 1'b1});

  always_comb begin
    if (sweep_q) begin
      l7_p0_addr = sweep_row_q[7:0];
    end else if (stage_write_enable[7]) begin
      l7_p0_addr = row_256({1'b0, stage_node[7][6:0]});
    end else begin
      l7_p0_addr = row_256({1'b0, enter_node[6][5:0], 1'b0});
    end
  end

  drs_sram_256x32 u_l7 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (l7_p0_en),
    .p0_we     (l7_p0_we),
    .p0_addr   (l7_p0_addr),
    .p0_wdata  (l7_p0_wdata),
    .p0_rdata  (l7_p0_rdata),
    .p1_en     (l7_read),
    .p1_addr   (l7_p1_addr),
    .p1_rdata  (l7_p1_rdata)
  );

  assign child_even_entry[6] = l7_p0_rdata[29:0];
  assign child_odd_entry[6] = l7_p1_rdata[29:0];

  // L8, read by level 7, written by level 8, vacancy count in bits 31:30
  logic        l8_read;
  logic        l8_p0_en;
  logic        l8_p0_we;
  logic [7:0]  l8_p0_addr;
  logic [31:0] l8_p0_wdata;
  logic [31:0] l8_p0_rdata;
  logic [7:0]  l8_p1_addr;
  logic [31:0] l8_p1_rdata;

  assign l8_read = enter_insert[7] | enter_pop[7];
  assign l8_p0_en = sweep_256_rows | stage_write_enable[8] | l8_read;
  assign l8_p0_we = sweep_256_rows | stage_write_enable[8];
  assign l8_p1_addr = row_256({enter_node[7][6:0], 1'b1});

  // empty node, count 2
  assign l8_p0_wdata = sweep_q ? 32'h8000_0000 : {stage_write_count[8][1:0], stage_write_entry[8]};

  always_comb begin
    if (sweep_q) begin
      l8_p0_addr = sweep_row_q[7:0];
    end else if (stage_write_enable[8]) begin
      l8_p0_addr = row_256(stage_node[8][7:0]);
    end else begin
      l8_p0_addr = row_256({enter_node[7][6:0], 1'b0});
    end
  end

  drs_sram_256x32 u_l8 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (l8_p0_en),
    .p0_we     (l8_p0_we),
    .p0_addr   (l8_p0_addr),
    .p0_wdata  (l8_p0_wdata),
    .p0_rdata  (l8_p0_rdata),
    .p1_en     (l8_read),
    .p1_addr   (l8_p1_addr),
    .p1_rdata  (l8_p1_rdata)
  );

  assign child_even_entry[7] = l8_p0_rdata[29:0];
  assign child_odd_entry[7] = l8_p1_rdata[29:0];
  assign child_even_count[7][1:0] = l8_p0_rdata[31:30];
  assign child_odd_count[7][1:0] = l8_p1_rdata[31:30];
  assign child_even_count[7][7:2] = '0;
  assign child_odd_count[7][7:2] = '0;

  // L9, read by level 8, written by level 9
  logic        l9_read;
  logic        l9_p0_en;
  logic        l9_p0_we;
  logic [8:0]  l9_p0_addr;
  logic [31:0] l9_p0_wdata;
  logic [31:0] l9_p0_rdata;
  logic [8:0]  l9_p1_addr;
  logic [31:0] l9_p1_rdata;

  assign l9_read = enter_insert[8] | enter_pop[8];
  assign l9_p0_en = sweep_q | stage_write_enable[9] | l9_read;
  assign l9_p0_we = sweep_q | stage_write_enable[9];
  assign l9_p0_wdata = sweep_q ? 32'd0 : {2'b00, stage_write_entry[9]};
  assign l9_p1_addr = row_512({enter_node[8][7:0], 1'b1});

  always_comb begin
    if (sweep_q) begin
      l9_p0_addr = sweep_row_q;
    end else if (stage_write_enable[9]) begin
      l9_p0_addr = row_512(stage_node[9]);
    end else begin
      l9_p0_addr = row_512({enter_node[8][7:0], 1'b0});
    end
  end

  drs_sram_512x32 u_l9 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (l9_p0_en),
    .p0_we     (l9_p0_we),
    .p0_addr   (l9_p0_addr),
    .p0_wdata  (l9_p0_wdata),
    .p0_rdata  (l9_p0_rdata),
    .p1_en     (l9_read),
    .p1_addr   (l9_p1_addr),
    .p1_rdata  (l9_p1_rdata)
  );

  assign child_even_entry[8] = l9_p0_rdata[29:0];
  assign child_odd_entry[8] = l9_p1_rdata[29:0];
  assign child_even_count[8] = 8'd0;
  assign child_odd_count[8] = 8'd0;

endmodule
