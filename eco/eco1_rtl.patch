--- a/rtl/cls_pipe.sv
+++ b/rtl/cls_pipe.sv
@@ -93,6 +93,8 @@
   logic [7:0][23:0] port_default;
   logic        default_write;
   logic        default_read;
+  logic        range_valid;
+  logic        exact_valid;
   logic        exact_wins;
   logic        range_wins;
   logic [2:0]  local_port;
@@ -304,8 +306,13 @@
 
   // Merge into the output register P23
   assign local_port = entry_walk[2:0];
-  assign exact_wins = exact_hit & (~range_hit | (exact_entry[31:24] >= range_entry[31:24]));
-  assign range_wins = range_hit & ~exact_wins;
+
+  // Drop a hit on an entry of priority 0
+  assign range_valid = range_hit & (range_entry[31:24] != 8'd0);
+  assign exact_valid = exact_hit & (exact_entry[31:24] != 8'd0);
+
+  assign exact_wins = exact_valid & (~range_valid | (exact_entry[31:24] >= range_entry[31:24]));
+  assign range_wins = range_valid & ~exact_wins;
 
   always_comb begin
     if (exact_wins) begin
