Release 2.0: 32 region lanes by default, so that the bench and synthesis of the copy build them.
Applied with patch -p1 to a copy of the release 1.1 sources.

--- a/rtl/impu.sv
+++ b/rtl/impu.sv
@@ -3,7 +3,7 @@
 // regions while their payload waits in the buffer. Passed requests leave at
 // the egress port in PCIe order. Blocked ones are dropped or flagged, and logged.
 module impu #(
-  parameter int LANES = 8
+  parameter int LANES = 32
 ) (
   input  logic         core_clk,
   input  logic         cfg_clk,
