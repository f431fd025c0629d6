Fault-log reads and the arrival order of waiting TLPs, RTL. A read of the fault log goes to the log in any cycle without a
record write, so a full log that drops a record each cycle no longer holds the read off. The 8-bit arrival numbers are
replaced, because posted writes can pass a waiting non-posted request or completion without bound: each class counts its
arrivals and pops, a posted entry keeps the non-posted and completion arrival counts at its push, a completion entry keeps
the non-posted count and a flag that every earlier non-posted request has been popped, and the sync register waits for each
class's departures to reach the arrival counts taken at the write. Applied after the release 1.1 patches, and for the
32-lane level after those of eco/impu32.

diff -ruN a/rtl/impu.sv b/rtl/impu.sv
--- a/rtl/impu.sv
+++ b/rtl/impu.sv
@@ -113,11 +113,10 @@
   logic [127:0] descriptor_header;
   logic [6:0]   descriptor_beats;
   logic         descriptor_checked;
-  logic [7:0]   descriptor_sequence;
   logic         beat_valid;
   logic [1:0]   beat_class;
   logic [575:0] beat_data;
-  logic [7:0]   arrival_sequence;
+  logic [2:0][5:0] arrival_count;
 
   // delivery to ingress credit return
   logic [2:0]   free_header;
@@ -183,9 +182,8 @@
   logic         log_written;
   logic         log_lost;
 
-  // sync and ordering state
-  logic         oldest_valid;
-  logic [7:0]   oldest_sequence;
+  // sync state
+  logic [2:0][5:0] departure_count;
 
   // error injection
   logic [4:0]   inject_target;
@@ -223,11 +221,10 @@
     .descriptor_header  (descriptor_header),
     .descriptor_beats   (descriptor_beats),
     .descriptor_checked (descriptor_checked),
-    .descriptor_sequence(descriptor_sequence),
     .beat_valid         (beat_valid),
     .beat_class         (beat_class),
     .beat_data          (beat_data),
-    .arrival_sequence   (arrival_sequence),
+    .arrival_count      (arrival_count),
     .free_header        (free_header),
     .free_beats         (free_beats)
   );
@@ -335,7 +332,7 @@
     .descriptor_header  (descriptor_header),
     .descriptor_beats   (descriptor_beats),
     .descriptor_checked (descriptor_checked),
-    .descriptor_sequence(descriptor_sequence),
+    .arrival_count      (arrival_count),
     .beat_valid         (beat_valid),
     .beat_class         (beat_class),
     .beat_data          (beat_data),
@@ -356,8 +353,7 @@
     .tx_data_credit     (tx_data_credit),
     .egress_record_valid(egress_record_valid),
     .egress_record      (egress_record),
-    .oldest_valid       (oldest_valid),
-    .oldest_sequence    (oldest_sequence),
+    .departure_count    (departure_count),
     .inject_target      (inject_target),
     .inject_bit         (inject_bit),
     .inject_double      (inject_double),
@@ -453,9 +449,8 @@
     .log_lost_clear           (log_lost_clear),
     .log_written              (log_written),
     .log_lost                 (log_lost),
-    .arrival_sequence         (arrival_sequence),
-    .oldest_valid             (oldest_valid),
-    .oldest_sequence          (oldest_sequence),
+    .arrival_count            (arrival_count),
+    .departure_count          (departure_count),
     .inject_target            (inject_target),
     .inject_bit               (inject_bit),
     .inject_double            (inject_double),
diff -ruN a/rtl/impu_config.sv b/rtl/impu_config.sv
--- a/rtl/impu_config.sv
+++ b/rtl/impu_config.sv
@@ -74,9 +74,8 @@
   input  logic         log_lost,
 
   // sync
-  input  logic [7:0]   arrival_sequence,
-  input  logic         oldest_valid,
-  input  logic [7:0]   oldest_sequence,
+  input  logic [2:0][5:0] arrival_count,
+  input  logic [2:0][5:0] departure_count,
 
   // error injection and counting
   output logic [4:0]   inject_target,
@@ -579,39 +578,37 @@
   end
 
   // sync tracker
