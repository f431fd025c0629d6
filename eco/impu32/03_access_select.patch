Release 2.0, RTL: configuration accesses to the region tables take one more cycle, in which each lane channel
registers the accessed word of its own group, so that one word a channel crosses to the merge and the read-back
register. Applied with patch -p1 to a copy of the release 1.1 sources, after the lane-count patch.

--- a/rtl/impu_region_check.sv
+++ b/rtl/impu_region_check.sv
@@ -62,7 +62,6 @@
   localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
   localparam int CHANNELS = (LANES == 32) ? 2 : 1;
   localparam int GROUPS_PER_CHANNEL = GROUPS / CHANNELS;
-  localparam int LANE_BITS = $clog2(LANES);
   localparam int GROUP_BITS = $clog2(GROUPS);
 
   // request fields that travel with each pass
@@ -170,6 +169,7 @@
     ACCESS_IDLE,
     ACCESS_DRAIN,
     ACCESS_DECODE,
+    ACCESS_SELECT,
     ACCESS_MERGE,
     ACCESS_WRITE,
     ACCESS_FINISH
@@ -235,6 +235,9 @@
         end
       end
       ACCESS_DECODE: begin
+        access_next = ACCESS_SELECT;
+      end
+      ACCESS_SELECT: begin
         access_next = ACCESS_MERGE;
       end
       ACCESS_MERGE: begin
@@ -268,6 +271,7 @@
       access_state <= access_next;
       table_busy <= (access_next == ACCESS_DRAIN)
                  || (access_next == ACCESS_DECODE)
+                 || (access_next == ACCESS_SELECT)
                  || (access_next == ACCESS_MERGE)
                  || (access_next == ACCESS_WRITE);
       if (access_state != ACCESS_DRAIN) begin
@@ -298,13 +302,14 @@
   logic [255:0] table_read_data [8];
   logic [57:0]  lane_entry [LANES];
   logic [57:0]  group_entry [4][GROUPS];
+  logic [57:0]  access_word [4];
 
   // The accessed word's entries are read by group, an index that covers
   // exactly the groups, so that no value of it reads past the end.
   for (genvar entry = 0; entry < 4; entry++) begin : g_merge
     assign merged[58*entry+:58] = access_mask[entry]
                                 ? region_stage[58*entry+:58]
-                                : group_entry[entry][access_group];
+                                : access_word[entry];
   end
 
   // The code is linear, so the check bits of each entry's two sources are
@@ -328,7 +333,7 @@
       .DATA_BITS (232),
       .CHECK_BITS(9)
     ) u_table_encode (
-      .data (232'(group_entry[entry][access_group]) << (58*entry)),
+      .data (232'(access_word[entry]) << (58*entry)),
       .check(table_check)
     );
 
@@ -582,7 +587,45 @@
     lane_request <= held;
   end
 
-  assign merge_uncorrectable = lane_double[access_group];
+  // access select stage
+  // A configuration access takes the accessed group's entries in two steps.
+  // Each lane channel registers the word of its own group first, so that one
+  // word a channel, not one a group, crosses to the merge and the read-back.
+  localparam int CHANNEL_BITS = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;
+  localparam int LOCAL_BITS = (GROUPS_PER_CHANNEL > 1) ? $clog2(GROUPS_PER_CHANNEL) : 1;
+
+  logic [CHANNEL_BITS-1:0] access_channel;
+  logic [LOCAL_BITS-1:0]   access_local;
+  logic [57:0]             channel_word [CHANNELS][4];
+  logic                    access_single;
+  logic                    access_double;
+
+  assign access_channel = CHANNEL_BITS'(int'(access_group) / GROUPS_PER_CHANNEL);
+  assign access_local = LOCAL_BITS'(int'(access_group) % GROUPS_PER_CHANNEL);
+
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_access_channel
+    always_ff @(posedge clk) begin
+      if (access_state == ACCESS_SELECT) begin
+        for (int entry = 0; entry < 4; entry++) begin
+          channel_word[channel][entry] <= group_entry[entry][channel * GROUPS_PER_CHANNEL + int'(access_local)];
+        end
+      end
+    end
+  end
+
+  // The error flags of the decode are gone one cycle later, so they are kept too.
+  always_ff @(posedge clk) begin
+    if (access_state == ACCESS_SELECT) begin
+      access_single <= lane_single[access_group];
+      access_double <= lane_double[access_group];
+    end
+  end
+
+  for (genvar entry = 0; entry < 4; entry++) begin : g_access_word
+    assign access_word[entry] = channel_word[access_channel][entry];
+  end
+
+  assign merge_uncorrectable = access_double;
 
   logic [LANES-1:0] lane_allow;
   logic [LANES-1:0] lane_deny;
@@ -704,10 +747,6 @@
   end
 
   // configuration answers
-  logic [LANE_BITS-1:0] access_lane;
-
-  assign access_lane = LANE_BITS'(4 * int'(access_group) + int'(access_entry));
-
   always_ff @(posedge clk) begin
     if (reset) begin
       region_done <= 1'b0;
@@ -721,9 +760,9 @@
   always_ff @(posedge clk) begin
     if (access_done) begin
       region_refused <= access_refused;
-      region_read_data <= lane_entry[access_lane];
-      region_read_corrected <= lane_single[access_group];
-      region_read_uncorrectable <= lane_double[access_group];
+      region_read_data <= access_word[access_entry];
+      region_read_corrected <= access_single;
+      region_read_uncorrectable <= access_double;
       commit_record <= {3'd0, region_context, 16'd0, FAULT_TABLE_ECC, 28'd0};
     end
   end
