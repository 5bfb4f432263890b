--- a/rtl/drs_jitter.sv
+++ b/rtl/drs_jitter.sv
@@ -21,6 +21,7 @@
   input  logic [7:0]  profile_rho,
   input  logic [10:0] profile_span,
   input  logic        profile_enable,
+  input  logic [7:0]  profile_reorder,
 
   input  logic        seed_write,
   input  logic [31:0] seed_data,
@@ -342,9 +343,19 @@
     order_clamp       <= order_difference[19];
   end
 
-  // The respin gates this select with the profile's reorder bit, so the
-  // select stays a lone flop with slack to spare.
-  assign release_time = order_clamp ? last_release : release_unclamped;
+  // The reorder bit is sampled from the live profile word in the cycle
+  // before write-back, into a flop without reset or enable. The respin takes
+  // that flop from a spare, so the bit crosses the band in a cycle of its own
+  // and reaches the clamp select from one flop.
+  logic reorder;
+  logic clamp_select;
+
+  always_ff @(posedge clk) begin
+    reorder <= profile_reorder[previous_profile];
+  end
+
+  assign clamp_select = order_clamp & !reorder;
+  assign release_time = clamp_select ? last_release : release_unclamped;
 
   // tagged output
   drs_tag_buffer u_tag (
@@ -369,7 +380,7 @@
       count_profile       <= 1'b0;
       count_profile_index <= '0;
     end else begin
-      count_order_clamp   <= write_back & order_clamp;
+      count_order_clamp   <= write_back & clamp_select;
       count_profile       <= write_back;
       if (write_back) begin
         count_profile_index <= previous_profile;
--- a/rtl/drs_regs.sv
+++ b/rtl/drs_regs.sv
@@ -22,6 +22,7 @@
   output logic [7:0]  profile_rho,
   output logic [10:0] profile_span,
   output logic        profile_enable,
+  output logic [7:0]  profile_reorder,
 
   output logic        delay_seed_write,
   output logic        jitter_seed_write,
@@ -221,6 +222,11 @@
   assign profile_span   = lookup_word[18:8];
   assign profile_enable = lookup_word[19];
 
+  // reorder bits, read live at write-back
+  for (genvar p = 0; p < 8; p++) begin : g_reorder
+    assign profile_reorder[p] = profile_word[p][20];
+  end
+
   // counters; a write clears and wins over a count in the same cycle
   logic [7:0]  global_event;
   logic [31:0] global_count [8];
--- a/rtl/drs_top.sv
+++ b/rtl/drs_top.sv
@@ -66,6 +66,7 @@
   logic [7:0]  profile_rho;
   logic [10:0] profile_span;
   logic        profile_enable;
+  logic [7:0]  profile_reorder;
 
   // register side
   logic        delay_seed_write;
@@ -166,6 +167,7 @@
     .profile_rho         (profile_rho),
     .profile_span        (profile_span),
     .profile_enable      (profile_enable),
+    .profile_reorder     (profile_reorder),
     .seed_write          (jitter_seed_write),
     .seed_data           (seed_data),
     .seed_state          (jitter_seed_state),
@@ -222,6 +224,7 @@
     .profile_rho         (profile_rho),
     .profile_span        (profile_span),
     .profile_enable      (profile_enable),
+    .profile_reorder     (profile_reorder),
     .delay_seed_write    (delay_seed_write),
     .jitter_seed_write   (jitter_seed_write),
     .seed_data           (seed_data),