-  logic [7:0] sync_sequence;
-  logic [7:0] sync_distance;
-  logic       sync_older;
-  logic [1:0] sync_settle;
-
-  assign sync_distance = sync_sequence - oldest_sequence;
-  assign sync_older = oldest_valid && sync_distance != 8'd0 && !sync_distance[7];
-
-  // The number taken at the start covers every TLP that reached the pins 4
-  // cycles before the B response, with no cycle to spare. We take it again
-  // until the cfg side has seen the acknowledge, which gives one cycle of
-  // margin on the ingress numbering. The settle count waits for the last of
-  // those TLPs to show in the delivery's oldest number.
+  // The arrival counts taken at the start cover every TLP that reached the
+  // pins 4 cycles before the B response, with no cycle to spare. We take them
+  // again until the cfg side has seen the acknowledge, which gives one cfg_clk
+  // cycle (two core cycles) of margin. A class is done once its departures
+  // reach its count. Each class has at most 32 TLPs in the block, so its
+  // departures reach the count before they could lap it, and later arrivals
+  // are never waited for.
+  logic [2:0][5:0] sync_arrivals;
+  logic [2:0]      sync_done;
+
+  for (genvar class_index = 0; class_index < 3; class_index++) begin : g_sync_class
+    always_ff @(posedge core_clk) begin
+      if (write_sync || sync_reload) begin
+        sync_arrivals[class_index] <= arrival_count[class_index];
+        sync_done[class_index] <= departure_count[class_index] == arrival_count[class_index];
+      end else if (departure_count[class_index] == sync_arrivals[class_index]) begin
+        sync_done[class_index] <= 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       sync_pending <= 1'b0;
-      sync_settle <= '0;
     end else if (write_sync || sync_reload) begin
       sync_pending <= 1'b1;
