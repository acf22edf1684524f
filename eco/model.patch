--- a/model/steatite_reference_pkg.sv
+++ b/model/steatite_reference_pkg.sv
@@ -17,6 +17,10 @@
     localparam bit [3:0] RULE_CLEAR = 4'd4;
     localparam bit [3:0] NODE_WRITE = 4'd5;
     localparam bit [3:0] ROOT_WRITE = 4'd6;
+    localparam bit [3:0] MISS_WRITE = 4'd7;
+
+    // the miss action is written as the slot reaches the merge
+    localparam int MISS_ACTION_EDGE = 12;
 
     typedef struct {
         int unsigned length;
@@ -68,6 +72,7 @@
             RULE_CLEAR: return 1;
             NODE_WRITE: return 2;
             ROOT_WRITE: return 2;
+            MISS_WRITE: return 1;
             default: return 0;
         endcase
     endfunction
@@ -183,6 +188,7 @@
         bit [63:0] node [LEVELS][NODES];
         bit [255:0] rule [SLOTS][NODES];
         bit [15:0] location [RULE_IDS];
+        bit [15:0] miss_action;
 
         function new();
             clear();
@@ -202,6 +208,7 @@
             foreach (location[id]) begin
                 location[id] = '0;
             end
+            miss_action = '0;
         endfunction
 
         function steatite_table copy();
@@ -212,6 +219,7 @@
             duplicate.node = node;
             duplicate.rule = rule;
             duplicate.location = location;
+            duplicate.miss_action = miss_action;
             return duplicate;
         endfunction
 
@@ -289,7 +297,7 @@
             end
             result.hit = best.hit;
             result.rule_id = best.hit ? best.rule_id : '0;
-            result.action = best.hit ? best.action : '0;
+            result.action = best.hit ? best.action : miss_action;
             return result;
         endfunction
 
@@ -393,6 +401,10 @@
                 ROOT_WRITE: begin
                     root = command.word[1];
                 end
+                // the other header fields are ignored, so a miss write is never flagged
+                MISS_WRITE: begin
+                    miss_action = header[19:4];
+                end
                 default: begin
                     return 0;
                 end
@@ -437,15 +449,28 @@
             return latest();
         endfunction
 
+        // the tables' initialization, after a core reset or a BIST run, keeps the miss action
         function int unsigned clear_tables();
+            steatite_table previous;
             steatite_table empty;
+            previous = latest_state();
             empty = new();
+            empty.miss_action = previous.miss_action;
             state.push_back(empty);
             identifier.push_back(next_identifier);
             next_identifier++;
             return latest();
         endfunction
 
+        // a core reset clears the miss action as well
+        function int unsigned reset_tables();
+            steatite_table cleared;
+            void'(clear_tables());
+            cleared = latest_state();
+            cleared.miss_action = '0;
+            return latest();
+        endfunction
+
         // drop every version after the one kept, which becomes the latest
         function void discard_after(int unsigned kept);
             while (identifier.size() > 1 && identifier[identifier.size() - 1] > kept) begin
