--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -37,7 +37,7 @@
   input  logic        core_loaded
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h504D_0002;
 
   typedef enum logic [2:0] {
     RESPONSE_OKAY,
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -24,10 +24,12 @@
 
     assign sum = {1'b0, value} + {15'd0, increment[index]};
 
-    // A clear in the same cycle as an increment wins
+    // A clear takes the increment of its own cycle in place of zero
     always_ff @(posedge counter_clk) begin
-      if (rst | clear[index]) begin
+      if (rst) begin
         value <= '0;
+      end else if (clear[index]) begin
+        value <= {14'd0, increment[index]};
       end else if (sum[16]) begin
         value <= 16'hFFFF;
       end else begin
