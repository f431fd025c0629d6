Release 2.0, testbench: the ecc and faultlog runs inject a single error at every bit position of the stream word, a log record and the region word of each group, and check each correction.
Applied with patch -p1 to a copy of the release 1.1 sources, after the patches 01 to 03.

diff -ruN a/tb/impu_tb.sv b/tb/impu_tb.sv
--- a/tb/impu_tb.sv
+++ b/tb/impu_tb.sv
@@ -1888,6 +1888,117 @@
     end
   endtask
 
+  // single errors at every bit position
+
+  // Queued writes go out back to back, and the write process applies each to the model as it is issued.
+  task automatic queue_write(logic [15:0] address, logic [31:0] data);
+    writes_issued++;
+    write_requests.push_back('{address: address, data: data, strobe: 4'hF, expected: OKAY});
+  endtask
+
+  task automatic wait_writes();
+    while (writes_done < writes_issued) @(negedge core_clk);
+  endtask
+
+  function automatic logic [31:0] inject_word(int target, int bit_index);
+    return {1'b1, 7'd0, 8'(bit_index), 8'd0, 3'd0, 5'(target)};
+  endfunction
+
+  task automatic clear_error_flags();
+    clear_counters();
+    reg_write(ADDRESS_IRQ_STATUS, 32'hC);
+  endtask
+
+  task automatic expect_corrected(int count, string label);
+    expect_counters(count, 0, label);
+    reg_expect(ADDRESS_IRQ_STATUS, 32'h8, 32'hC);
+  endtask
+
+  // A partial commit reads the word, corrects the error that the commit before it
+  // injected, and writes the entries back with the next error. The restaged entry
+  // never holds an injected bit, so a wrong correction stays in the word until the
+  // read-back at the end, which also corrects the last error.
+  task automatic sweep_region_word(int group, int context_id, int positions [$], logic [3:0] mask);
+    impu_tables tables;
+    foreach (positions[i]) begin
+      queue_write(ADDRESS_ERR_INJECT, inject_word(1 + group, positions[i]));
+      queue_write(ADDRESS_COMMIT, {12'd0, (i == 0) ? 4'hF : mask, 5'd0, 3'(group), 2'd0, 6'(context_id)});
+    end
+    wait_writes();
+    tables = board.current();
+    for (int region = 4 * group; region < 4 * group + 4; region++) begin
+      region_t item;
+      item = tables.region[context_id][region];
+      expect_region(context_id, region, item.base, item.limit, item.read, item.write, 2'b01);
+    end
+  endtask
+
+  // A wrong correction of a bit follows an error in that bit, or in the bit whose
+  // code position differs from its own in one place. The two positions differ in
+  // parity, so we sweep odd and even positions in different words, where the two
+  // wrong corrections cannot cancel. Words of entries 0 and 1 restage entry 3, and
+  // words of entries 2 and 3 restage entry 0.
+  task automatic sweep_region_group(int group, int first_context);
+    int positions [4][$];
+    int code_position;
+    int start;
+    start = cycle;
+    code_position = 2;
+    for (int index = 0; index < 232; index++) begin
+      code_position++;
+      while ((code_position & (code_position - 1)) == 0) code_position++;
+      positions[2 * (index / 116) + ($countones(code_position) % 2)].push_back(index);
+    end
+
+    // check bits: Hamming bit j at position 2^j, the overall parity at position 0
+    for (int index = 232; index < 240; index++) positions[1].push_back(index);
+    positions[0].push_back(240);
+
+    stage_group(group);
+    clear_error_flags();
+    for (int word = 0; word < 4; word++)
+      sweep_region_word(group, first_context + word, positions[word], (word < 2) ? 4'b1000 : 4'b0001);
+    expect_corrected(241 - 4 + 32, $sformatf("region group %0d single errors at every position", group));
+    $display("region group %0d: 241 positions in %0d cycles", group, cycle - start);
+  endtask
+
+  // Stream data bits 25:15 are zero and leave no register field, so only the flag
+  // and the counter show their correction.
+  task automatic sweep_stream(int first_index);
+    int start;
+    start = cycle;
+    clear_error_flags();
+    for (int position = 0; position < 32; position++) begin
+      queue_write(ADDRESS_ERR_INJECT, inject_word(0, position));
+      queue_write(ADDRESS_STREAM + 16'(4 * (first_index + position)), {10'd0, 6'(position), 8'(8'hA5 ^ position), 7'd0, 1'b1});
+    end
+    wait_writes();
+    for (int position = 0; position < 32; position++)
+      reg_expect(ADDRESS_STREAM + 16'(4 * (first_index + position)), {2'b01, 8'd0, 6'(position), 8'(8'hA5 ^ position), 7'd0, 1'b1});
+    expect_corrected(32, "stream single errors at every position");
+    $display("stream: 32 positions in %0d cycles", cycle - start);
+  endtask
+
+  // One blocked request a record, each stored with the next position flipped. The
+  // next arm waits until the request has left, so that its record has used the last one.
+  task automatic sweep_log(logic [15:0] requester);
+    int start;
+    start = cycle;
+    clear_error_flags();
+    for (int position = 0; position < 64; position++) begin
+      int page;
+      page = 28'h100_0000 + position * 28'h2_4925;
+      reg_write(ADDRESS_ERR_INJECT, inject_word(19, position));
+      if (position % 2 == 0) send(request(KIND_READ, requester, page_address(page), 1));
+      else send(request(KIND_WRITE, requester, page_address(page), 16));
+      wait_drained();
+      cycles(4);
+    end
+    check_log("log single errors at every position");
+    expect_corrected(128, "log records read with single errors");
+    $display("log: 64 positions in %0d cycles", cycle - start);
+  endtask
+
   task automatic test_ecc();
     logic [15:0] user;
     logic [15:0] single_stream;
@@ -2013,6 +2124,10 @@
     reg_write(ADDRESS_ECC_CORRECTED, 32'h0);
     reg_expect(ADDRESS_ECC_CORRECTED, 32'h0);
     check_credits_home();
+
+    // every bit position of the stream word and of groups 0 to 3
+    sweep_stream(8'hA0);
+    for (int group = 0; group < 4; group++) sweep_region_group(group, 32 + 4 * group);
   endtask
 
   // fault-log overflow with colliding records
@@ -2110,6 +2225,10 @@
     board.records.delete();
     other_records.delete();
     check_credits_home();
+
+    // every bit position of a log record and of region groups 4 to 7
+    sweep_log(blocked);
+    for (int group = 4; group < 8; group++) sweep_region_group(group, 32 + 4 * group);
   endtask
 
   // resets
