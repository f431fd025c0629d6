Testbench, fault log and SYNC: the new test faultlog_flood reads FAULT_HEAD_LO, STATUS and FAULT_HEAD_HI and writes a stream entry while blocked requests arrive
one a cycle into a full log, and each access must be answered within 16 cycles of an idle read. The new test sync_held holds non-posted requests, then completions,
behind a stalled class while posted writes pass them, and SYNC and STATUS bit 1 must read 1 from 62 to 600 arrivals after the oldest held TLP, until the held TLPs
have left in order. They run after faultlog and after ordering, because the sign-off takes twelve runs at most. Applied after the RTL patch of this directory.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -61,10 +61,10 @@
       "+test=workload",
       "+test=latency",
       "+test=faults,address_type,address_type_queue",
-      "+test=ordering",
+      "+test=ordering,sync_held",
       "+test=tables",
       "+test=ecc",
-      "+test=faultlog",
+      "+test=faultlog,faultlog_flood",
       "+test=reset_core",
       "+test=reset_cfg",
       "+test=reset_both",
diff -ruN a/tb/impu_tb.sv b/tb/impu_tb.sv
--- a/tb/impu_tb.sv
+++ b/tb/impu_tb.sv
@@ -3002,6 +3002,297 @@
     $display("E1 paths: %0d past the empty queue, %0d through the queue", paths_bypass, paths_queued);
   endtask
 
