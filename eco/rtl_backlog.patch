--- a/rtl/drs_regs.sv
+++ b/rtl/drs_regs.sv
@@ -183,6 +183,22 @@
     end
   end
 
+  // backlog flag
+  logic release_taken;
+  logic backlog_set;
+  logic backlog_clear;
+  logic backlog_seen;
+
+  assign backlog_set   = release_taken & root_due;
+  assign backlog_clear = write_strobe & select_status & register_write_data[3];
+
+  // These flops have no reset pin, so the core reset clears the flag as data
+  // while it is held with the clock running.
+  always_ff @(posedge clk) begin
+    release_taken <= count_release;
+    backlog_seen  <= rst_n & (backlog_set | (backlog_seen & !backlog_clear));
+  end
+
   // Gates of registers with a reset also open in reset, so that the reset
   // acts even where it comes without an edge of its own (at time zero).
 
@@ -299,7 +315,7 @@
     if (select_identity) begin
       read_value = IDENTITY;
     end else if (select_status) begin
-      read_value = {29'd0, root_due, overdue_seen, init};
+      read_value = {28'd0, backlog_seen, root_due, overdue_seen, init};
     end else if (select_delay_seed) begin
       read_value = delay_seed_state;
     end else if (select_jitter_seed) begin
