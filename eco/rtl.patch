diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/steatite_rule_match.sv",
     "rtl/steatite_sram_256x256.sv",
     "rtl/steatite_leaf_match.sv",
+    "rtl/steatite_miss_action.sv",
     "rtl/steatite_merge.sv",
     "rtl/steatite_slot_control.sv",
     "rtl/steatite_ternary_entry.sv",
diff -ruN a/rtl/steatite_cmd_fifo.sv b/rtl/steatite_cmd_fifo.sv
--- a/rtl/steatite_cmd_fifo.sv
+++ b/rtl/steatite_cmd_fifo.sv
@@ -43,7 +43,7 @@
     function automatic logic [2:0] command_length(input logic [3:0] opcode);
         case (opcode)
             4'd1, 4'd3: command_length = 3'd5;
-            4'd2, 4'd4: command_length = 3'd1;
+            4'd2, 4'd4, 4'd7: command_length = 3'd1;
             4'd5, 4'd6: command_length = 3'd2;
             default:    command_length = 3'd0;
         endcase
diff -ruN a/rtl/steatite_lookup.sv b/rtl/steatite_lookup.sv
--- a/rtl/steatite_lookup.sv
+++ b/rtl/steatite_lookup.sv
@@ -72,6 +72,8 @@
     logic [11:0]  tree_priority;
     logic [15:0]  tree_action;
 
+    logic [15:0]  miss_action;
+
     // input register, valid bits, tag and ternary winner (group 0)
     steatite_key_pipeline u_key_pipeline (
         .clk              (group_clk[0]),
@@ -193,6 +195,18 @@
         .winner_action   (tree_action)
     );
 
+    // miss action (group 0)
+    steatite_miss_action u_miss_action (
+        .clk         (group_clk[0]),
+        .test_enable (test_enable[0]),
+        .reset       (reset),
+        .slot_taken  (slot_taken),
+        .slot_kind   (slot_kind),
+        .slot_action (slot_action),
+        .slot_done   (slot_done),
+        .miss_action (miss_action)
+    );
+
     // merge and result register (group 0)
     steatite_merge u_merge (
         .clk              (group_clk[0]),
@@ -209,6 +223,7 @@
         .tree_priority    (tree_priority),
         .tree_action      (tree_action),
         .tag              (tag),
+        .miss_action      (miss_action),
         .res_valid        (res_valid),
         .res_hit          (res_hit),
         .res_rule_id      (res_rule_id),
diff -ruN a/rtl/steatite_merge.sv b/rtl/steatite_merge.sv
--- a/rtl/steatite_merge.sv
+++ b/rtl/steatite_merge.sv
@@ -15,6 +15,7 @@
     input  logic [11:0] tree_priority,
     input  logic [15:0] tree_action,
     input  logic [15:0] tag,
+    input  logic [15:0] miss_action,
 
     output logic        res_valid,
     output logic        res_hit,
@@ -64,7 +65,7 @@
     always_ff @(posedge result_clk) begin
         res_hit     <= merged_hit;
         res_rule_id <= merged_rule_id;
-        res_action  <= merged_action;
+        res_action  <= merged_hit ? merged_action : miss_action;
         res_tag     <= tag;
     end
 
diff -ruN a/rtl/steatite_miss_action.sv b/rtl/steatite_miss_action.sv
--- a/rtl/steatite_miss_action.sv
+++ b/rtl/steatite_miss_action.sv
@@ -0,0 +1,71 @@
+module steatite_miss_action (
+    input  logic        clk,
+    input  logic        test_enable,
+    input  logic        reset,
+
+    input  logic        slot_taken,
+    input  logic [2:0]  slot_kind,
+    input  logic [15:0] slot_action,
+    input  logic        slot_done,
+
+    output logic [15:0] miss_action
+);
+
+    localparam logic [2:0] KIND_MISS = 3'd6;
+
+    logic        miss_taken;
+    logic        miss_slot;
+    logic [1:0]  write_stage;
+    logic        write_miss;
+    logic        next_clk;
+    logic        miss_clk;
+    logic [15:0] next_action;
+
+    assign miss_taken = slot_taken & (slot_kind == KIND_MISS);
+
+    // The action is taken with the slot, since the engine reads its next header from s + 11, before the
+    // write at s + 12.
+    steatite_clock_gate u_next_gate (
+        .clk         (clk),
+        .enable      (miss_taken),
+        .test_enable (test_enable),
+        .gated_clk   (next_clk)
+    );
+
+    always_ff @(posedge next_clk) begin
+        next_action <= slot_action;
+    end
+
+    // slot kind and write timing
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            miss_slot   <= 1'b0;
+            write_stage <= 2'b00;
+        end else begin
+            if (slot_taken) begin
+                miss_slot <= slot_kind == KIND_MISS;
+            end
+            write_stage <= {write_stage[0], slot_done & miss_slot};
+        end
+    end
+
+    assign write_miss = write_stage[1];
+
+    // The register sits behind a gate of its own, because the result gates open only for keys. The
+    // gate also opens in reset, which clears it.
+    steatite_clock_gate u_miss_gate (
+        .clk         (clk),
+        .enable      (write_miss | reset),
+        .test_enable (test_enable),
+        .gated_clk   (miss_clk)
+    );
+
+    always_ff @(posedge miss_clk) begin
+        if (reset) begin
+            miss_action <= 16'd0;
+        end else begin
+            miss_action <= next_action;
+        end
+    end
+
+endmodule
diff -ruN a/rtl/steatite_update_engine.sv b/rtl/steatite_update_engine.sv
--- a/rtl/steatite_update_engine.sv
+++ b/rtl/steatite_update_engine.sv
@@ -43,6 +43,7 @@
     localparam logic [3:0] RULE_CLEAR = 4'd4;
     localparam logic [3:0] NODE_WRITE = 4'd5;
     localparam logic [3:0] ROOT_WRITE = 4'd6;
+    localparam logic [3:0] MISS_WRITE = 4'd7;
 
     typedef enum logic [3:0] {
         IDLE,
@@ -135,6 +136,7 @@
             TERN_CLEAR: slot_kind = 3'd3;
             NODE_WRITE: slot_kind = 3'd4;
             ROOT_WRITE: slot_kind = 3'd1;
+            MISS_WRITE: slot_kind = 3'd6;
             default:    slot_kind = 3'd5;
         endcase
     end
