Identifier of dwu_q256_eco in the testbench: the ring runs expect bits 7:4
of ID to give the queue depth of the bench (DWU_QUEUE_ENTRIES) as
128 << value, so 0x44570110 at 256 entries and 0x44570100 at 128.
Applied by make to the copy of the bench in build/dwu_q256_eco/src.

--- a/tb/dwu_tb.sv
+++ b/tb/dwu_tb.sv
@@ -191,7 +191,8 @@
   localparam logic [7:0] SNAPSHOT_ADDRESS = 8'h04;
   localparam logic [7:0] ERROR_CLEAR_ADDRESS = 8'h05;
   localparam logic [7:0] COUNTER_ADDRESS = 8'h20;
-  localparam logic [31:0] ID_VALUE = 32'h44570100;
+  localparam logic [3:0] ID_QUEUE_DEPTH = 4'($clog2(ENTRIES / 128));
+  localparam logic [31:0] ID_VALUE = {16'h4457, 8'h01, ID_QUEUE_DEPTH, 4'h0};
 
   logic [31:0] segments [16 * SEGMENT_WORDS];
   string       test;