+  // tables of the flood and sync cases
+
+  logic [15:0] window_requester;
+
+  task automatic program_window();
+    window_requester = requester_id('h12, 1, 0);
+    enable_protection();
+    set_stream(window_requester, 1, 5);
+    set_region(5, 3, 'h1000, 'h10FF, 1, 1);
+  endtask
+
+  // fault-log reads under a flood
+
+  bit flood_on;
+  int flood_sent;
+  int flood_worst;
+
+  // Requester IDs 0x5500 to 0x55FF match no stream entry, so every read is
+  // blocked NO_CONTEXT and leaves as an aborted header.
+  task automatic flood_requests();
+    while (flood_on) begin
+      if (send_queue.size() < 2) begin
+        send(request(KIND_READ, {8'h55, 8'(flood_sent)}, page_address('h1000 + flood_sent % 200), 4));
+        flood_sent++;
+      end
+      @(negedge core_clk);
+    end
+  endtask
+
+  // A missed deadline stops the flood, so that the access and those behind it can finish.
+  task automatic flood_access(string label, logic [15:0] address, bit write, logic [31:0] value, int limit, output logic [31:0] data);
+    int start;
+    bit done;
+    start = cycle;
+    done = 0;
+    data = '0;
+    fork
+      begin
+        if (write) reg_write(address, value);
+        else reg_read(address, data);
+        done = 1;
+      end
+      begin
+        while (!done && cycle - start <= limit) @(negedge core_clk);
+        if (!done) begin
+          fail($sformatf("fault log: %s not answered within %0d cycles while blocked requests arrive", label, limit));
+          flood_on = 0;
+        end
+      end
+    join
+    if (cycle - start > flood_worst) flood_worst = cycle - start;
+  endtask
+
+  function automatic record_t head_record(logic [31:0] low, logic [31:0] high);
+    record_t record;
+    record.first_page = low[27:0];
+    record.fault = low[31:28];
+    record.requester = high[15:0];
+    record.context_id = high[21:16];
+    record.tlp_class = high[23:22];
+    record.write = high[24];
+    return record;
+  endfunction
+
+  task automatic test_faultlog_flood();
+    logic [31:0] idle_low;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] next_low;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] lost;
+    logic [31:0] data;
+    record_t oldest;
+    record_t second;
+    int start;
+    int limit;
+    int sent_before;
+    int window;
+    bit flooded;
+
+    program_window();
+    for (int c = 0; c < 3; c++) begin
+      tx_capacity_header[c] = 64;
+      tx_capacity_data[c] = 512;
+    end
+    cycles(20);
+
+    // idle head read
+    start = cycle;
+    reg_read(ADDRESS_FAULT_HEAD_LO, idle_low);
+    limit = cycle - start + 16;
+    if (idle_low != 0) fail($sformatf("fault log: FAULT_HEAD_LO reads %h with the log empty", idle_low));
+
+    // flood until records are lost
+    flood_sent = 0;
+    flood_worst = 0;
+    flood_on = 1;
+    fork
+      flood_requests();
+    join_none
+    start = cycle;
+    do reg_read(ADDRESS_FAULT_COUNT, count); while (count[7:0] != 8'd128 && cycle - start < 4000);
+    do reg_read(ADDRESS_FAULT_LOST, lost); while (lost[15:0] == 0 && cycle - start < 4000);
+    if (count[7:0] != 8'd128 || lost[15:0] == 0) begin
+      fail($sformatf("fault log: FAULT_COUNT %0d and FAULT_LOST %0d after %0d blocked reads", count[7:0], lost[15:0], flood_sent));
+      flood_on = 0;
+      wait_drained();
+      return;
+    end
+    oldest = board.records[0];
+    second = board.records[1];
+
+    // accesses during the flood
+    sent_before = flood_sent;
+    start = cycle;
+    fork
+      begin
+        flood_access("FAULT_HEAD_LO read", ADDRESS_FAULT_HEAD_LO, 0, 0, limit, low);
+        flood_access("STATUS read", ADDRESS_STATUS, 0, 0, limit, status);
+      end
+      begin
+        cycles(20);
+        flood_access("STREAM[0x99] write", ADDRESS_STREAM + 16'(4 * 8'h99), 1, 32'h0001_0101, limit, data);
+      end
+    join
+
+    // oldest record removed
+    flood_access("FAULT_HEAD_HI read", ADDRESS_FAULT_HEAD_HI, 0, 0, limit, high);
+    flood_access("second FAULT_HEAD_LO read", ADDRESS_FAULT_HEAD_LO, 0, 0, limit, next_low);
+    flood_access("FAULT_COUNT read", ADDRESS_FAULT_COUNT, 0, 0, limit, count);
+    flood_access("STREAM[0x99] read", ADDRESS_STREAM + 16'(4 * 8'h99), 0, 0, limit, data);
+    window = cycle - start;
+    flooded = flood_on;
+    $display("fault log flood: %0d blocked reads arrived in the %0d cycles of the accesses, each answered within %0d cycles (%0d when idle)",
+             flood_sent - sent_before, window, flood_worst, limit - 16);
+    if (flooded && flood_sent - sent_before < window * lanes / 64)
+      fail($sformatf("fault log: only %0d blocked reads arrived in %0d cycles at %0d lanes", flood_sent - sent_before, window, lanes));
+    flood_on = 0;
+
+    // data read
+    if (low != {oldest.fault, oldest.first_page})
+      fail($sformatf("fault log: FAULT_HEAD_LO reads %h during the flood, expected %h", low, {oldest.fault, oldest.first_page}));
+    if (!high[31] || !record_matches(head_record(low, high), oldest))
+      fail($sformatf("fault log: FAULT_HEAD_HI reads %h during the flood, expected valid requester %h class %0d", high, oldest.requester, oldest.tlp_class));
+    if (next_low != {second.fault, second.first_page})
+      fail($sformatf("fault log: FAULT_HEAD_LO reads %h after the oldest record was removed, expected %h", next_low, {second.fault, second.first_page}));
+    if (status[1:0] != 2'b01) fail($sformatf("STATUS reads %h during the flood", status));
+    if (flooded && count[7:0] != 8'd128) fail($sformatf("fault log: FAULT_COUNT %0d during the flood, expected 128", count[7:0]));
+    if (data != 32'h0001_0101) fail($sformatf("STREAM[0x99] reads %h after its write during the flood", data));
+
+    // every record accounted for
+    wait_drained();
+    cycles(30);
+    reg_read(ADDRESS_FAULT_COUNT, count);
+    reg_read(ADDRESS_FAULT_LOST, lost);
+    $display("fault log flood: %0d records, %0d in the log, 1 removed, %0d lost", flood_sent, count[7:0], lost[15:0]);
+    if (int'(count[7:0]) + 1 + int'(lost[15:0]) != flood_sent)
+      fail($sformatf("fault log: %0d logged + 1 removed + %0d lost differs from %0d blocked reads", count[7:0], lost[15:0], flood_sent));
+    board.records.delete();
+  endtask
+
+  // SYNC behind held TLPs
+
+  // Distances, in arrivals, from the oldest held TLP to each SYNC write. They
+  // lie on both sides of 128 and 256, where arrival numbers of 7 and 8 bits
+  // turn over, and go on to 600.
+  localparam int SYNC_DISTANCES [8] = '{62, 127, 128, 255, 256, 300, 400, 600};
+
+  function automatic tlp_entry held_tlp(int held_class);
+    if (held_class == CLASS_COMPLETION) return completion(16, 1);
+    return request(KIND_READ, window_requester, page_address('h1000), 4);
+  endfunction
+
+  task automatic send_passing_writes(int count, ref int sent);
+    for (int i = 0; i < count; i++) begin
+      send(request(KIND_WRITE, window_requester, page_address('h1000 + sent % 256), 16));
+      sent++;
+    end
+  endtask
+
+  task automatic expect_pending(string label, int held_class, tlp_entry held [$], int sent);
+    logic [31:0] data;
+    logic [31:0] status;
+    int distance;
+    distance = board.next_number - held[0].arrival_number;
+    reg_read(ADDRESS_SYNC, data);
+    reg_read(ADDRESS_STATUS, status);
+    foreach (held[k]) begin
+      if (held[k].left) fail($sformatf("sync: held class %0d TLP %0d left while the class had no credit", held_class, k));
+    end
+    if (!data[0] || !status[1])
+      fail($sformatf("sync: SYNC reads %0d and STATUS %h %s, with %0d class %0d TLPs held, the oldest %0d arrivals back (%0d posted writes passed)",
+                     data[0], status, label, held.size(), held_class, distance, sent));
+    if (trace) $display("trace %0d SYNC %0d STATUS %h %s, %0d held, distance %0d", cycle, data[0], status, label, held.size(), distance);
+  endtask
+
+  task automatic expect_sync_pending(string label, int held_class, tlp_entry held [$], int sent);
+    reg_write(ADDRESS_SYNC, 32'h1);
+    cycles(20);
+    expect_pending(label, held_class, held, sent);
+  endtask
+
+  task automatic sync_with_held(int held_class);
+    tlp_entry first;
+    tlp_entry held [$];
+    int sent;
+    int start;
+    logic [31:0] data;
+    logic [1:0] response;
+    int response_cycle;
+    bit sync_done;
+    int remaining;
+
+    start = cycle;
+    while (tx_held_header[held_class] < 1 || tx_held_header[CLASS_POSTED] < 1) begin
+      @(negedge core_clk);
+      if (cycle - start > 200) begin
+        fail($sformatf("sync: the bridge's class %0d credit never reached the block", held_class));
+        return;
+      end
+    end
+
+    // one credit, then the stall
+    tx_grant_stall[held_class] = 1;
+    first = held_tlp(held_class);
+    send(first);
+    held.push_back(held_tlp(held_class));
+    send(held[0]);
+    sent = 0;
+    wait_sent();
+    cycles(30);
+    if (!first.left) fail($sformatf("sync: the first class %0d TLP did not leave with the bridge's one credit", held_class));
+
+    // passing writes at each distance
+    foreach (SYNC_DISTANCES[m]) begin
+      send_passing_writes(SYNC_DISTANCES[m] - 1 - sent - held.size(), sent);
+      held.push_back(held_tlp(held_class));
+      send(held[held.size() - 1]);
+      wait_sent();
+      cycles(30);
+      if (m > 0) expect_pending("after more posted writes passed an open sync", held_class, held, sent);
+      expect_sync_pending("30 cycles after the last arrival", held_class, held, sent);
+      wait_class_left(CLASS_POSTED, 4000, $sformatf("sync: posted writes behind %0d held class %0d TLPs", held.size(), held_class));
+      expect_sync_pending("once the posted writes have left", held_class, held, sent);
+    end
+
+    // Seventy writes, over twice the 32 that the posted credits let inside, pass
+    // the last sync while the class is still stalled. SYNC must not wait for
+    // them once the stall ends.
+    send_passing_writes(70, sent);
+    wait_sent();
+    wait_class_left(CLASS_POSTED, 4000, $sformatf("sync: posted writes behind %0d held class %0d TLPs", held.size(), held_class));
+    expect_pending("after 70 more posted writes passed the last sync", held_class, held, sent);
+
+    // stall released
+    tx_grant_stall[held_class] = 0;
+    send_passing_writes(4, sent);
+    sync_done = 0;
+    for (int i = 0; i < 200 && !sync_done; i++) begin
+      reg_access(ADDRESS_SYNC, data, response, response_cycle, int'(OKAY));
+      sync_done = !data[0];
+    end
+    if (!sync_done) fail($sformatf("sync: SYNC never read 0 after the class %0d stall ended", held_class));
+    remaining = 0;
+    foreach (held[k]) begin
+      if (!held[k].left || held[k].leave_cycle >= response_cycle) remaining++;
+      else if (k > 0 && held[k].leave_cycle <= held[k - 1].leave_cycle)
+        fail($sformatf("sync: held class %0d TLP %0d left before TLP %0d", held_class, k, k - 1));
+    end
+    if (remaining > 0) fail($sformatf("sync: SYNC read 0 at cycle %0d with %0d of %0d held class %0d TLPs still inside", response_cycle, remaining, held.size(), held_class));
+    wait_drained();
+    reg_expect(ADDRESS_STATUS, 32'h1, 32'h3);
+    $display("sync: class %0d held through %0d posted writes, SYNC checked at %0d distances", held_class, sent, $size(SYNC_DISTANCES));
+  endtask
+
+  task automatic test_sync_held();
+    // A core reset takes back the credits granted before the bridge shrinks.
+    for (int c = 0; c < 3; c++) begin
+      tx_capacity_header[c] = 1;
+      tx_capacity_data[c] = 64;
+    end
+    core_reset();
+    wait_active();
+    program_window();
+    cycles(20);
+    sync_with_held(CLASS_NONPOSTED);
+    sync_with_held(CLASS_COMPLETION);
+    check_credits_home();
+  endtask
+
   // A beat with no TLP in progress breaks the ingress protocol. This case is run
   // on its own and must fail in the protocol monitor, so it is not a bench run.
   task automatic test_stray_beat();
@@ -3044,6 +3335,8 @@
     for (int c = 0; c < 3; c++) begin
       tx_grant_stall[c] = 0;
       tx_drain_stall[c] = 0;
+      tx_capacity_header[c] = 32;
+      tx_capacity_data[c] = 128;
     end
     rx_gap_percent = 0;
     rx_beat_gap_percent = 0;
@@ -3077,6 +3370,8 @@
         "mixed": test_mixed();
         "address_type": test_address_type();
         "address_type_queue": test_address_type_queue();
+        "faultlog_flood": test_faultlog_flood();
+        "sync_held": test_sync_held();
         "stray_beat": test_stray_beat();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
