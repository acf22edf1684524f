--- a/rtl/steatite_cmd_fifo.sv
+++ b/rtl/steatite_cmd_fifo.sv
@@ -7,6 +7,7 @@
     input  logic        bist_pending,
     output logic        fifo_clearing,
     output logic        fifo_reset,
+    output logic        core_busy_seen,
     output logic        command_open,
     output logic        fifo_drained,
     output logic [7:0]  free_words,
@@ -73,7 +74,6 @@
     logic [7:0]  read_pointer_seen;
     logic        ring_fifo_reset;
     logic        fifo_reset_ack;
-    logic        core_busy_seen;
 
     logic        push_refused;
     logic [2:0]  header_length;
--- a/rtl/steatite_pcl.sv
+++ b/rtl/steatite_pcl.sv
@@ -95,6 +95,7 @@
     logic        push_overflow;
     logic        fifo_clearing;
     logic        fifo_reset;
+    logic        core_busy_seen;
     logic        command_open;
     logic        fifo_drained;
     logic [7:0]  free_words;
@@ -366,6 +367,7 @@
         .bist_pending      (bist_pending),
         .fifo_clearing     (fifo_clearing),
         .fifo_reset        (fifo_reset),
+        .core_busy_seen    (core_busy_seen),
         .command_open      (command_open),
         .fifo_drained      (fifo_drained),
         .free_words        (free_words),
@@ -452,6 +454,7 @@
         .push_overflow        (push_overflow),
         .fifo_clearing        (fifo_clearing),
         .fifo_reset           (fifo_reset),
+        .core_busy_seen       (core_busy_seen),
         .command_open         (command_open),
         .fifo_drained         (fifo_drained),
         .free_words           (free_words),
--- a/rtl/steatite_ring_regs.sv
+++ b/rtl/steatite_ring_regs.sv
@@ -15,6 +15,7 @@
     input  logic        push_overflow,
     input  logic        fifo_clearing,
     input  logic        fifo_reset,
+    input  logic        core_busy_seen,
     input  logic        command_open,
     input  logic        fifo_drained,
     input  logic [7:0]  free_words,
@@ -108,11 +109,20 @@
             push_dropped_flag <= 1'b0;
             cmd_overflow_flag <= 1'b0;
             cmd_error_flag    <= 1'b0;
-            bist_refused_flag <= 1'b0;
         end else begin
             push_dropped_flag <= (push_dropped_flag & ~flags_clear) | push_dropped;
             cmd_overflow_flag <= (cmd_overflow_flag & ~flags_clear) | push_overflow;
             cmd_error_flag    <= (cmd_error_flag & ~flags_clear) | flagged_changed;
+        end
+    end
+
+    // a ring reset keeps the refusal of a start that it leaves pending, and
+    // clears the flag only while the core is busy, as at power-on, where both
+    // resets are asserted together
+    always_ff @(posedge clk) begin
+        if (reset && core_busy_seen) begin
+            bist_refused_flag <= 1'b0;
+        end else begin
             bist_refused_flag <= (bist_refused_flag & ~flags_clear) | bist_start_refused | core_refusal;
         end
     end
