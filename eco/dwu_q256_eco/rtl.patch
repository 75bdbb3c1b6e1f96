Identifier of dwu_q256_eco: bits 7:4 give the queue depth as 128 << QUEUE_DEPTH,
so that software can tell the 256-entry queue from the 128-entry one.
Applied by make to the copy of the RTL in build/dwu_q256_eco/src.

--- a/rtl/dwu_ring.sv
+++ b/rtl/dwu_ring.sv
@@ -38,7 +38,10 @@
   // ====================================================================
   // Register map
   // ====================================================================
-  localparam logic [31:0] ID_VALUE        = 32'h4457_0100;
+  // Identifier: block signature 0x4457, version 0x01, queue depth as
+  // 128 << QUEUE_DEPTH in bits 7:4, bits 3:0 reserved
+  localparam logic [3:0]  QUEUE_DEPTH     = 4'(dwu_pkg::ENTRY_BITS - 7);
+  localparam logic [31:0] ID_VALUE        = {16'h4457, 8'h01, QUEUE_DEPTH, 4'h0};
   localparam logic [31:0] CLEAR_DEFAULT   = 32'h00FF_FFFF;
   localparam logic [16:0] DEPTH_DEFAULT   = 17'h000E9;
   localparam logic [15:0] STENCIL_DEFAULT = 16'hFFFF;
