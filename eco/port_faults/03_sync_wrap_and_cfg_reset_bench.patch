Testbench, SYNC behind a held TLP: the new test sync_read_passed holds a read while 124 to 131, and then 400, one-beat completions pass it
and leave, and two posted writes and one more completion follow, as in the counterexample of the 8-bit number rule in the message model.
The new test sync_wrap holds two reads, then two completions, behind 126 to 130 and 400 posted writes, each count from a drained block with
one tx header credit a class. In both, SYNC and STATUS bit 1 must read 1 when read 20 cycles after the B response of a sync written 30
cycles after the last arrival, and SYNC may read 0 only once the held TLPs have left in order. The new test sync_cfg_reset pulses cfg_rst_n
for 8 and 40 cycles after an answered SYNC write, and then in each of the first 14 cycles of a SYNC write. A sync that got its B response,
or that reads 1 after the reset, must wait for the held read. The first two run after sync_held and the third after reset_cfg, because the
sign-off takes twelve runs at most. Applied after the bench patch of this directory.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -61,12 +61,12 @@
       "+test=workload",
       "+test=latency",
       "+test=faults,address_type,address_type_queue",
-      "+test=ordering,sync_held",
+      "+test=ordering,sync_held,sync_read_passed,sync_wrap",
       "+test=tables",
       "+test=ecc",
       "+test=faultlog,faultlog_flood",
       "+test=reset_core",
-      "+test=reset_cfg",
+      "+test=reset_cfg,sync_cfg_reset",
       "+test=reset_both",
       "+test=axi",
       "+test=mixed"
diff -ruN a/tb/impu_tb.sv b/tb/impu_tb.sv
--- a/tb/impu_tb.sv
+++ b/tb/impu_tb.sv
@@ -3168,6 +3168,253 @@
     check_credits_home();
   endtask
 
