Release 1.1, testbench: the model blocks memory requests whose address type is not 00 with ADDRESS_TYPE (9), the random runs give one memory request in 64 such a type,
and the new tests address_type and address_type_queue (finding E1) run after faults in one run, because the sign-off takes twelve runs at most. Applied after the RTL patch.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=faults",
+      "+test=faults,address_type,address_type_queue",
       "+test=ordering",
       "+test=tables",
       "+test=ecc",
diff -ruN a/tb/impu_model.sv b/tb/impu_model.sv
--- a/tb/impu_model.sv
+++ b/tb/impu_model.sv
@@ -23,6 +23,7 @@
   localparam int FAULT_PERMISSION = 6;
   localparam int FAULT_NO_REGION = 7;
   localparam int FAULT_BUFFER_ECC = 8;
+  localparam int FAULT_ADDRESS_TYPE = 9;
   localparam int FAULT_NONE = 15;
 
   // word error states
@@ -61,6 +62,7 @@
     logic [27:0] first_page;
     logic [27:0] last_page;
     bit out_of_range;
+    logic [1:0] address_type;
   } header_info_t;
 
   typedef struct {
@@ -150,6 +152,7 @@
       info.has_data = fmt[1];
       info.beats = info.has_data ? (length + 15) / 16 : 0;
       info.requester = header[63:48];
+      info.address_type = header[11:10];
       info.access_read = 0;
       info.access_write = 0;
       info.unsupported = 0;
@@ -334,11 +337,24 @@
         return verdict;
       end
       index = int'(info.requester[7:0]);
+      entry = stream[index];
+
+      // Only memory requests get here. The stream step still reads the entry,
+      // so the record carries its context when the entry gives one, as the
+      // records of DISABLED and UNSUPPORTED do.
+      if (info.address_type != 2'b00) begin
+        verdict.fault = FAULT_ADDRESS_TYPE;
+        if (stream_error[index] != WORD_DOUBLE && entry.valid && entry.tag == info.requester[15:8]) begin
+          verdict.has_context = 1;
+          verdict.context_id = int'(entry.context_id);
+        end
+        return verdict;
+      end
+
       if (stream_error[index] == WORD_DOUBLE) begin
         verdict.fault = FAULT_TABLE_ECC;
         return verdict;
       end
-      entry = stream[index];
       if (!entry.valid || entry.tag != info.requester[15:8]) begin
         verdict.fault = FAULT_NO_CONTEXT;
         return verdict;
diff -ruN a/tb/impu_tb.sv b/tb/impu_tb.sv
--- a/tb/impu_tb.sv
+++ b/tb/impu_tb.sv
@@ -179,6 +179,8 @@
   int rx_gap_percent;
   int rx_beat_gap_percent;
   bit rx_stray_beat;
+  int address_type_rate;
+  int address_type_sent;
   bit trace;
 
   // bridge side (egress)
@@ -1151,6 +1153,8 @@
     rx_gap_percent = 0;
     rx_beat_gap_percent = 0;
     rx_stray_beat = 0;
+    address_type_rate = 0;
+    address_type_sent = 0;
     tx_headers_out = 0;
     tx_abort_out = 0;
     record_departures = 0;
@@ -1607,9 +1611,9 @@
     for (int i = 0; i < count; i++) begin
       int pick;
       pick = $urandom_range(99);
-      if (pick < 45) send(request(KIND_WRITE, requester, page_address($urandom_range(1000), 4 * $urandom_range(1023)), 1 + $urandom_range(16 * max_beats - 1)));
-      else if (pick < 70) send(request(KIND_READ, requester, page_address($urandom_range(1000)), 1 + $urandom_range(255)));
-      else if (pick < 75) send(request(KIND_ATOMIC, requester, page_address($urandom_range(1000)), 1));
+      if (pick < 45) send(random_address_type(request(KIND_WRITE, requester, page_address($urandom_range(1000), 4 * $urandom_range(1023)), 1 + $urandom_range(16 * max_beats - 1))));
+      else if (pick < 70) send(random_address_type(request(KIND_READ, requester, page_address($urandom_range(1000)), 1 + $urandom_range(255))));
+      else if (pick < 75) send(random_address_type(request(KIND_ATOMIC, requester, page_address($urandom_range(1000)), 1)));
       else if (pick < 88) send(completion(1 + $urandom_range(16 * max_beats - 1), 1));
       else send(completion(1, 0));
     end
@@ -1682,6 +1686,7 @@
     wait_drained();
 
     // each class stalled in turn under mixed traffic
+    address_type_rate = 64;
     for (int round = 0; round < 6; round++) begin
       random_traffic(120, main_requester);
       for (int step = 0; step < 12; step++) begin
@@ -2160,6 +2165,7 @@
   endtask
 
   task automatic test_reset_core();
+    address_type_rate = 64;
     program_basic();
     cycles(20);
     reg_write(ADDRESS_IRQ_ENABLE, 32'h5);
@@ -2205,6 +2211,7 @@
   task automatic test_reset_both();
     logic [31:0] data;
 
+    address_type_rate = 64;
     program_basic();
     cycles(20);
 
@@ -2381,6 +2388,7 @@
     reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
 
     // accesses during traffic
+    address_type_rate = 64;
     random_traffic(300, main_requester);
     for (int i = 0; i < 20; i++) begin
       reg_read(ADDRESS_STATUS, data);
@@ -2400,6 +2408,7 @@
     bit done;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
+    address_type_rate = 64;
     enable_protection();
     for (int r = 0; r < 8; r++) begin
       requesters[r] = requester_id(8 + r % 2, 10 + r, r % 8);
@@ -2421,14 +2430,14 @@
       who = requesters[$urandom_range(7)];
       page = $urandom_range(1023);
       pick = $urandom_range(99);
-      if (pick < 38) send(request(KIND_WRITE, who, page_address(page, 4 * $urandom_range(1023)), ($urandom_range(30) == 0) ? 0 : 1 + $urandom_range(127)));
-      else if (pick < 60) send(request(KIND_READ, who, page_address(page, 4 * $urandom_range(1023)), $urandom_range(1023)));
-      else if (pick < 66) send(request(KIND_ATOMIC, who, page_address(page), 1 << $urandom_range(2)));
+      if (pick < 38) send(random_address_type(request(KIND_WRITE, who, page_address(page, 4 * $urandom_range(1023)), ($urandom_range(30) == 0) ? 0 : 1 + $urandom_range(127))));
+      else if (pick < 60) send(random_address_type(request(KIND_READ, who, page_address(page, 4 * $urandom_range(1023)), $urandom_range(1023))));
+      else if (pick < 66) send(random_address_type(request(KIND_ATOMIC, who, page_address(page), 1 << $urandom_range(2))));
       else if (pick < 82) send(completion($urandom_range(127), $urandom_range(3) != 0));
       else if (pick < 85) send(request(KIND_MESSAGE, who, 64'h0, $urandom_range(1) * 16));
       else if (pick < 87) send(request(KIND_OTHER, who, page_address(page), 1));
-      else if (pick < 90) send(request(KIND_READ, who, {20'h0_0001, 44'(page) << 12}, 1));
-      else send(request(KIND_WRITE, who, page_address(page), 16));
+      else if (pick < 90) send(random_address_type(request(KIND_READ, who, {20'h0_0001, 44'(page) << 12}, 1)));
+      else send(random_address_type(request(KIND_WRITE, who, page_address(page), 16)));
     end
     done = 0;
     fork
@@ -2460,7 +2469,412 @@
     for (int c = 0; c < 3; c++) tx_grant_stall[c] = 0;
     wait_drained(40000);
     check_credits_home();
-    $display("random traffic: %0d TLPs out, %0d aborted, worst latency %0d cycles", tx_headers_out, tx_abort_out, latency_worst);
+    $display("random traffic: %0d TLPs out, %0d aborted, %0d with an AT other than 00, worst latency %0d cycles",
+             tx_headers_out, tx_abort_out, address_type_sent, latency_worst);
+    if (address_type_sent == 0) fail("mixed: no request had an AT other than 00");
+  endtask
+
+  // address type (AT) of memory requests
+
+  function automatic tlp_entry with_address_type(tlp_entry tlp, logic [1:0] address_type);
+    logic [127:0] header;
+    header = tlp.info.header;
+    header[11:10] = address_type;
+    return impu_codec::make_tlp(header);
+  endfunction
+
+  // A run that sets address_type_rate gives one memory request in that many a
+  // random AT other than 00. The draw is skipped otherwise, so the other runs
+  // keep their random sequences.
+  function automatic tlp_entry random_address_type(tlp_entry tlp);
+    if (address_type_rate == 0 || $urandom_range(address_type_rate - 1) != 0) return tlp;
+    address_type_sent++;
+    return with_address_type(tlp, 2'($urandom_range(3, 1)));
+  endfunction
+
+  // Sends the TLPs and checks that exactly the passing ones and the aborts of
+  // blocked non-posted ones leave, with the beats of the passing ones only, and
+  // that every credit comes home.
+  task automatic send_and_count(tlp_entry items [$], string label);
+    int headers;
+    int aborts;
+    int beats;
+    int headers_before;
+    int aborts_before;
+    int beats_before;
+    headers = 0;
+    aborts = 0;
+    beats = 0;
+    headers_before = tx_headers_out;
+    aborts_before = tx_abort_out;
+    beats_before = beat_times.size();
+    foreach (items[i]) begin
+      if (board.current().judge(items[i].info).pass) begin
+        headers++;
+        beats += items[i].info.beats;
+      end else if (items[i].info.tlp_class != CLASS_POSTED) begin
+        headers++;
+        aborts++;
+      end
+      send(items[i]);
+    end
+    wait_drained();
+    check_credits_home();
+    if (tx_headers_out - headers_before != headers || tx_abort_out - aborts_before != aborts || beat_times.size() - beats_before != beats)
+      fail($sformatf("%s: %0d headers, %0d aborts and %0d beats left, expected %0d, %0d and %0d", label, tx_headers_out - headers_before,
+                     tx_abort_out - aborts_before, beat_times.size() - beats_before, headers, aborts, beats));
+  endtask
+
+  // MRd with 3DW and 4DW headers, MWr of one and of several beats with both,
+  // AtomicOps with both, completions with and without data, and messages.
+  function automatic void add_kinds(ref tlp_entry items [$], input logic [15:0] requester, input logic [1:0] address_type);
+    tlp_entry message;
+    items.push_back(with_address_type(request(KIND_READ, requester, page_address(28'h150), 1), address_type));
+    items.push_back(with_address_type(request(KIND_READ, requester, page_address(28'h100_0150), 24), address_type));
+    items.push_back(with_address_type(request(KIND_WRITE, requester, page_address(28'h151), 16), address_type));
+    items.push_back(with_address_type(request(KIND_WRITE, requester, page_address(28'h152, 12'h040), 52), address_type));
+    items.push_back(with_address_type(request(KIND_WRITE, requester, page_address(28'h100_0151), 5), address_type));
+    items.push_back(with_address_type(request(KIND_WRITE, requester, page_address(28'h100_0152), 64), address_type));
+    items.push_back(with_address_type(request(KIND_ATOMIC, requester, page_address(28'h153), 1), address_type));
+    items.push_back(with_address_type(request(KIND_ATOMIC, requester, page_address(28'h100_0153), 4), address_type));
+    items.push_back(with_address_type(completion(16, 1), address_type));
+    items.push_back(with_address_type(completion(40, 1), address_type));
+    items.push_back(with_address_type(completion(1, 0), address_type));
+    items.push_back(with_address_type(request(KIND_MESSAGE, requester, 64'h0, 0), address_type));
+    message = request(KIND_MESSAGE, requester, 64'h0, 20);
+    message.info.header[31:29] = 3'b011;
+    items.push_back(with_address_type(message, address_type));
+  endfunction
+
+  task automatic test_address_type();
+    logic [15:0] good;
+    logic [15:0] invalid;
+    logic [15:0] mismatch;
+    logic [15:0] single_stream;
+    logic [15:0] stream_broken;
+    logic [15:0] stream_hidden;
+    logic [15:0] region_broken;
+    tlp_entry items [$];
+
+    good = requester_id(3, 2, 1);
+    set_stream(good, 1, 5);
+    set_region(5, 0, 28'h100, 28'h1FF, 1, 1);
+    set_region(5, 1, 28'h100_0100, 28'h100_01FF, 1, 1);
+    set_region(5, 2, 28'h300, 28'h30F, 1, 0);
+    cycles(10);
+
+    // protection off: DISABLED whatever the AT
+    for (int address_type = 0; address_type < 4; address_type++) begin
+      items.delete();
+      add_kinds(items, good, 2'(address_type));
+      send_and_count(items, $sformatf("AT %0d with protection off", address_type));
+    end
+    check_log("AT with protection off");
+
+    // every AT value on every kind
+    enable_protection();
+    cycles(10);
+    for (int address_type = 0; address_type < 4; address_type++) begin
+      items.delete();
+      add_kinds(items, good, 2'(address_type));
+      send_and_count(items, $sformatf("AT %0d", address_type));
+      check_log($sformatf("AT %0d", address_type));
+    end
+
+    // a blocked write alone, which must return its data credits and leave nothing
+    for (int address_type = 1; address_type < 4; address_type++) begin
+      items.delete();
+      items.push_back(with_address_type(request(KIND_WRITE, good, page_address(28'h154), 16 * (address_type + 1)), 2'(address_type)));
+      send_and_count(items, $sformatf("lone write with AT %0d", address_type));
+    end
+    check_log("lone blocked writes");
+
+    // ADDRESS_TYPE comes before TABLE_ECC, NO_CONTEXT, RANGE and the region faults
+    invalid = requester_id(3, 7, 0);
+    mismatch = requester_id(4, 8, 2);
+    single_stream = requester_id(3, 11, 0);
+    stream_broken = requester_id(3, 9, 0);
+    stream_hidden = requester_id(3, 12, 0);
+    region_broken = requester_id(3, 10, 0);
+    set_stream(invalid, 0, 6);
+    reg_write(ADDRESS_STREAM + 16'(4 * mismatch[7:0]), {10'd0, 6'd5, 8'd5, 7'd0, 1'b1});
+    arm_injection(0, 2, 1);
+    set_stream(stream_broken, 1, 5);
+
+    // A double error in unused bits leaves the entry valid and its tag
+    // matching, so only the error flag keeps its context out of the record.
+    arm_injection(0, 20, 1);
+    set_stream(stream_hidden, 1, 5);
+    arm_injection(0, 3, 0);
+    set_stream(single_stream, 1, 9);
+    set_stream(region_broken, 1, 7);
+    set_region(7, 0, 28'h100, 28'h1FF, 1, 1);
+    arm_injection(1, 40, 1);
+    set_region(7, 1, 28'h200, 28'h2FF, 1, 1);
+    set_region(9, 0, 28'h100, 28'h1FF, 1, 1);
+    cycles(10);
+    for (int address_type = 0; address_type < 4; address_type++) begin
+      logic [1:0] code;
+      code = 2'(address_type);
+      items.delete();
+      items.push_back(with_address_type(request(KIND_READ, stream_broken, page_address(28'h150), 1), code));
+      items.push_back(with_address_type(request(KIND_WRITE, stream_broken, page_address(28'h150), 16), code));
+      items.push_back(with_address_type(request(KIND_READ, stream_hidden, page_address(28'h150), 1), code));
+      items.push_back(with_address_type(request(KIND_WRITE, stream_hidden, page_address(28'h150), 16), code));
+      items.push_back(with_address_type(request(KIND_WRITE, region_broken, page_address(28'h150), 32), code));
+      items.push_back(with_address_type(request(KIND_ATOMIC, region_broken, page_address(28'h150), 2), code));
+      items.push_back(with_address_type(request(KIND_READ, single_stream, page_address(28'h150), 1), code));
+      items.push_back(with_address_type(request(KIND_READ, invalid, page_address(28'h150), 1), code));
+      items.push_back(with_address_type(request(KIND_WRITE, mismatch, page_address(28'h150), 16), code));
+      items.push_back(with_address_type(request(KIND_READ, good, 64'h0000_0100_0015_0000, 1), code));
+      items.push_back(with_address_type(request(KIND_WRITE, good, 64'h0000_00FF_FFFF_FFC0, 32), code));
+      items.push_back(with_address_type(request(KIND_READ, good, page_address(28'h1FF, 12'h800), 0), code));
+      items.push_back(with_address_type(request(KIND_WRITE, good, page_address(28'h305), 16), code));
+      items.push_back(with_address_type(request(KIND_ATOMIC, good, page_address(28'h305), 1), code));
+      items.push_back(with_address_type(request(KIND_READ, good, page_address(28'h500), 1), code));
+      items.push_back(with_address_type(request(KIND_WRITE, good, page_address(28'h150), 16), code));
+      send_and_count(items, $sformatf("AT %0d against the other faults", address_type));
+      check_log($sformatf("AT %0d against the other faults", address_type));
+    end
+
+    // Blocked requests back to back among passing ones, so that a leaked beat
+    // lands in a neighbour and a stale fault blocks one.
+    for (int round = 0; round < 4; round++) begin
+      items.delete();
+      for (int i = 0; i < 40; i++) begin
+        logic [1:0] code;
+        logic [63:0] address;
+        code = ($urandom_range(2) == 0) ? 2'($urandom_range(3, 1)) : 2'b00;
+        address = ($urandom_range(1) == 0) ? page_address(28'h160 + 28'(i), 4 * $urandom_range(255)) : page_address(28'h100_0160 + 28'(i));
+        case ($urandom_range(4))
+          0: items.push_back(with_address_type(request(KIND_READ, good, address, 1 + $urandom_range(63)), code));
+          1: items.push_back(with_address_type(request(KIND_ATOMIC, good, address, 1 << $urandom_range(2)), code));
+          2: items.push_back(with_address_type(completion(1 + $urandom_range(63), $urandom_range(1)), code));
+          default: items.push_back(with_address_type(request(KIND_WRITE, good, address, 1 + $urandom_range(63)), code));
+        endcase
+      end
+      send_and_count(items, $sformatf("mixed AT, round %0d", round));
+      check_log($sformatf("mixed AT, round %0d", round));
+    end
+    reg_expect(ADDRESS_FAULT_LOST, 32'h0);
+  endtask
+
+  // E1: lookups that go past an empty lookup queue and lookups that wait in it
+
+  // The delay of a TLP runs from its arrival at the rx pins to its verdict at
+  // the ports, which is its header at egress or, for a dropped write, the return
+  // of its header credit. Lone requests into an idle block give the reference
+  // delay of each outcome, and a lookup that waited shows as extra delay.
+  localparam int OUTCOME_DROP = 0;
+  localparam int OUTCOME_WRITE = 1;
+  localparam int OUTCOME_READ = 2;
+  localparam int OUTCOME_ABORT = 3;
+
+  int reference_delay [4];
+  int paths_bypass;
+  int paths_queued;
+
+  function automatic int outcome_of(tlp_entry tlp);
+    bit pass;
+    pass = board.current().judge(tlp.info).pass;
+    if (tlp.info.tlp_class == CLASS_POSTED) return pass ? OUTCOME_WRITE : OUTCOME_DROP;
+    return pass ? OUTCOME_READ : OUTCOME_ABORT;
+  endfunction
+
+  task automatic wait_idle();
+    wait_drained();
+    check_credits_home();
+    cycles(20);
+  endtask
+
+  // Sends the TLPs back to back and gives each one's delay. The block must be
+  // idle before, so that the header credits of the posted class come back in
+  // the order of the probes.
+  task automatic send_probes(tlp_entry items [$], output int delays [$]);
+    int credit_cycles [$];
+    int posted;
+    int start;
+    foreach (items[i]) send(items[i]);
+    start = cycle;
+    while (send_queue.size() > 0 || board.outstanding() > 0 || rx_header_credits[CLASS_POSTED] != RX_HEADER_CREDITS[CLASS_POSTED]) begin
+      @(negedge core_clk);
+      if (rx_active && rx_hdr_credit[CLASS_POSTED]) credit_cycles.push_back(cycle);
+      if (cycle - start > 3000) begin
+        fail("E1 probes never drained");
+        return;
+      end
+    end
+    wait_idle();
+    posted = 0;
+    delays.delete();
+    foreach (items[i]) begin
+      if (items[i].info.tlp_class == CLASS_POSTED) posted++;
+      if (posted > credit_cycles.size()) begin
+        fail($sformatf("E1: %0d posted header credits came back for %0d posted probes", credit_cycles.size(), posted));
+        return;
+      end
+      if (outcome_of(items[i]) == OUTCOME_DROP) delays.push_back(credit_cycles[posted - 1] - items[i].arrival_cycle);
+      else delays.push_back(items[i].leave_cycle - items[i].arrival_cycle);
+    end
+  endtask
+
+  task automatic measure_reference(int outcome, tlp_entry item);
+    tlp_entry items [$];
+    int delays [$];
+    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
+      items.delete();
+      items.push_back(impu_codec::make_tlp(item.info.header));
+      wait_idle();
+      send_probes(items, delays);
+      if (repeat_index > 0 && delays[0] != reference_delay[outcome])
+        fail($sformatf("E1: a lone request into an idle block took %0d and then %0d cycles", reference_delay[outcome], delays[0]));
+      reference_delay[outcome] = delays[0];
+    end
+  endtask
+
+  // The block starts one lookup every 32/LANES cycles at most, in arrival order,
+  // so a request waits in the queue exactly when an earlier one still holds the
+  // lookup. The result is the wait of each probe, 0 for one that goes past the
+  // empty queue. The probes must arrive back to back with nothing else inside.
+  function automatic void predict_waits(tlp_entry items [$], output int waits [$]);
+    int free_cycle;
+    free_cycle = -1000;
+    waits.delete();
+    foreach (items[i]) begin
+      int start;
+      start = (items[i].arrival_cycle > free_cycle) ? items[i].arrival_cycle : free_cycle;
+      waits.push_back(start - items[i].arrival_cycle);
+      free_cycle = start + 32 / lanes;
+    end
+  endfunction
+
+  // Compares each probe's delay beyond the idle reference with its predicted
+  // wait and counts the two paths. A TLP behind a dropped write may leave a
+  // cycle late, because the dropped write's beats are still read out of the
+  // buffer. Without a prediction (a wait of -1) the extra delay alone tells the
+  // path, which holds only where no write is dropped.
+  task automatic check_paths(tlp_entry items [$], int delays [$], int waits [$], string label, output bit queued [$]);
+    int slack;
+    slack = 0;
+    queued.delete();
+    foreach (items[i]) begin
+      int extra;
+      extra = delays[i] - reference_delay[outcome_of(items[i])];
+      if (extra < 0 || (waits[i] >= 0 && (extra < waits[i] || extra > waits[i] + slack)))
+        fail($sformatf("E1 %s: probe %0d (AT %0d) took %0d cycles beyond the idle reference, expected a wait of %0d",
+                       label, i, items[i].info.address_type, extra, waits[i]));
+      queued.push_back((waits[i] >= 0) ? (waits[i] > 0) : (extra > 0));
+      if (queued[i]) paths_queued++;
+      else paths_bypass++;
+      if (outcome_of(items[i]) == OUTCOME_DROP) slack = 1;
+    end
+  endtask
+
+  // Two requests, back to back or each into an idle block.
+  task automatic probe_pair(logic [1:0] first_type, int first_kind, logic [1:0] second_type, int second_kind, bit apart, string label);
+    tlp_entry items [$];
+    tlp_entry single [$];
+    int delays [$];
+    int second_delays [$];
+    int waits [$];
+    bit queued [$];
+    items.push_back(with_address_type(request(first_kind, main_requester, page_address(28'h40), 16), first_type));
+    items.push_back(with_address_type(request(second_kind, main_requester, page_address(28'h41), 16), second_type));
+    wait_idle();
+    if (apart) begin
+      single.push_back(items[0]);
+      send_probes(single, delays);
+      wait_idle();
+      single[0] = items[1];
+      send_probes(single, second_delays);
+      delays.push_back(second_delays[0]);
+    end else begin
+      send_probes(items, delays);
+    end
+    predict_waits(items, waits);
+    check_paths(items, delays, waits, label, queued);
+    if (queued[0]) fail($sformatf("E1 %s: the first request did not go past the empty queue", label));
+    if (!apart && lanes < 32 && !queued[1]) fail($sformatf("E1 %s: the second request did not wait in the queue", label));
+    $display("E1 %s: delays %0d and %0d cycles, waits %0d and %0d", label, delays[0], delays[1], waits[0], waits[1]);
+  endtask
+
+  task automatic test_address_type_queue();
+    tlp_entry items [$];
+    int delays [$];
+    int waits [$];
+    bit queued [$];
+    int blocked_queued;
+    int released_latency;
+
+    program_basic();
+    cycles(20);
+    paths_bypass = 0;
+    paths_queued = 0;
+
+    // idle references
+    measure_reference(OUTCOME_DROP, with_address_type(request(KIND_WRITE, main_requester, page_address(28'h40), 16), 2'b10));
+    measure_reference(OUTCOME_WRITE, request(KIND_WRITE, main_requester, page_address(28'h40), 16));
+    measure_reference(OUTCOME_READ, request(KIND_READ, main_requester, page_address(28'h40), 16));
+    measure_reference(OUTCOME_ABORT, with_address_type(request(KIND_READ, main_requester, page_address(28'h40), 16), 2'b01));
+    $display("E1 idle references: dropped write %0d, write %0d, read %0d, aborted read %0d cycles",
+             reference_delay[OUTCOME_DROP], reference_delay[OUTCOME_WRITE], reference_delay[OUTCOME_READ], reference_delay[OUTCOME_ABORT]);
+
+    // The references only show the path against release 1.0, where an idle
+    // lookup goes straight past the empty queue and a write leaves after these
+    // latencies. The ECO adds no register on the header path, so they must hold.
+    released_latency = (lanes == 8) ? 13 : (lanes == 16) ? 11 : 10;
+    if (reference_delay[OUTCOME_WRITE] - 1 != released_latency)
+      fail($sformatf("E1: a write into an idle block left after %0d cycles, %0d in release 1.0", reference_delay[OUTCOME_WRITE] - 1, released_latency));
+
+    // An AT 10 write into an idle block goes past the empty queue, and an AT 00
+    // write in the next cycle waits in the queue and must pass.
+    probe_pair(2'b10, KIND_WRITE, 2'b00, KIND_WRITE, 0, "AT 10 write then AT 00 write");
+    probe_pair(2'b01, KIND_READ, 2'b00, KIND_READ, 0, "AT 01 read then AT 00 read");
+    probe_pair(2'b11, KIND_WRITE, 2'b00, KIND_READ, 0, "AT 11 write then AT 00 read");
+    probe_pair(2'b00, KIND_WRITE, 2'b10, KIND_WRITE, 0, "AT 00 write then AT 10 write");
+    probe_pair(2'b10, KIND_WRITE, 2'b00, KIND_WRITE, 1, "AT 10 write, idle, AT 00 write");
+
+    // an AT 01 read in the middle of a queued burst of AT 00 requests
+    items.delete();
+    for (int i = 0; i < 13; i++) begin
+      if (i == 6) items.push_back(with_address_type(request(KIND_READ, main_requester, page_address(28'h50 + i), 4), 2'b01));
+      else if (i % 2 == 0) items.push_back(request(KIND_WRITE, main_requester, page_address(28'h50 + i), 16));
+      else items.push_back(request(KIND_READ, main_requester, page_address(28'h50 + i), 4));
+    end
+    wait_idle();
+    send_probes(items, delays);
+    predict_waits(items, waits);
+    check_paths(items, delays, waits, "burst", queued);
+    if (lanes < 32 && !queued[6]) fail("E1 burst: the AT 01 read did not wait in the queue");
+    $display("E1 burst: the AT 01 read took %0d cycles, wait %0d", delays[6], waits[6]);
+
+    // A table commit holds the lookups while a burst of reads runs, so they
+    // queue at every lane count. Every sixth read has an AT other than 00.
+    items.delete();
+    for (int i = 0; i < 48; i++) begin
+      tlp_entry item;
+      item = request(KIND_READ, main_requester, page_address(28'h60 + i), 4);
+      if (i % 6 == 5) item = with_address_type(item, 2'((i / 6) % 3 + 1));
+      items.push_back(item);
+    end
+    stage(0, 28'h10, 28'h1F, 1, 1);
+    wait_idle();
+    fork
+      send_probes(items, delays);
+      commit(3, 0, 4'hF);
+    join
+    waits.delete();
+    foreach (items[i]) waits.push_back(-1);
+    check_paths(items, delays, waits, "burst behind a commit", queued);
+    blocked_queued = 0;
+    foreach (items[i]) begin
+      if (queued[i] && items[i].info.address_type != 2'b00) blocked_queued++;
+    end
+    if (blocked_queued == 0) fail("E1 burst behind a commit: no read with an AT other than 00 waited in the queue");
+    $display("E1 burst behind a commit: %0d blocked reads waited in the queue", blocked_queued);
+
+    check_log("E1 probes");
+    $display("E1 paths: %0d past the empty queue, %0d through the queue", paths_bypass, paths_queued);
   endtask
 
   // A beat with no TLP in progress breaks the ingress protocol. This case is run
@@ -2478,26 +2892,70 @@
     check_credits_home();
   endtask
 
+  // A run may name several tests, separated by commas. Each one after the
+  // first starts once the block is empty, from a reset of both domains.
+  function automatic void split_tests(string list, ref string names [$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic restart_run();
+    wait_drained();
+    check_credits_home();
+    fork
+      core_reset();
+      cfg_reset();
+    join
+    wait_active();
+    cycles(10);
+    board = new();
+    other_records.delete();
+    for (int c = 0; c < 3; c++) begin
+      tx_grant_stall[c] = 0;
+      tx_drain_stall[c] = 0;
+    end
+    rx_gap_percent = 0;
+    rx_beat_gap_percent = 0;
+    address_type_rate = 0;
+    record_departures = 0;
+    hold_bready_low = 0;
+    hold_rready_low = 0;
+    latency_worst = 0;
+  endtask
+
   initial begin
+    string tests [$];
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     trace = $test$plusargs("trace");
+    split_tests(test_name, tests);
     start_run();
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "faults": test_faults();
-      "ordering": test_ordering();
-      "tables": test_tables();
-      "ecc": test_ecc();
-      "faultlog": test_faultlog();
-      "reset_core": test_reset_core();
-      "reset_cfg": test_reset_cfg();
-      "reset_both": test_reset_both();
-      "axi": test_axi();
-      "mixed": test_mixed();
-      "stray_beat": test_stray_beat();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) restart_run();
+      case (tests[i])
+        "workload": test_workload();
+        "latency": test_latency();
+        "faults": test_faults();
+        "ordering": test_ordering();
+        "tables": test_tables();
+        "ecc": test_ecc();
+        "faultlog": test_faultlog();
+        "reset_core": test_reset_core();
+        "reset_cfg": test_reset_cfg();
+        "reset_both": test_reset_both();
+        "axi": test_axi();
+        "mixed": test_mixed();
+        "address_type": test_address_type();
+        "address_type_queue": test_address_type_queue();
+        "stray_beat": test_stray_beat();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
     finish_run();
   end
 
