--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -37,7 +37,7 @@
   input  logic        core_loaded
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504D_0002;
+  localparam logic [31:0] ID_VALUE = 32'h504D_0003;
 
   typedef enum logic [2:0] {
     RESPONSE_OKAY,
@@ -73,17 +73,20 @@
   logic [1:0] holdoff;
 
   // ADDRESS PHASE DECODE
+  // Byte and halfword reads inside a register's word are answered as reads of the whole word
   logic       address_phase;
   logic       word_access;
+  logic       narrow_read;
   logic [3:0] word;
   logic       counter_access;
   logic       mapped;
 
   assign address_phase = hsel & htrans[1] & hready;
-  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (haddr[11:6] == 6'd0);
+  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
+  assign narrow_read = ~hwrite & ((hsize == 3'd0) | ((hsize == 3'd1) & ~haddr[0]));
   assign word = haddr[5:2];
   assign counter_access = word[3] & (word[2:0] != 3'd7);
-  assign mapped = word_access & ((word <= 4'd5) | counter_access);
+  assign mapped = (word_access | narrow_read) & (haddr[11:6] == 6'd0) & ((word <= 4'd5) | counter_access);
 
   always_comb begin
     read_next = READ_NONE;
