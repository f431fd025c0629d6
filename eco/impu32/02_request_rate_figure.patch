Release 2.0, testbench: the workload also prints FIGURE request_rate_pct, the posted-write requests per hundred cycles counted without the lane count.
Applied with patch -p1 to a copy of the release 1.1 sources, after the lane-count patch.

diff -ruN a/tb/impu_tb.sv b/tb/impu_tb.sv
--- a/tb/impu_tb.sv
+++ b/tb/impu_tb.sv
@@ -204,6 +204,7 @@
   bit departure_abort [$];
   int header_times [$];
   int beat_times [$];
+  int request_rate_pct;
 
   // injection and expected records
   bit inject_pending;
@@ -1277,6 +1278,10 @@
     requests_pct = (100 * requests * 32) / (span * lanes);
     bits_per_cycle = (512 * beats) / span;
     worst_completion = latency_worst_class[CLASS_COMPLETION];
+
+    // The posted-write rate is also kept without the lane count, so only a 32-lane build reaches 99.
+    if (mode == 0) request_rate_pct = (100 * requests) / span;
+
     $display("phase %0d: %0d TLPs and %0d beats in %0d cycles, %0d bits a cycle, completions up to %0d cycles",
              mode, requests, beats, span, bits_per_cycle, worst_completion);
   endtask
@@ -1305,6 +1310,7 @@
     check_credits_home();
 
     $display("FIGURE rate_pct %0d", rate_posted);
+    $display("FIGURE request_rate_pct %0d", request_rate_pct);
     $display("FIGURE payload_bits_per_cycle %0d", (bits_posted < bits_mixed) ? bits_posted : bits_mixed);
     if (rate_posted < 98) fail($sformatf("R15: request rate %0d%% of LANES/32", rate_posted));
     if (bits_posted < 500) fail($sformatf("posted payload %0d bits a cycle", bits_posted));