-      sync_settle <= 2'd3;
-    end else if (sync_settle != 2'd0) begin
-      sync_settle <= sync_settle - 2'd1;
-    end else if (!sync_older) begin
+    end else if (sync_done == 3'b111) begin
       sync_pending <= 1'b0;
     end
   end
 
-  always_ff @(posedge core_clk) begin
-    if (write_sync || sync_reload) begin
-      sync_sequence <= arrival_sequence;
-    end
-  end
-
   // response formatting
   logic [31:0] stream_response;
   logic [31:0] region_response;
diff -ruN a/rtl/impu_delivery.sv b/rtl/impu_delivery.sv
--- a/rtl/impu_delivery.sv
+++ b/rtl/impu_delivery.sv
@@ -19,7 +19,7 @@
   input  logic [127:0]          descriptor_header,
   input  logic [6:0]            descriptor_beats,
   input  logic                  descriptor_checked,
-  input  logic [7:0]            descriptor_sequence,
+  input  logic [2:0][5:0]       arrival_count,
   input  logic                  beat_valid,
   input  logic [1:0]            beat_class,
   input  logic [575:0]          beat_data,
@@ -45,8 +45,7 @@
   output logic                  egress_record_valid,
   output logic [56:0]           egress_record,
 
-  output logic                  oldest_valid,
-  output logic [7:0]            oldest_sequence,
+  output logic [2:0][5:0]       departure_count,
 
   input  logic [4:0]            inject_target,
   input  logic [7:0]            inject_bit,
@@ -75,12 +74,29 @@
   logic [2:0]            head_known;
   logic [2:0]            head_pass;
   logic [2:0][6:0]       head_beats;
-  logic [2:0][7:0]       head_sequence;
   logic [2:0][127:0]     head_header;
   logic [2:0]            pick;
+  logic [10:0]           posted_snapshot;
+  logic                  completion_first;
+  logic [5:0]            nonposted_pops;
+  logic [4:0]            completion_pops;
+
+  // Pops of the non-posted and completion queues, modulo 64 and 32. Neither
+  // class passes a posted TLP, so while a posted entry waits, the pops of each
+  // lag the arrival count that the entry keeps by at most that class's depth.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      nonposted_pops <= 6'd0;
+      completion_pops <= 5'd0;
+    end else begin
+      nonposted_pops <= nonposted_pops + 6'(pick[CLASS_NONPOSTED]);
+      completion_pops <= completion_pops + 5'(pick[CLASS_COMPLETION]);
+    end
+  end
 
   impu_delivery_queue #(
-    .DEPTH(32)
+    .DEPTH        (32),
+    .SNAPSHOT_BITS(11)
   ) u_posted_queue (
     .clk          (clk),
     .reset        (reset),
@@ -89,15 +105,18 @@
     .push_header  (descriptor_header),
     .push_beats   (descriptor_beats),
     .push_checked (descriptor_checked),
-    .push_sequence(descriptor_sequence),
+    .push_snapshot({arrival_count[CLASS_COMPLETION][4:0], arrival_count[CLASS_NONPOSTED]}),
     .verdict_valid(verdict_valid && (verdict_class == 2'(CLASS_POSTED))),
     .verdict_pass (verdict_pass),
     .pop          (pick[CLASS_POSTED]),
+    .other_pops   (6'd0),
+    .other_pop    (1'b0),
     .head_valid   (head_valid[CLASS_POSTED]),
     .head_known   (head_known[CLASS_POSTED]),
     .head_pass    (head_pass[CLASS_POSTED]),
     .head_beats   (head_beats[CLASS_POSTED]),
-    .head_sequence(head_sequence[CLASS_POSTED]),
+    .head_snapshot(posted_snapshot),
+    .head_first   (),
     .head_header  (head_header[CLASS_POSTED])
   );
 
@@ -111,20 +130,25 @@
     .push_header  (descriptor_header),
     .push_beats   (descriptor_beats),
     .push_checked (descriptor_checked),
-    .push_sequence(descriptor_sequence),
+    .push_snapshot(11'd0),
     .verdict_valid(verdict_valid && (verdict_class == 2'(CLASS_NONPOSTED))),
     .verdict_pass (verdict_pass),
     .pop          (pick[CLASS_NONPOSTED]),
+    .other_pops   (6'd0),
+    .other_pop    (1'b0),
     .head_valid   (head_valid[CLASS_NONPOSTED]),
     .head_known   (head_known[CLASS_NONPOSTED]),
     .head_pass    (head_pass[CLASS_NONPOSTED]),
     .head_beats   (head_beats[CLASS_NONPOSTED]),
-    .head_sequence(head_sequence[CLASS_NONPOSTED]),
+    .head_snapshot(),
+    .head_first   (),
     .head_header  (head_header[CLASS_NONPOSTED])
   );
 
   impu_delivery_queue #(
-    .DEPTH(16)
+    .DEPTH        (16),
+    .SNAPSHOT_BITS(6),
+    .TRACK_FIRST  (1'b1)
   ) u_completion_queue (
     .clk          (clk),
     .reset        (reset),
@@ -133,15 +157,18 @@
     .push_header  (descriptor_header),
     .push_beats   (descriptor_beats),
     .push_checked (descriptor_checked),
-    .push_sequence(descriptor_sequence),
+    .push_snapshot({5'd0, arrival_count[CLASS_NONPOSTED]}),
     .verdict_valid(verdict_valid && (verdict_class == 2'(CLASS_COMPLETION))),
     .verdict_pass (verdict_pass),
     .pop          (pick[CLASS_COMPLETION]),
+    .other_pops   (nonposted_pops),
+    .other_pop    (pick[CLASS_NONPOSTED]),
     .head_valid   (head_valid[CLASS_COMPLETION]),
     .head_known   (head_known[CLASS_COMPLETION]),
     .head_pass    (head_pass[CLASS_COMPLETION]),
     .head_beats   (head_beats[CLASS_COMPLETION]),
-    .head_sequence(head_sequence[CLASS_COMPLETION]),
+    .head_snapshot(),
+    .head_first   (completion_first),
     .head_header  (head_header[CLASS_COMPLETION])
   );
 
@@ -289,29 +316,22 @@
 
   assign ready[CLASSES] = ready[CLASS_COMPLETION];
 
-  // arrival order of the class heads
-  function automatic logic arrived_before(input logic [7:0] first, input logic [7:0] second);
-    logic [7:0] distance;
-    distance = second - first;
-    return (distance != 8'd0) && !distance[7];
-  endfunction
-
+  // Arrival order of the class heads. The posted head is older than a class's
+  // head once that class has popped every TLP that arrived before it. Non-posted
+  // and completion TLPs may pass each other without bound, so the completion
+  // entries keep a flag instead.
   logic posted_before_nonposted;
   logic posted_before_completion;
   logic nonposted_before_completion;
 
-  assign posted_before_nonposted = arrived_before(head_sequence[CLASS_POSTED],
-                                                  head_sequence[CLASS_NONPOSTED]);
-  assign posted_before_completion = arrived_before(head_sequence[CLASS_POSTED],
-                                                   head_sequence[CLASS_COMPLETION]);
-  assign nonposted_before_completion = arrived_before(head_sequence[CLASS_NONPOSTED],
-                                                      head_sequence[CLASS_COMPLETION]);
+  assign posted_before_nonposted = posted_snapshot[5:0] == nonposted_pops;
+  assign posted_before_completion = posted_snapshot[10:6] == completion_pops;
+  assign nonposted_before_completion = !completion_first;
 
   // egress engine, sending or discarding the beats of the TLP in progress
   logic [6:0]  engine_left;
   logic [1:0]  engine_class;
   logic        engine_discard;
-  logic [7:0]  engine_sequence;
   logic [44:0] engine_fields;
   logic        engine_busy;
   logic        engine_beat;
@@ -727,7 +747,6 @@
   logic         picked_send_data;
   logic         picked_engine;
   logic [6:0]   picked_start;
-  logic [7:0]   picked_sequence;
   logic [127:0] picked_header;
   logic [44:0]  picked_fields;
 
@@ -737,7 +756,6 @@
     picked_send_data = 1'b0;
     picked_engine = 1'b0;
     picked_start = 7'd0;
-    picked_sequence = 8'd0;
     picked_header = 128'd0;
     picked_fields = 45'd0;
     for (int class_index = 0; class_index < CLASSES; class_index++) begin
@@ -746,7 +764,6 @@
       picked_send_data = picked_send_data | (pick[class_index] && send_data[class_index]);
       picked_engine = picked_engine | (pick[class_index] && to_engine[class_index]);
       picked_start = picked_start | (engine_start[class_index] & {7{pick[class_index]}});
-      picked_sequence = picked_sequence | (head_sequence[class_index] & {8{pick[class_index]}});
       picked_header = picked_header | (head_header[class_index] & {128{pick[class_index]}});
       picked_fields = picked_fields | (head_fields[class_index] & {45{pick[class_index]}});
     end
@@ -792,7 +809,6 @@
     if (picked_engine) begin
       engine_class <= picked_class;
       engine_discard <= !picked_send_data;
-      engine_sequence <= picked_sequence;
       engine_fields <= picked_fields;
     end
   end
@@ -923,39 +939,21 @@
                       FAULT_BUFFER_ECC, stage_fields[27:0]};
   end
 
-  // oldest TLP in the block, for the sync register
-  logic [3:0]      oldest_candidate;
-  logic [3:0][7:0] oldest_number;
-  logic [3:0]      oldest_pick;
-  logic [7:0]      oldest_next;
+  // Departures of each class, for the sync register. A TLP departs at its pick,
+  // or with its last beat when the engine takes it.
+  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_departures
+    logic departs;
 
-  assign oldest_candidate = {engine_busy, head_valid};
-  assign oldest_number = {engine_sequence, head_sequence[2], head_sequence[1], head_sequence[0]};
+    assign departs = (pick[class_index] && !to_engine[class_index])
+                  || (engine_beat && (engine_left == 7'd1) && (engine_class == 2'(class_index)));
 
-  always_comb begin
-    oldest_next = 8'd0;
-    for (int first = 0; first < 4; first++) begin
-      oldest_pick[first] = oldest_candidate[first];
-      for (int second = 0; second < 4; second++) begin
-        if (second != first && oldest_candidate[second]
-            && arrived_before(oldest_number[second], oldest_number[first])) begin
-          oldest_pick[first] = 1'b0;
-        end
-      end
-      if (oldest_pick[first]) begin
-        oldest_next = oldest_number[first];
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        departure_count[class_index] <= 6'd0;
+      end else if (departs) begin
+        departure_count[class_index] <= departure_count[class_index] + 6'd1;
       end
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      oldest_valid <= 1'b0;
-      oldest_sequence <= 8'd0;
-    end else begin
-      oldest_valid <= oldest_candidate != 4'd0;
-      oldest_sequence <= oldest_next;
-    end
-  end
-
 endmodule
diff -ruN a/rtl/impu_delivery_queue.sv b/rtl/impu_delivery_queue.sv
--- a/rtl/impu_delivery_queue.sv
+++ b/rtl/impu_delivery_queue.sv
@@ -1,9 +1,13 @@
 // Descriptor FIFO of one class: gated flop entries, their verdicts and a head
 // register. The head is a copy of the oldest entry, refilled on a pop from the
 // entry behind it or from the descriptor pushed in the same cycle, so that the
-// egress pick reads flops instead of a mux of the whole array.
+// egress pick reads flops instead of a mux of the whole array. An entry can
+// also keep a snapshot of other classes' arrival counts, which the head
+// passes on, or a flag that every earlier TLP of one other class has popped.
 module impu_delivery_queue #(
-  parameter int DEPTH = 32
+  parameter int DEPTH = 32,
+  parameter int SNAPSHOT_BITS = 0,
+  parameter bit TRACK_FIRST = 1'b0
 ) (
   input  logic         clk,
   input  logic         reset,
@@ -13,18 +17,22 @@
   input  logic [127:0] push_header,
   input  logic [6:0]   push_beats,
   input  logic         push_checked,
-  input  logic [7:0]   push_sequence,
+  input  logic [10:0]  push_snapshot,
 
   input  logic         verdict_valid,
   input  logic         verdict_pass,
 
   input  logic         pop,
 
+  input  logic [5:0]   other_pops,
+  input  logic         other_pop,
+
   output logic         head_valid,
   output logic         head_known,
   output logic         head_pass,
   output logic [6:0]   head_beats,
-  output logic [7:0]   head_sequence,
+  output logic [10:0]  head_snapshot,
+  output logic         head_first,
   output logic [127:0] head_header
 );
 
@@ -33,7 +41,6 @@
   typedef struct packed {
     logic [127:0] header;
     logic [6:0]   beats;
-    logic [7:0]   sequence_number;
   } entry_t;
 
   entry_t                entries [DEPTH];
@@ -47,19 +54,20 @@
   logic                  behind;
 
   // entries
+  logic [DEPTH-1:0] entry_clock;
+
   for (genvar index = 0; index < DEPTH; index++) begin : g_entry
-    logic   entry_clock;
     entry_t stored;
 
     impu_clock_gate u_gate (
       .clk        (clk),
       .enable     (push && (write_index == INDEX_BITS'(index))),
       .test_enable(scan_en),
-      .gated_clk  (entry_clock)
+      .gated_clk  (entry_clock[index])
     );
 
-    always_ff @(posedge entry_clock) begin
-      stored <= '{header: push_header, beats: push_beats, sequence_number: push_sequence};
+    always_ff @(posedge entry_clock[index]) begin
+      stored <= '{header: push_header, beats: push_beats};
     end
 
     assign entries[index] = stored;
@@ -147,7 +155,7 @@
   assign pass_popped = (pass_next & next_select) != '0;
 
   assign following = behind ? next_entry
-                            : '{header: push_header, beats: push_beats, sequence_number: push_sequence};
+                            : '{header: push_header, beats: push_beats};
   assign refill = pop || (!head_valid && push);
 
   always_ff @(posedge clk) begin
@@ -166,8 +174,95 @@
     if (refill) begin
       head_header <= following.header;
       head_beats <= following.beats;
-      head_sequence <= following.sequence_number;
     end
   end
 
+  // arrival snapshots and the first flag
+  if (SNAPSHOT_BITS > 0) begin : g_snapshot
+    logic [SNAPSHOT_BITS-1:0] snapshots [DEPTH];
+
+    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
+      logic [SNAPSHOT_BITS-1:0] stored;
+
+      always_ff @(posedge entry_clock[index]) begin
+        stored <= push_snapshot[SNAPSHOT_BITS-1:0];
+      end
+
+      assign snapshots[index] = stored;
+    end
+
+    if (TRACK_FIRST) begin : g_first
+      // An entry is first once the other class's pops reach its snapshot. Both
+      // outcomes of this cycle's pops are prepared from flops, so the late
+      // picks only select.
+      logic [DEPTH-1:0] first;
+      logic [DEPTH-1:0] first_kept;
+      logic [DEPTH-1:0] first_popped;
+      logic [5:0]       pops_after;
+
+      assign pops_after = other_pops + 6'd1;
+
+      always_comb begin
+        for (int index = 0; index < DEPTH; index++) begin
+          first_kept[index] = first[index];
+          first_popped[index] = first[index] || (snapshots[index] == pops_after);
+        end
+        if (push) begin
+          first_kept[write_index] = push_snapshot[5:0] == other_pops;
+          first_popped[write_index] = push_snapshot[5:0] == pops_after;
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        if (reset) begin
+          first <= '0;
+        end else begin
+          first <= other_pop ? first_popped : first_kept;
+        end
+      end
+
+      logic [1:0] head_kept;
+      logic [1:0] head_popped;
+
+      assign head_kept[0] = (first_kept & read_select) != '0;
+      assign head_kept[1] = (first_popped & read_select) != '0;
+      assign head_popped[0] = (first_kept & next_select) != '0;
+      assign head_popped[1] = (first_popped & next_select) != '0;
+
+      always_ff @(posedge clk) begin
+        if (reset) begin
+          head_first <= 1'b0;
+        end else if (pop) begin
+          head_first <= other_pop ? head_popped[1] : head_popped[0];
+        end else begin
+          head_first <= other_pop ? head_kept[1] : head_kept[0];
+        end
+      end
+
+      assign head_snapshot = '0;
+    end else begin : g_head
+      logic [SNAPSHOT_BITS-1:0] next_snapshot;
+      logic [SNAPSHOT_BITS-1:0] head_stored;
+
+      always_comb begin
+        next_snapshot = '0;
+        for (int index = 0; index < DEPTH; index++) begin
+          next_snapshot = next_snapshot | (snapshots[index] & {SNAPSHOT_BITS{next_select[index]}});
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        if (refill) begin
+          head_stored <= behind ? next_snapshot : push_snapshot[SNAPSHOT_BITS-1:0];
+        end
+      end
+
+      assign head_snapshot = 11'(head_stored);
+      assign head_first = 1'b1;
+    end
+  end else begin : g_no_snapshot
+    assign head_snapshot = '0;
+    assign head_first = 1'b1;
+  end
+
 endmodule
diff -ruN a/rtl/impu_fault_log.sv b/rtl/impu_fault_log.sv
--- a/rtl/impu_fault_log.sv
+++ b/rtl/impu_fault_log.sv
@@ -1,8 +1,8 @@
 // Fault log. Up to three records a cycle (lookup, refused commit, egress) enter
 // a four-entry queue, and the queue head leaves every cycle. It is protected by
 // SEC-DED(64,57) and written into the 128-record SRAM, or dropped and counted as
-// lost when the log is full. Reads of the oldest record take the cycles in
-// which the queue is empty and answer three cycles after they are issued.
+// lost when the log is full. Reads of the oldest record take any cycle without
+// a record write and answer three cycles after they are issued.
 module impu_fault_log (
   input  logic        clk,
   input  logic        reset,
@@ -110,7 +110,7 @@
   assign log_full = log_count[7];
   assign head_write = queue_pop && !log_full;
   assign head_drop = queue_pop && log_full;
-  assign read_issue = !queue_pop && log_read_request && !read_busy;
+  assign read_issue = !head_write && log_read_request && !read_busy;
   assign read_has_record = log_count != 8'd0;
   assign read_remove = read_issue && log_pop && read_has_record;
 
diff -ruN a/rtl/impu_ingress.sv b/rtl/impu_ingress.sv
--- a/rtl/impu_ingress.sv
+++ b/rtl/impu_ingress.sv
@@ -33,13 +33,12 @@
   output logic [127:0]    descriptor_header,
   output logic [6:0]      descriptor_beats,
   output logic            descriptor_checked,
-  output logic [7:0]      descriptor_sequence,
 
   output logic            beat_valid,
   output logic [1:0]      beat_class,
   output logic [575:0]    beat_data,
 
-  output logic [7:0]      arrival_sequence,
+  output logic [2:0][5:0] arrival_count,
 
   input  logic [2:0]      free_header,
   input  logic [2:0][6:0] free_beats
@@ -169,12 +168,16 @@
     end
   end
 
-  // arrival numbers
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      arrival_sequence <= 8'd0;
-    end else if (header_in) begin
-      arrival_sequence <= arrival_sequence + 8'd1;
+  // Arrivals of each class, modulo 64. The header credits hold each class to
+  // 32 TLPs in the block, so a count never laps the delivery's counts of the
+  // same class.
+  for (genvar class_index = 0; class_index < 3; class_index++) begin : g_arrivals
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        arrival_count[class_index] <= 6'd0;
+      end else if (header_in && (header_class == 2'(class_index))) begin
+        arrival_count[class_index] <= arrival_count[class_index] + 6'd1;
+      end
     end
   end
 
@@ -218,7 +221,6 @@
     descriptor_header <= header;
     descriptor_beats <= header_beats;
     descriptor_checked <= !completion;
-    descriptor_sequence <= arrival_sequence;
 
     beat_class <= starts_data ? header_class : current_class;
     beat_data <= {beat_check, data};
