Rev B's testbench expects ID 0x4D52_4E42 ("MRNB") at the APB port

--- a/tb/mrn_tb.sv
+++ b/tb/mrn_tb.sv
@@ -15,7 +15,7 @@
   localparam int RX_ALTERNATE = 3;
   localparam int RX_PACED = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D52_4E41;
+  localparam logic [31:0] ID_VALUE = 32'h4D52_4E42;
   localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(CREDIT_HOLDOFF), 8'(IN_CREDITS), 8'(ACK_TAGS)};
 
   // Grant bound of the interface: a head flit moves within 7(N + 1) cycles when its
