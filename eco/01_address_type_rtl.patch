Release 1.1, RTL: memory requests whose address type is not 00 are blocked with fault ADDRESS_TYPE (9).
Applied with patch -p1 to a copy of the release 1.0 sources.

diff -ruN a/rtl/impu_ingress.sv b/rtl/impu_ingress.sv
--- a/rtl/impu_ingress.sv
+++ b/rtl/impu_ingress.sv
@@ -102,6 +102,15 @@
   assign completion = (tlp_type == 5'b01010) && ((format == 3'b000) || (format == 3'b010));
   assign message = tlp_type[4:3] == 2'b10;
 
+  // A memory request with an address type other than 00 is marked unsupported
+  // while it keeps its read or write access. No request of release 1.0 has that
+  // code, so the stream step can tell the two faults apart without a new bit.
+  logic memory_request;
+  logic address_type_fault;
+
+  assign memory_request = memory_read || memory_write || atomic;
+  assign address_type_fault = memory_request && (header[11:10] != 2'b00);
+
   always_comb begin
     if (completion) begin
       header_class = 2'(CLASS_COMPLETION);
@@ -203,7 +212,7 @@
     lookup_read <= memory_read || atomic;
     lookup_write <= memory_write || atomic;
     lookup_range_fault <= range_fault;
-    lookup_unsupported <= !(memory_read || memory_write || atomic || completion);
+    lookup_unsupported <= !(memory_request || completion) || address_type_fault;
 
     descriptor_class <= header_class;
     descriptor_header <= header;
diff -ruN a/rtl/impu_pkg.sv b/rtl/impu_pkg.sv
--- a/rtl/impu_pkg.sv
+++ b/rtl/impu_pkg.sv
@@ -15,6 +15,7 @@
   localparam logic [3:0] FAULT_PERMISSION = 4'd6;
   localparam logic [3:0] FAULT_NO_REGION = 4'd7;
   localparam logic [3:0] FAULT_BUFFER_ECC = 4'd8;
+  localparam logic [3:0] FAULT_ADDRESS_TYPE = 4'd9;
 
   // initial ingress credits
   localparam int POSTED_HDR_CREDITS = 32;
diff -ruN a/rtl/impu_stream_lookup.sv b/rtl/impu_stream_lookup.sv
--- a/rtl/impu_stream_lookup.sv
+++ b/rtl/impu_stream_lookup.sv
@@ -288,8 +288,10 @@
     fault = FAULT_DISABLED;
     if (!check_enabled) begin
       fault = FAULT_DISABLED;
-    end else if (check_request.unsupported) begin
+    end else if (check_request.unsupported && !(check_request.read || check_request.write)) begin
       fault = FAULT_UNSUPPORTED;
+    end else if (check_request.unsupported) begin
+      fault = FAULT_ADDRESS_TYPE;
     end else if (double_error) begin
       fault = FAULT_TABLE_ECC;
     end else if (!entry_valid || !bus_match) begin