+  // one sync behind held TLPs
+
+  // Counts of TLPs that pass a held TLP before the sync. With 8-bit arrival
+  // numbers the sync ended at once from 124 passing completions, or from 126
+  // passing posted writes.
+  localparam int PASSING_COMPLETIONS [9] = '{124, 125, 126, 127, 128, 129, 130, 131, 400};
+  localparam int PASSING_WRITES [6] = '{126, 127, 128, 129, 130, 400};
+
+  // Credits granted before the bridge shrinks come back only through a core reset.
+  task automatic narrow_bridge(logic [2:0] classes);
+    for (int c = 0; c < 3; c++) begin
+      if (classes[c]) begin
+        tx_capacity_header[c] = 1;
+        tx_capacity_data[c] = 64;
+      end
+    end
+    core_reset();
+    wait_active();
+    program_window();
+    cycles(20);
+  endtask
+
+  task automatic wait_left(tlp_entry tlp, int limit, string label);
+    int start;
+    start = cycle;
+    while (!tlp.left) begin
+      @(negedge core_clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("sync %s: class %0d TLP %h did not leave within %0d cycles", label, tlp.info.tlp_class, tlp.info.header, limit));
+        return;
+      end
+    end
+  endtask
+
+  // The first TLP takes the class's one tx credit and the second waits.
+  task automatic hold_one(int held_class, string label, output tlp_entry held);
+    tlp_entry first;
+    int start;
+    start = cycle;
+    while (tx_held_header[held_class] < 1) begin
+      @(negedge core_clk);
+      if (cycle - start > 200) begin
+        fail($sformatf("sync %s: the bridge's class %0d credit never reached the block", label, held_class));
+        break;
+      end
+    end
+    tx_grant_stall[held_class] = 1;
+    first = held_tlp(held_class);
+    held = held_tlp(held_class);
+    send(first);
+    send(held);
+    wait_left(first, 400, label);
+  endtask
+
+  task automatic expect_still_held(string label, tlp_entry held [$]);
+    logic [31:0] data;
+    logic [31:0] status;
+    reg_read(ADDRESS_SYNC, data);
+    reg_read(ADDRESS_STATUS, status);
+    foreach (held[k]) begin
+      if (held[k].left) fail($sformatf("sync %s: held TLP %0d left while its class had no credit", label, k));
+    end
+    if (!data[0] || !status[1])
+      fail($sformatf("sync %s: SYNC reads %0d and STATUS %h while class %0d holds %0d TLPs, the oldest %0d arrivals back",
+                     label, data[0], status, held[0].info.tlp_class, held.size(), board.next_number - held[0].arrival_number));
+  endtask
+
+  task automatic expect_held_sync(string label, tlp_entry held [$]);
+    wait_sent();
+    cycles(30);
+    reg_write(ADDRESS_SYNC, 32'h1);
+    cycles(20);
+    expect_still_held(label, held);
+  endtask
+
+  // SYNC may read 0 only once the held TLPs have left, in order.
+  task automatic release_held(string label, tlp_entry held [$]);
+    logic [31:0] data;
+    logic [1:0] response;
+    int response_cycle;
+    bit sync_done;
+    int held_class;
+    held_class = held[0].info.tlp_class;
+    tx_grant_stall[held_class] = 0;
+    sync_done = 0;
+    for (int i = 0; i < 100 && !sync_done; i++) begin
+      reg_access(ADDRESS_SYNC, data, response, response_cycle, int'(OKAY));
+      sync_done = !data[0];
+    end
+    if (!sync_done) fail($sformatf("sync %s: SYNC never read 0 once class %0d had credits again", label, held_class));
+    foreach (held[k]) begin
+      if (!held[k].left || held[k].leave_cycle >= response_cycle)
+        fail($sformatf("sync %s: SYNC read 0 at cycle %0d with held TLP %0d of class %0d still inside", label, response_cycle, k, held_class));
+      else if (k > 0 && held[k].leave_cycle <= held[k - 1].leave_cycle)
+        fail($sformatf("sync %s: held TLP %0d of class %0d left before TLP %0d", label, k, held_class, k - 1));
+    end
+    wait_drained();
+  endtask
+
+  // The counterexample of the 8-bit number rule in Delivery models, at the size
+  // of the block: completions pass a held read and leave, then two posted writes
+  // and one more completion arrive, and a sync starts once they have left.
+  task automatic test_sync_read_passed();
+    tlp_entry read;
+    tlp_entry held [$];
+    string label;
+    narrow_bridge(3'b010);
+    foreach (PASSING_COMPLETIONS[m]) begin
+      label = $sformatf("after %0d completions passed a held read", PASSING_COMPLETIONS[m]);
+      hold_one(CLASS_NONPOSTED, label, read);
+      held.delete();
+      held.push_back(read);
+      repeat (PASSING_COMPLETIONS[m]) send(completion(16, 1));
+      wait_sent();
+      wait_class_left(CLASS_COMPLETION, 4000, $sformatf("sync %s", label));
+      send(request(KIND_WRITE, window_requester, page_address('h1000), 16));
+      send(request(KIND_WRITE, window_requester, page_address('h1001), 16));
+      send(completion(16, 1));
+      wait_sent();
+      wait_class_left(CLASS_POSTED, 400, $sformatf("sync %s", label));
+      wait_class_left(CLASS_COMPLETION, 400, $sformatf("sync %s", label));
+      expect_held_sync(label, held);
+      release_held(label, held);
+    end
+    check_credits_home();
+    $display("sync: a read held while 124 to 131 and 400 completions passed, SYNC checked at each count");
+  endtask
+
+  // Posted writes pass a held read or completion with one tx header credit a
+  // class, each count from a drained block.
+  task automatic test_sync_wrap();
+    tlp_entry waiting;
+    tlp_entry held [$];
+    string label;
+    int held_class;
+    narrow_bridge(3'b111);
+    for (int round = 0; round < 2; round++) begin
+      held_class = (round == 0) ? CLASS_NONPOSTED : CLASS_COMPLETION;
+      foreach (PASSING_WRITES[m]) begin
+        label = $sformatf("after %0d posted writes passed held class %0d TLPs", PASSING_WRITES[m], held_class);
+        hold_one(held_class, label, waiting);
+        held.delete();
+        held.push_back(waiting);
+        for (int i = 0; i < PASSING_WRITES[m]; i++)
+          send(request(KIND_WRITE, window_requester, page_address('h1000 + i % 256), 16));
+        wait_sent();
+        wait_class_left(CLASS_POSTED, 4000, $sformatf("sync %s", label));
+        waiting = held_tlp(held_class);
+        send(waiting);
+        held.push_back(waiting);
+        expect_held_sync(label, held);
+        release_held(label, held);
+      end
+    end
+    check_credits_home();
+    $display("sync: reads and completions held behind 126 to 130 and 400 posted writes, SYNC checked at each count");
+  endtask
+
+  // configuration reset during a sync
+
+  localparam int SYNC_RESET_LENGTHS [2] = '{RESET_CYCLES, 40};
+  localparam int SYNC_RESET_OFFSETS = 14;
+
+  task automatic test_sync_cfg_reset();
+    tlp_entry read;
+    tlp_entry held [$];
+    string label;
+    logic [31:0] data;
+    int fall;
+    int answer;
+    int started;
+    int answered;
+
+    narrow_bridge(3'b010);
+
+    // reset after the B response
+    foreach (SYNC_RESET_LENGTHS[m]) begin
+      label = $sformatf("across a configuration reset of %0d cycles", SYNC_RESET_LENGTHS[m]);
+      hold_one(CLASS_NONPOSTED, label, read);
+      held.delete();
+      held.push_back(read);
+      expect_held_sync(label, held);
+      for (int i = 0; i < 16; i++) send(request(KIND_WRITE, window_requester, page_address('h1000 + i), 16));
+      cfg_reset(SYNC_RESET_LENGTHS[m]);
+      expect_still_held(label, held);
+      wait_sent();
+      wait_class_left(CLASS_POSTED, 400, $sformatf("sync %s", label));
+      expect_still_held(label, held);
+      release_held(label, held);
+    end
+
+    // reset in each cycle of the SYNC write
+    started = 0;
+    answered = 0;
+    for (int offset = 0; offset < SYNC_RESET_OFFSETS; offset++) begin
+      label = $sformatf("with a configuration reset %0d cycles into its write", offset);
+      hold_one(CLASS_NONPOSTED, label, read);
+      held.delete();
+      held.push_back(read);
+      wait_sent();
+      cycles(30);
+      reg_expect(ADDRESS_SYNC, 32'h0);
+      answer = -1;
+      fall = -1;
+      fork
+        reg_write(ADDRESS_SYNC, 32'h1, ANY_RESPONSE);
+        begin
+          cycles(offset);
+          fall = cycle;
+          assert_cfg_reset();
+          cycles(RESET_CYCLES);
+          release_cfg_reset();
+        end
+        for (int i = 0; i < offset + RESET_CYCLES + 40; i++) begin
+          @(negedge core_clk);
+          if (cfg_bvalid && cfg_bready && answer < 0) answer = cycle;
+        end
+      join
+      if (trace) $display("trace %0d offset %0d: cfg_rst_n fell at %0d, B response at %0d", cycle, offset, fall, answer);
+      // A B response set by the third cfg_clk edge after the pin falls still
+      // goes out at the fourth, where the slave's registers take their reset.
+      if (answer > fall + 6)
+        fail($sformatf("sync %s: B response %0d cycles after cfg_rst_n fell", label, answer - fall));
+      // Without a B response the write may or may not have reached the core
+      // domain. A sync that did start there must still wait for the held read.
+      if (answer >= 0) begin
+        answered++;
+        expect_still_held(label, held);
+      end else begin
+        reg_read(ADDRESS_SYNC, data);
+        if (data[0]) begin
+          started++;
+          cycles(40);
+          expect_still_held(label, held);
+        end else begin
+          reg_expect(ADDRESS_STATUS, 32'h0, 32'h2);
+        end
+      end
+      release_held(label, held);
+    end
+    reg_write(ADDRESS_SYNC, 32'h1);
+    reg_expect(ADDRESS_SYNC, 32'h0);
+    check_credits_home();
+    $display("sync: configuration reset in %0d cycles of a SYNC write: %0d answered, %0d started without an answer, %0d not started",
+             SYNC_RESET_OFFSETS, answered, started, SYNC_RESET_OFFSETS - answered - started);
+  endtask
+
   // A beat with no TLP in progress breaks the ingress protocol. This case is run
   // on its own and must fail in the protocol monitor, so it is not a bench run.
   task automatic test_stray_beat();
@@ -3247,6 +3494,9 @@
         "address_type_queue": test_address_type_queue();
         "faultlog_flood": test_faultlog_flood();
         "sync_held": test_sync_held();
+        "sync_read_passed": test_sync_read_passed();
+        "sync_wrap": test_sync_wrap();
+        "sync_cfg_reset": test_sync_cfg_reset();
         "stray_beat": test_stray_beat();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
