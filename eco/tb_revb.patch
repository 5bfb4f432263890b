--- a/tb/drs_bench_pkg.sv
+++ b/tb/drs_bench_pkg.sv
@@ -32,6 +32,8 @@
   localparam logic [31:0] STATUS_INIT = 32'h1;
   localparam logic [31:0] STATUS_OVERDUE = 32'h2;
   localparam logic [31:0] STATUS_ROOT_DUE = 32'h4;
+  localparam logic [31:0] STATUS_BACKLOG = 32'h8;
+  localparam logic [31:0] PROFILE_REORDER = 32'h100000;
 
   // ring frames
   localparam logic [1:0] OP_READ = 2'd0;
@@ -100,6 +102,20 @@
     return state;
   endfunction
 
+  function automatic logic [31:0] lfsr_back(logic [31:0] state, int steps = 32);
+    for (int i = 0; i < steps; i++) begin
+      logic [31:0] low = state >> 1;
+      state = low | {state[0] ^ low[21] ^ low[1] ^ low[0], 31'd0};
+    end
+    return state;
+  endfunction
+
+  // a jitter seed whose next draw gives the normalized sample wanted
+  function automatic logic [31:0] jitter_seed_for(int sample);
+    logic [11:0] value = 12'(sample + 2048);
+    return lfsr_back({value, 20'h5A5A5});
+  endfunction
+
   function automatic int point_of(logic [31:0] delay_state);
     logic [23:0] product = 24'(delay_state[31:15]) * 24'd127;
     return int'(product[23:17]);
--- a/tb/drs_tb.sv
+++ b/tb/drs_tb.sv
@@ -308,9 +308,12 @@
     logic [1:0] status;
     logic [31:0] value;
     bit lost;
+    bit clearing = address == REG_STATUS && data[3];
     u_model.change_begin(address, data);
+    if (clearing) u_buffer.backlog_clear_begin();
     ring_access(OP_WRITE, address, data, status, value, lost);
     u_model.change_end(address, !lost && status == FRAME_SERVED);
+    if (clearing) u_buffer.backlog_clear_end(!lost && status == FRAME_SERVED);
     if (lost || status != expect_status)
       fail($sformatf("write %h to %h: status %0d, expected %0d", data, address, status, expect_status));
     if (!lost && status == FRAME_SERVED) u_model.write_register(address, data);
@@ -331,6 +334,18 @@
       fail($sformatf("register %h %s reads %h, expected %h", address, what, value, expected));
   endtask
 
+  // STATUS: the base bits exactly, and backlog as the buffer model tracks it
+  task automatic check_status(logic [31:0] expected, string what = "");
+    logic [31:0] value;
+    int known = u_buffer.backlog;
+    ring_read(REG_STATUS, value);
+    if ((value & ~STATUS_BACKLOG) !== expected)
+      fail($sformatf("STATUS %s reads %h, expected %h with backlog %s", what, value, expected,
+                     known == 2 ? "either" : known == 1 ? "set" : "clear"));
+    else if (known == u_buffer.backlog && known != 2 && value[3] !== known[0])
+      fail($sformatf("STATUS %s reads %h, backlog should be %0d", what, value, known));
+  endtask
+
   // an unmapped address: error and data 0
   task automatic check_absent(logic [15:0] address);
     logic [31:0] value;
@@ -408,7 +423,7 @@
     u_ring.check_reset = 1;
     wait_init();
     clear_counts();
-    check_register(REG_STATUS, 0, "after the reset sweep");
+    check_status(0, "after the reset sweep");
   endtask
 
   // one reset pulse of the minimum length; which: 1 core, 2 ring, 3 both
@@ -612,7 +627,7 @@
     drain(20000);
     if (u_buffer.latency_checks == 0) fail("no release latency measured in the workload");
     check_counters();
-    check_register(REG_STATUS, 0, "after the workload");
+    check_status(0, "after the workload");
   endtask
 
   // random valid and ready on every link
@@ -1004,7 +1019,7 @@
 
     advance_now(root_time - 20'd64, 1 << 14);
     ring_write(REG_STATUS, STATUS_OVERDUE);
-    check_register(REG_STATUS, 0, "before the overdue edge");
+    check_status(0, "before the overdue edge");
     u_buffer.rel_hold = 1;
     inject_wait(flow, root_time - 20'd1);
     inject_wait(flow + 1, root_time);
@@ -1015,13 +1030,13 @@
     wait_cycles(8);
     ready_cycles(high);
     if (high == 0) fail($sformatf("desc_ready low with now at root %0h + 2^17", root_time));
-    check_register(REG_STATUS, STATUS_ROOT_DUE, $sformatf("(now at root %0h + 2^17)", root_time));
+    check_status(STATUS_ROOT_DUE, $sformatf("(now at root %0h + 2^17)", root_time));
 
     move_now(edge_time + 20'd1, 1);
     wait_cycles(8);
     ready_cycles(high);
     if (high != 0) fail($sformatf("desc_ready high with now one tick past root %0h + 2^17", root_time));
-    check_register(REG_STATUS, STATUS_OVERDUE | STATUS_ROOT_DUE, $sformatf("(now one tick past root %0h + 2^17)", root_time));
+    check_status(STATUS_OVERDUE | STATUS_ROOT_DUE, $sformatf("(now one tick past root %0h + 2^17)", root_time));
 
     u_buffer.rel_hold = 0;
     while (!u_buffer.idle() && waited < 200) begin
@@ -1033,7 +1048,7 @@
     ready_cycles(high);
     if (high == 0) fail("desc_ready still low with the heap empty");
     ring_write(REG_STATUS, STATUS_OVERDUE);
-    check_register(REG_STATUS, 0, "after the overdue edge");
+    check_status(0, "after the overdue edge");
   endtask
 
   // A stall of more than 2^24 ticks saturates the lag, and desc_ready waits for an empty heap.
@@ -1048,7 +1063,7 @@
     wait_cycles(8);
     ready_cycles(high);
     if (high != 0) fail("desc_ready high with the lag saturated");
-    check_register(REG_STATUS, STATUS_OVERDUE | STATUS_ROOT_DUE, "(lag saturated)");
+    check_status(STATUS_OVERDUE | STATUS_ROOT_DUE, "(lag saturated)");
     u_buffer.rel_hold = 0;
     while (!u_buffer.idle() && waited < 200) begin
       @(posedge clk_core);
@@ -1059,7 +1074,7 @@
     ready_cycles(high);
     if (high == 0) fail("desc_ready still low with the heap empty after a saturated lag");
     ring_write(REG_STATUS, STATUS_OVERDUE);
-    check_register(REG_STATUS, 0, "after the saturated lag");
+    check_status(0, "after the saturated lag");
   endtask
 
   // A head returned far older than sched while now runs reaches the root after
@@ -1076,7 +1091,7 @@
     now_mode = NOW_HOLD;
     drain(2000);
     ring_write(REG_STATUS, STATUS_OVERDUE);
-    check_register(REG_STATUS, 0, "after a stale head with now running");
+    check_status(0, "after a stale head with now running");
   endtask
 
   // Heads fill an empty heap depth first, even child first, up to level-6 node 50.
@@ -1167,7 +1182,7 @@
     end
     check_count(REG_CNT_HEAD, u_buffer.count_head, u_buffer.count_head, "CNT_HEAD with the heap full");
     check_count(REG_CNT_HEAD_FLOW0, u_buffer.count_head_flow0, u_buffer.count_head_flow0, "CNT_HEAD_FLOW0");
-    check_register(REG_STATUS, 0, "with 1,023 future heads");
+    check_status(0, "with 1,023 future heads");
     move_now(desc_now + 3200, 16);
     drain(10000);
     if (u_buffer.released_log.size() != 1023) fail($sformatf("%0d releases, expected 1023", u_buffer.released_log.size()));
@@ -1228,7 +1243,7 @@
 
     // reset values
     check_register(REG_ID, BLOCK_ID);
-    check_register(REG_STATUS, 0);
+    check_status(0);
     check_register(REG_SEED_DELAY, DELAY_SEED);
     check_register(REG_SEED_JITTER, JITTER_SEED);
     foreach (counters[i]) check_register(counters[i], 0);
@@ -1311,7 +1326,7 @@
       check_register(REG_CDF + 16'(SATURATED_ROW), saturated[i][1], $sformatf("(after a write of %h)", saturated[i][0]));
     end
     ring_write(REG_STATUS, 32'hFFFFFFFF);
-    check_register(REG_STATUS, 0);
+    check_status(0);
     foreach (unmapped[i]) begin
       ring_read(unmapped[i], value, FRAME_ERROR);
       ring_write(unmapped[i], 32'h5A5A5A5A, FRAME_ERROR);
@@ -1389,6 +1404,512 @@
     check_counters();
   endtask
 
+  // revision B: reorder
+
+  // Second-review case 6 at the largest delay, from tick base: P1 and P2 of flow 5, Q of flow 6.
+  // P2's profile is disabled, which gives it the delay of 0. Only reordered packets
+  // follow, so now may run faster than the flow-state sweep keeps up with.
+  task automatic case6_setup(logic [19:0] base, bit tables, int step);
+    int largest[128];
+    logic [63:0] word;
+
+    if (tables) begin
+      foreach (largest[i]) largest[i] = TABLE_MAX;
+      load_table(profile_selected(4), largest);
+      ring_write(REG_PROFILE + 16'(profile_selected(4)), 2047 << 8 | 1 << 19 | PROFILE_REORDER);
+      ring_write(REG_PROFILE + 16'(profile_selected(5)), PROFILE_REORDER);
+    end
+    ring_write(REG_CNT_ORDER_CLAMP, 0);
+
+    ring_write(REG_SEED_JITTER, jitter_seed_for(0));
+    word = descriptor(1, 5, 4, 64, int'(base));
+    u_model.expect_descriptor(word, 0, base + 20'd262144);
+    u_parser.queue.push_back(word);
+    settle();
+    move_now(base + 20'd10, step);
+    word = descriptor(2, 5, 5, 64, int'(base) + 10);
+    u_model.expect_descriptor(word, 0, base + 20'd10);
+    u_parser.queue.push_back(word);
+    settle();
+    check_register(REG_FLOW_STATE + 5, {12'(u_model.flow_n[5]), base + 20'd10}, "(L of flow 5 moved back to P2's time)");
+    check_count(REG_CNT_ORDER_CLAMP, 0, 0, "CNT_ORDER_CLAMP after P2");
+
+    move_now(base + 20'd262100, step);
+    ring_write(REG_SEED_JITTER, jitter_seed_for(1000));
+    word = descriptor(3, 6, 4, 64, int'(base) + 262100);
+    u_model.expect_descriptor(word, 0, base + 20'd525244);
+    u_parser.queue.push_back(word);
+    settle();
+    wait_cycles(20);
+    if (!u_buffer.held[6]) fail("Q's head not in the heap");
+  endtask
+
+  // Edges at which P2's head is taken and rel_valid for flow 5 is first seen after it.
+  task automatic watch_p2(int limit, output longint head_edge, output longint release_edge);
+    head_edge = -1;
+    release_edge = -1;
+    for (int waited = 0; waited < limit && release_edge < 0; waited++) begin
+      @(posedge clk_core);
+      if (head_valid && head_ready && head_flow == 10'd5) head_edge = cycle;
+      if (head_edge >= 0 && cycle > head_edge && rel_valid && rel_flow == 10'd5) release_edge = cycle;
+    end
+  endtask
+
+  // P2's head comes back 262,134 ticks behind sched and must leave at once, not
+  // sort behind Q. Now runs at a tick a cycle, so sched stands still at the raised
+  // P2 + 2^17 while P2 is the root, and the lag of those cycles sets overdue.
+  task automatic wrapped_head();
+    longint head_edge;
+    longint release_edge;
+    logic [19:0] base = desc_now;
+
+    case6_setup(base, 1, 1024);
+    now_target = base + 20'd262400;
+    now_step = 1;
+    u_buffer.now_step_limit = 1;
+    now_mode = NOW_RAMP;
+    watch_p2(400, head_edge, release_edge);
+    if (head_edge < 0) fail("P2's head not returned after P1's release");
+    else if (release_edge < 0) fail("P2 not released: its head waits behind Q");
+    else if (release_edge - head_edge > 5)
+      fail($sformatf("rel_valid for P2 rose %0d cycles after its head transfer, more than 4", release_edge - head_edge - 1));
+    else $display("case 6: rel_valid for P2 rose %0d cycles after its head transfer", release_edge - head_edge - 1);
+    while (desc_now != now_target) @(posedge clk_core);
+    now_mode = NOW_HOLD;
+    check_status(STATUS_OVERDUE, "(lag while the raised P2 was the root)");
+    ring_write(REG_STATUS, STATUS_OVERDUE);
+    check_status(0, "after case 6");
+    check_count(REG_CNT_ORDER_CLAMP, 0, 0, "CNT_ORDER_CLAMP after case 6");
+    drain(4000, 1024);
+  endtask
+
+  // Line rate with reorder in one profile, then the bit moved to the other under
+  // traffic. Profile 2 is disabled, so its packets fall behind profile 1's.
+  task automatic reorder_traffic();
+    int values[128];
+    longint bypass_start = u_model.count_bypass;
+    longint clamp_start = u_model.count_order_low;
+    logic [31:0] word_one = 120 | 300 << 8 | 1 << 19;
+    logic [31:0] word_two = 60 | 500 << 8;
+
+    for (int point = 0; point < 128; point++) values[point] = next_random(3001);
+    load_table(1, values);
+    ring_write(REG_PROFILE + 1, word_one | PROFILE_REORDER);
+    ring_write(REG_PROFILE + 2, word_two);
+
+    u_parser.profile_weights = '{0, 1, 1, 0, 0, 0, 0, 0};
+    if (PROFILES == 4) u_parser.profile_weights = '{0, 1, 1, 0, 0, 1, 1, 0};
+    u_parser.hot_flows = '{20, 21, 22, 23};
+    u_parser.hot_percent = 60;
+    u_parser.flow0_percent = 1;
+    u_parser.max_age = 50;
+    real_time();
+    u_parser.stream = 1;
+    wait_cycles(2500);
+    ring_write(REG_PROFILE + 2, word_two | PROFILE_REORDER);
+    ring_write(REG_PROFILE + 1, word_one);
+    wait_cycles(2500);
+    u_parser.stream = 0;
+    settle();
+    drain(20000);
+    $display("reorder traffic: %0d packets left unclamped by reorder, %0d clamped",
+             u_model.count_bypass - bypass_start, u_model.count_order_low - clamp_start);
+    if (u_model.count_bypass - bypass_start < 50) fail("too few packets met the clamp with reorder set");
+    if (u_model.count_order_low - clamp_start < 50) fail("too few packets clamped with reorder clear");
+    wait_cycles(2400);
+    check_flow_states();
+    check_counters();
+  endtask
+
+  task automatic test_reorder();
+    run_case(case_file("reorder"), 300_000);
+    watchdog_cycles = cycle + 100_000;
+    #(period_ns / 4.0);
+    start(20'd0);
+    reorder_traffic();
+    wrapped_head();
+  endtask
+
+  // P1 waits in the release register from before it falls due until now reaches
+  // stall_end, and P2's head then comes back with Q due ahead of it. Within the
+  // specification's stall limit P2 must leave at once. Beyond it the head reads as
+  // future, as the specification states, and must wait without being lost.
+  task automatic stalled_release(logic [19:0] stall_end, string what, bit within_limit);
+    longint head_edge;
+    longint release_edge;
+    u_buffer.rel_hold = 1;
+    move_now(stall_end, 1024);
+    wait_cycles(20);
+    u_buffer.rel_hold = 0;
+    watch_p2(400, head_edge, release_edge);
+    if (head_edge < 0) fail($sformatf("P2's head not returned after P1's release (%s)", what));
+    else if (within_limit && release_edge < 0) fail($sformatf("P2 not released (%s): its head reads as future and waits", what));
+    else if (within_limit && release_edge - head_edge > 12)
+      fail($sformatf("rel_valid for P2 rose %0d cycles after its head transfer (%s)", release_edge - head_edge - 1, what));
+    else if (!within_limit && release_edge >= 0)
+      fail($sformatf("P2 released %0d cycles after its head transfer (%s), but beyond the stall limit its head reads as future",
+                     release_edge - head_edge - 1, what));
+    else if (within_limit) $display("case 6, %s: rel_valid for P2 rose %0d cycles after its head transfer", what, release_edge - head_edge - 1);
+    else $display("case 6, %s: beyond the stall limit P2's head waits as future, as specified", what);
+    drain(4000, 1024);
+  endtask
+
+  // Case 6 after stalls of rel_ready. Until 562,144, P2 comes back 562,134 ticks
+  // behind sched, inside the raise window of 2^17 + 2^19. Until 700,000, sched stops
+  // at Q + 2^17 with lag, and P2 comes back 656,306 ticks behind it, beyond the
+  // window, so it waits until now passes its time once more.
+  task automatic test_reorder_stall();
+    logic [19:0] base;
+    watchdog_cycles = 60_000;
+    start(20'd0);
+    case6_setup(0, 1, 1024);
+    stalled_release(20'd562144, "stall to 562,144", 1);
+    base = desc_now;
+    case6_setup(base, 0, 1024);
+    stalled_release(base + 20'd700000, "stall to 700,000", 0);
+  endtask
+
+  // revision B: backlog flag
+
+  longint lock_period = 0;
+
+  // Frames posted at edges a whole number of ring periods apart meet the same clock
+  // phases all the way through the bridge, so they are served the same number of
+  // cycles after the post.
+  function automatic longint phase_period();
+    longint period_ps = longint'(period_ns * 1000.0);
+    longint ring_ps = longint'(RING_PERIOD * 1000.0);
+    for (longint n = 1; n <= 100000; n++)
+      if ((n * period_ps) % ring_ps == 0) return n;
+    return 0;
+  endfunction
+
+  task automatic expect_status(logic [31:0] expected, string what);
+    check_register(REG_STATUS, expected, what);
+    if (u_buffer.backlog != 2 && u_buffer.backlog != int'(expected[3]))
+      fail($sformatf("bench: backlog model gives %0d %s", u_buffer.backlog, what));
+  endtask
+
+  task automatic wait_idle(int limit = 2000);
+    int waited = 0;
+    while (!u_buffer.idle() && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (!u_buffer.idle()) fail($sformatf("heads still held after %0d cycles", limit));
+    wait_cycles(4);
+  endtask
+
+  // The first head waits in the release register and the second, due, at the root.
+  task automatic two_due(int first, int second);
+    u_buffer.rel_hold = 1;
+    inject_wait(first, desc_now - 20'd2);
+    inject_wait(second, desc_now - 20'd1);
+    wait_cycles(12);
+    if (!rel_valid || rel_flow != 10'(first)) fail($sformatf("flow %0d not waiting in the release register", first));
+  endtask
+
+  task automatic release_all();
+    u_buffer.rel_hold = 0;
+    wait_idle();
+  endtask
+
+  // A frame posted at edge c0 of the phase lock, and one release transfer at edge c0 + offset.
+  task automatic locked_trial(logic [1:0] opcode, logic [15:0] address, logic [31:0] data, int offset,
+                              output logic [31:0] value);
+    logic [55:0] response;
+    bit lost;
+    int id = -1;
+    longint c0;
+    longint transfer = 0;
+    bit transferred = 0;
+
+    @(posedge clk_core);
+    c0 = (cycle / lock_period + 1) * lock_period;
+    if (c0 + offset - 2 <= cycle) c0 += lock_period;
+    while (cycle <= c0 + (offset > 0 ? offset : 0)) begin
+      longint this_edge = cycle;
+      if (rel_valid && rel_ready) begin
+        transfer = this_edge - c0;
+        transferred = 1;
+      end
+      if (this_edge == c0) id = u_ring.post(frame(0, opcode, FRAME_REQUEST, address, data));
+      if (this_edge == c0 + offset - 2 || this_edge == c0 + offset - 1) begin
+        @(negedge clk_core);
+        u_buffer.rel_hold = this_edge == c0 + offset - 1;
+      end
+      @(posedge clk_core);
+    end
+    if (!transferred || transfer != offset) fail($sformatf("release transfer at %0d, meant for %0d", transfer, offset));
+    u_ring.wait_result(id, 400, response, lost);
+    if (lost || response[49:48] != FRAME_SERVED) fail($sformatf("locked frame came back as %h", response));
+    value = response[31:0];
+  endtask
+
+  // One trial from a clear flag and CNT_RELEASE: returns what the frame read, then
+  // STATUS and CNT_RELEASE before the second head leaves.
+  task automatic backlog_trial(logic [1:0] opcode, logic [15:0] address, logic [31:0] data, int offset,
+                               output logic [31:0] value, output logic [31:0] status, output logic [31:0] released);
+    ring_write(REG_STATUS, STATUS_BACKLOG);
+    ring_write(REG_CNT_RELEASE, 0);
+    two_due(901, 902);
+    locked_trial(opcode, address, data, offset, value);
+    ring_read(REG_STATUS, status);
+    ring_read(REG_CNT_RELEASE, released);
+    release_all();
+  endtask
+
+  // Edges against a write: CNT_RELEASE cleared by the write counts only a transfer
+  // after the edge that ends the write's cycle (the write wins at that edge), while
+  // a backlog set at that edge wins over the write. A transfer sets the flag one
+  // edge after it, so the flag survives from two offsets earlier than the count.
+  // A read served in that same cycle sees the count only for a transfer before it,
+  // and the flag only for a transfer one edge earlier still.
+  task automatic access_edges();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] released;
+    int low = 0;
+    int high = 40;
+    int first;
+
+    backlog_trial(OP_WRITE, REG_CNT_RELEASE, 0, low, value, status, released);
+    if (released != 0) fail($sformatf("CNT_RELEASE %0d after a clear served after the transfer", released));
+    backlog_trial(OP_WRITE, REG_CNT_RELEASE, 0, high, value, status, released);
+    if (released != 1) fail($sformatf("CNT_RELEASE %0d with the transfer %0d edges after the clear was posted", released, high));
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      backlog_trial(OP_WRITE, REG_CNT_RELEASE, 0, middle, value, status, released);
+      if (released == 1) high = middle;
+      else low = middle;
+    end
+    first = high;
+    $display("backlog: an access posted at the lock is served in the cycle ending %0d edges later", first - 1);
+
+    // clearing writes
+    for (int offset = first - 3; offset <= first - 1; offset++) begin
+      bit set = offset >= first - 2;
+      backlog_trial(OP_WRITE, REG_STATUS, STATUS_BACKLOG, offset, value, status, released);
+      if (status[3] !== set)
+        fail($sformatf("backlog %0d with its set %0d edges after the end of a clearing write, expected %0d",
+                       status[3], offset + 1 - (first - 1), set));
+    end
+
+    // writes with bit 3 at 0
+    for (int offset = first - 3; offset <= first - 2; offset++) begin
+      backlog_trial(OP_WRITE, REG_STATUS, offset == first - 3 ? 32'h0 : STATUS_OVERDUE, offset, value, status, released);
+      if (status[3] !== 1'b1)
+        fail($sformatf("backlog cleared by a write with bit 3 at 0 (set %0d edges from its end)", offset + 1 - (first - 1)));
+    end
+
+    // reads
+    for (int offset = first - 2; offset <= first - 1; offset++) begin
+      backlog_trial(OP_READ, REG_CNT_RELEASE, 0, offset, value, status, released);
+      if (value !== 32'(offset <= first - 2))
+        fail($sformatf("CNT_RELEASE read %0d with the transfer %0d edges before the end of the read's cycle",
+                       value, first - 1 - offset));
+    end
+    for (int offset = first - 3; offset <= first - 2; offset++) begin
+      backlog_trial(OP_READ, REG_STATUS, 0, offset, value, status, released);
+      if (value[3] !== (offset <= first - 3))
+        fail($sformatf("STATUS read returns backlog %0d with the transfer %0d edges before the end of the read's cycle",
+                       value[3], first - 1 - offset));
+      if (status[3] !== 1'b1) fail("backlog not set after the trial");
+    end
+  endtask
+
+  // A head inserted at the transfer edge is in the sampled root. The pop after it
+  // shows where the insert fell: rel_valid rises two edges after the insert, and
+  // is seen by the bench one edge later.
+  task automatic insert_edges();
+    bit seen[2] = '{0, 0};
+    for (int offset = -3; offset <= 5; offset++) begin
+      logic [31:0] status;
+      longint start_edge;
+      longint transfer_edge;
+      longint seen_edge = -1;
+      longint transfer = -1;
+      bit set;
+
+      ring_write(REG_STATUS, STATUS_BACKLOG);
+      u_buffer.rel_hold = 1;
+      inject_wait(911, desc_now - 20'd2);
+      wait_cycles(12);
+      @(posedge clk_core);
+      start_edge = cycle + 4;
+      transfer_edge = start_edge + 2 + offset;
+      while (cycle < transfer_edge + 12) begin
+        longint this_edge = cycle;
+        if (rel_valid && rel_ready) transfer = this_edge;
+        if (seen_edge < 0 && this_edge > transfer_edge && rel_valid) seen_edge = this_edge;
+        if (this_edge == start_edge || this_edge == transfer_edge - 2 || this_edge == transfer_edge - 1) begin
+          @(negedge clk_core);
+          if (this_edge == start_edge) u_buffer.inject(912, desc_now - 20'd1);
+          if (this_edge == transfer_edge - 2) u_buffer.rel_hold = 0;
+          if (this_edge == transfer_edge - 1) u_buffer.rel_hold = 1;
+        end
+        @(posedge clk_core);
+      end
+      if (transfer != transfer_edge) fail($sformatf("release transfer at %0d, meant for %0d", transfer, transfer_edge));
+      if (seen_edge < 0) fail("second head not popped after the transfer");
+      set = transfer_edge >= seen_edge - 3;
+      seen[set] = 1;
+      ring_read(REG_STATUS, status);
+      if (status[3] !== set)
+        fail($sformatf("backlog %0d with the insert %0d edges from the transfer, expected %0d",
+                       status[3], transfer_edge - (seen_edge - 3), set));
+      release_all();
+    end
+    if (!seen[0] || !seen[1]) fail("the insert sweep did not reach both sides of the transfer");
+  endtask
+
+  // core reset: the flag reads clear in the first access served after it, also when
+  // the reset meets the edge that sets it
+  task automatic reset_clears(int offset);
+    logic [55:0] response;
+    bit lost;
+    int id;
+    realtime released;
+
+    ring_write(REG_STATUS, STATUS_BACKLOG);
+    two_due(941, 942);
+    if (offset < 0) begin
+      release_all();
+      expect_status(STATUS_BACKLOG, "(set before the core reset)");
+    end else begin
+      @(negedge clk_core);
+      u_buffer.rel_hold = 0;
+      @(negedge clk_core);
+      u_buffer.rel_hold = 1;
+      @(posedge clk_core);
+      if (!(rel_valid && rel_ready)) fail("no release transfer before the core reset");
+      repeat (offset) @(posedge clk_core);
+      #(period_ns / 4.0);
+    end
+    reset_pulse(1);
+    released = $realtime;
+    u_buffer.rel_hold = 0;
+
+    while (1) begin
+      id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_STATUS, 0));
+      u_ring.wait_result(id, 200, response, lost);
+      if (lost) begin
+        fail("STATUS read after the core reset lost");
+        break;
+      end
+      if (response[49:48] == FRAME_SERVED) begin
+        if (response[31:0] != STATUS_INIT && response[31:0] != 0)
+          fail($sformatf("first STATUS read after a core reset %0d edges after the transfer reads %h",
+                         offset, response[31:0]));
+        break;
+      end
+      if ($realtime - released > 20 * RING_PERIOD) begin
+        fail("STATUS read after the core reset answered with error");
+        break;
+      end
+    end
+    wait_init();
+    expect_status(0, "(after the core reset)");
+  endtask
+
+  // a write and a read posted together: the read is the next access served
+  task automatic write_then_read(logic [31:0] data, logic [31:0] expected, string what);
+    logic [55:0] response;
+    bit lost;
+    int write_id;
+    int read_id;
+    if (data[3]) u_buffer.backlog_clear_begin();
+    write_id = u_ring.post(frame(0, OP_WRITE, FRAME_REQUEST, REG_STATUS, data));
+    read_id = u_ring.post(frame(0, OP_READ, FRAME_REQUEST, REG_STATUS, 0));
+    u_ring.wait_result(write_id, 400, response, lost);
+    if (lost || response[49:48] != FRAME_SERVED) fail($sformatf("STATUS write %h came back as %h", data, response));
+    if (data[3]) u_buffer.backlog_clear_end(!lost);
+    u_ring.wait_result(read_id, 400, response, lost);
+    if (lost || response[31:0] !== expected)
+      fail($sformatf("STATUS read right after a write of %h %s: %h, expected %h", data, what, response[31:0], expected));
+  endtask
+
+  task automatic test_backlog();
+    watchdog_cycles = 100_000;
+    lock_period = phase_period();
+    if (lock_period == 0) fail("no phase lock between the two clocks");
+    start(20'h54321);
+
+    // Now stands still here, so the buffer model knows sched exactly.
+    u_buffer.now_step_limit = 0;
+    u_buffer.check_latency = 0;
+
+    // set only when the root is due in the cycle after a transfer
+    inject_wait(920, desc_now - 20'd3);
+    wait_idle();
+    expect_status(0, "(one head released alone)");
+    u_buffer.rel_hold = 1;
+    inject_wait(921, desc_now - 20'd3);
+    inject_wait(922, desc_now + 20'd400);
+    wait_cycles(12);
+    u_buffer.rel_hold = 0;
+    wait_cycles(30);
+    expect_status(0, "(the next head not due)");
+    move_now(desc_now + 20'd400, 1);
+    u_buffer.now_step_limit = 0;
+    wait_idle();
+    expect_status(0, "(the later head released alone)");
+
+    // The second head of a flow comes back after the transfer, so it never counts.
+    u_buffer.rel_hold = 1;
+    for (int i = 0; i < 2; i++) u_parser.queue.push_back(descriptor(i, 930, 7, 64, int'(desc_now) - 3));
+    settle();
+    wait_cycles(12);
+    release_all();
+    expect_status(0, "(a flow's next head returned after the transfer)");
+
+    two_due(923, 924);
+    release_all();
+    expect_status(STATUS_BACKLOG, "(the next head due at the transfer)");
+    u_buffer.rel_hold = 1;
+    inject_wait(925, desc_now - 20'd3);
+    inject_wait(926, desc_now - 20'd2);
+    inject_wait(927, desc_now - 20'd1);
+    ring_write(REG_STATUS, STATUS_BACKLOG);
+    wait_cycles(200);
+    expect_status(STATUS_ROOT_DUE, "(due heads held, nothing released)");
+    release_all();
+    expect_status(STATUS_BACKLOG, "(three due heads released)");
+
+    // writes: 1 clears, 0 leaves, and the next access sees it
+    write_then_read(0, STATUS_BACKLOG, "of 0");
+    write_then_read(STATUS_OVERDUE, STATUS_BACKLOG, "to overdue alone");
+    write_then_read(STATUS_BACKLOG, 0, "of 1");
+    write_then_read(STATUS_BACKLOG, 0, "of 1 to a clear flag");
+
+    // overdue and backlog clear apart
+    for (int round = 0; round < 3; round++) begin
+      logic [31:0] first_write = round == 0 ? STATUS_OVERDUE : round == 1 ? STATUS_BACKLOG : 32'hFFFFFFFF;
+      two_due(931, 932);
+      move_now(desc_now + 20'(WINDOW + 64), 4096);
+      u_buffer.now_step_limit = 0;
+      wait_cycles(8);
+      release_all();
+      expect_status(STATUS_OVERDUE | STATUS_BACKLOG, "(after a lag)");
+      ring_write(REG_STATUS, first_write);
+      expect_status((STATUS_OVERDUE | STATUS_BACKLOG) & ~first_write, $sformatf("(after a write of %h)", first_write));
+      ring_write(REG_STATUS, STATUS_OVERDUE | STATUS_BACKLOG);
+      expect_status(0, "(after a write of both bits)");
+    end
+
+    // cycle edges
+    access_edges();
+    insert_edges();
+
+    // resets
+    two_due(950, 951);
+    release_all();
+    reset_pulse(2);
+    expect_status(STATUS_BACKLOG, "(ring reset alone)");
+    for (int offset = -1; offset <= 3; offset++) reset_clears(offset);
+    check_status(0, "at the end");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1406,9 +1927,12 @@
       "core_reset": test_core_reset();
       "heap": test_heap();
       "ring": test_ring();
-      "vectors": run_case(case_file("random"), 1_500_000);
+      "vectors": run_case(case_file("random_revb"), 1_500_000);
       "draws": run_case(case_file("draws"), 400_000);
-      "overdue": run_case(case_file("overdue"), 200_000);
+      "overdue": run_case(case_file("overdue_revb"), 200_000);
+      "reorder": test_reorder();
+      "reorder_stall": test_reorder_stall();
+      "backlog": test_backlog();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_bench();
--- a/tb/drs_tb_buffer.sv
+++ b/tb/drs_tb_buffer.sv
@@ -65,6 +65,11 @@
   int latency_worst = 0;
   int errors = 0;
 
+  // backlog flag: 0 or 1 where the bench can tell, 2 where the timing leaves it open
+  int backlog = 0;
+  bit backlog_clearing = 0;
+  bit backlog_raced = 0;
+
   logic rel_valid_last = 0;
   logic rel_taken_last = 0;
   logic [9:0] rel_flow_last = 0;
@@ -139,6 +144,34 @@
     held_list.push_back(flow);
   endfunction
 
+  // The root sampled after a transfer is no later than any head settled in the heap,
+  // so one settled head that is due makes it due.
+  function automatic void sample_backlog(int flow);
+    bit certain = 0;
+    bit possible = 0;
+    foreach (held_list[i]) begin
+      int other = held_list[i];
+      if (other != flow && !earlier(sched + 20'(now_step_limit * 2), held_low[other])) begin
+        possible = 1;
+        if (held_since[other] <= cycle - SETTLED && !earlier(sched - 20'(now_step_limit * 2), held_high[other]))
+          certain = 1;
+      end
+    end
+    if (certain) backlog = 1;
+    else if (possible && backlog == 0) backlog = 2;
+    if (possible && backlog_clearing) backlog_raced = 1;
+  endfunction
+
+  function automatic void backlog_clear_begin();
+    backlog_clearing = 1;
+    backlog_raced = 0;
+  endfunction
+
+  function automatic void backlog_clear_end(bit served);
+    backlog_clearing = 0;
+    if (served) backlog = backlog_raced ? 2 : 0;
+  endfunction
+
   // a release as it first shows on the port
   function automatic void check_release(int flow);
     if (!held[flow]) begin
@@ -170,6 +203,7 @@
     lag = 0;
     saturated = 0;
     latency_start = -1;
+    backlog = 0;
     count_head = 0;
     count_head_flow0 = 0;
     count_release = 0;
@@ -226,6 +260,7 @@
       // release taken
       if (rel_valid && rel_ready) begin
         automatic int flow = int'(rel_flow);
+        sample_backlog(flow);
         count_release++;
         released_log.push_back(flow);
         if (trace) $display("heap %0d: release flow %0d time %0d now %0d", cycle, flow, held_low[flow], now);
--- a/tb/drs_tb_model.sv
+++ b/tb/drs_tb_model.sv
@@ -55,6 +55,7 @@
   longint count_order_high;
   longint count_tag;
   longint count_profile[PROFILES];
+  longint count_bypass = 0;
 
   entry_t pending[$];
   entry_t expectations[$];
@@ -216,6 +217,7 @@
     bit age_any = 0;
     bit order_all = 1;
     bit order_any = 0;
+    bit bypass_any = 0;
     int matched_n = 0;
     int matched_delay = 0;
     int matched_jitter = 0;
@@ -262,7 +264,8 @@
       word_values = '{0};
     end
 
-    foreach (now_values[a]) foreach (word_values[w]) foreach (low_values[l]) foreach (high_values[h]) begin
+    // reorder is read in the write-back cycle, so it may come from another word than the lookup's
+    foreach (now_values[a]) foreach (word_values[w]) foreach (word_values[r]) foreach (low_values[l]) foreach (high_values[h]) begin
       logic [19:0] arrival = arrival_of(word);
       logic [19:0] release_time;
       int age = signed20(now_values[a] - arrival);
@@ -274,6 +277,8 @@
       int delay = 0;
       int jitter = 0;
       bit order_clamp;
+      bit reorder = word_values[r][20];
+      bit bypass;
       if (age > WINDOW) arrival = now_values[a] - 20'(WINDOW);
       if (age < 0) arrival = now_values[a];
       if (enable) begin
@@ -286,7 +291,8 @@
 
       // order clamp against a last release time that the sweep may have raised
       order_clamp = 0;
-      if (earlier(release_time, flow_high[flow])) begin
+      bypass = reorder && earlier(release_time, flow_low[flow]);
+      if (!reorder && earlier(release_time, flow_high[flow])) begin
         logic [19:0] least = later_of(release_time, flow_low[flow]);
         if (!earlier(seen, least) && !earlier(flow_high[flow], seen)) begin
           order_clamp = seen != release_time;
@@ -310,6 +316,7 @@
         age_any |= age_clamp;
         order_all &= order_clamp;
         order_any |= order_clamp;
+        bypass_any |= bypass;
       end
     end
 
@@ -331,6 +338,7 @@
     count_age_high += age_any;
     count_order_low += order_all;
     count_order_high += order_any;
+    count_bypass += bypass_any;
     marked_delay.push_back(int'(seen - matched_arrival) - matched_jitter);
     marked_jitter.push_back(signed20(seen - matched_arrival - 20'(matched_delay)));
   endtask
