Rev B's ID register reads 0x4D52_4E42 ("MRNB")

--- a/rtl/mrn_regs.sv
+++ b/rtl/mrn_regs.sv
@@ -33,7 +33,7 @@
   output logic [19:0] range_hi
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D52_4E41;
+  localparam logic [31:0] ID_VALUE = 32'h4D52_4E42;
   localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(CREDIT_HOLDOFF), 8'(IN_CREDITS), 8'(ACK_TAGS)};
 
   localparam logic [9:0] WORD_ID = 10'h000;
