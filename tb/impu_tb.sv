`timescale 1ns / 1ps
// Self-checking top-level testbench of the IMPU.
module impu_tb;
  import impu_model::*;

  // registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_BUILD = 16'h0004;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDRESS_SYNC = 16'h0018;
  localparam logic [15:0] ADDRESS_FAULT_COUNT = 16'h001C;
  localparam logic [15:0] ADDRESS_FAULT_LOST = 16'h0020;
  localparam logic [15:0] ADDRESS_ECC_CORRECTED = 16'h0024;
  localparam logic [15:0] ADDRESS_ECC_UNCORRECTED = 16'h0028;
  localparam logic [15:0] ADDRESS_ERR_INJECT = 16'h002C;
  localparam logic [15:0] ADDRESS_FAULT_HEAD_LO = 16'h0030;
  localparam logic [15:0] ADDRESS_FAULT_HEAD_HI = 16'h0034;
  localparam logic [15:0] ADDRESS_STAGE = 16'h0040;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0060;
  localparam logic [15:0] ADDRESS_STREAM = 16'h0400;
  localparam logic [15:0] ADDRESS_REGION = 16'h4000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int ANY_RESPONSE = 4;

  localparam int RESET_CYCLES = 8;
  localparam int AXI_TIMEOUT = 3000;

  // clocks
  real period_ns;
  logic core_clk;
  logic cfg_clk;
  int cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    core_clk = 0;
    cfg_clk = 0;
    #(period_ns / 4);
    forever begin
      core_clk = 1;
      cfg_clk = 1;
      #(period_ns / 2);
      core_clk = 0;
      #(period_ns / 2);
      core_clk = 1;
      cfg_clk = 0;
      #(period_ns / 2);
      core_clk = 0;
      #(period_ns / 2);
    end
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // device under test
  logic core_rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic rx_hdr_valid;
  logic [127:0] rx_hdr;
  logic rx_data_valid;
  logic [511:0] rx_data;
  logic [2:0] rx_hdr_credit;
  logic [2:0] rx_data_credit;
  logic rx_active;
  logic tx_hdr_valid;
  logic [127:0] tx_hdr;
  logic tx_hdr_abort;
  logic tx_data_valid;
  logic [511:0] tx_data;
  logic [63:0] tx_data_ecc;
  logic tx_data_poison;
  logic tx_active;
  logic [2:0] tx_hdr_credit;
  logic [2:0] tx_data_credit;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [15:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [15:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;

  impu dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_hdr_valid  (rx_hdr_valid),
    .rx_hdr        (rx_hdr),
    .rx_data_valid (rx_data_valid),
    .rx_data       (rx_data),
    .rx_hdr_credit (rx_hdr_credit),
    .rx_data_credit(rx_data_credit),
    .rx_active     (rx_active),
    .tx_hdr_valid  (tx_hdr_valid),
    .tx_hdr        (tx_hdr),
    .tx_hdr_abort  (tx_hdr_abort),
    .tx_data_valid (tx_data_valid),
    .tx_data       (tx_data),
    .tx_data_ecc   (tx_data_ecc),
    .tx_data_poison(tx_data_poison),
    .tx_active     (tx_active),
    .tx_hdr_credit (tx_hdr_credit),
    .tx_data_credit(tx_data_credit),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq)
  );

  // run state
  string test_name;
  int errors;
  int watchdog_cycles;
  int lanes;
  impu_scoreboard board;

  task automatic fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors >= 20) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // controller side (ingress)
  tlp_entry send_queue [$];
  tlp_entry rx_current;
  int rx_next_beat;
  int rx_header_credits [3];
  int rx_data_credits [3];
  bit rx_seen_active;
  int rx_gap_percent;
  int rx_beat_gap_percent;
  bit rx_stray_beat;
  bit trace;

  // bridge side (egress)
  int tx_capacity_header [3];
  int tx_capacity_data [3];
  int tx_held_header [3];
  int tx_held_data [3];
  int tx_occupied_header [3];
  int tx_occupied_data [3];
  bit tx_grant_stall [3];
  bit tx_drain_stall [3];
  bit tx_seen_active;
  tlp_entry tx_current;
  int tx_next_beat;
  int tx_headers_out;
  int tx_abort_out;
  int latency_worst;
  int latency_worst_class [3];
  bit record_departures;
  tlp_entry departures [$];
  bit departure_abort [$];
  int header_times [$];
  int beat_times [$];

  // injection and expected records
  bit inject_pending;
  logic [575:0] inject_mask;
  bit inject_double;
  int inject_hits;
  record_t other_records [$];

  // reset tracking
  int core_reset_fall;
  int core_reset_rise;
  bit core_resetting;
  bit core_fall_seen;
  bit rx_was_active;
  bit tx_was_active;
  int cfg_reset_grace;
  bit cfg_resetting;

  // AXI master state
  int axi_writes_open;
  int axi_reads_open;
  logic [1:0] b_responses [$];
  int b_cycles [$];
  logic [1:0] r_responses [$];
  logic [31:0] r_data [$];
  int r_cycles [$];
  int b_first_cycle;
  bit b_was_valid;
  bit hold_bready_low;
  bit hold_rready_low;
  bit axi_abandon;

  // software view of registers in the configuration domain
  logic [31:0] stage_lo [4];
  logic [31:0] stage_hi [4];
  bit model_inject_armed;
  int model_inject_target;
  int model_inject_bit;
  bit model_inject_double;

  // core-clock agents

  task automatic watch_resets();
    if (core_resetting && !rx_active && !tx_active) core_fall_seen = 1;
    if (core_resetting && !core_fall_seen && cycle > core_reset_fall + 5) begin
      fail("rx_active or tx_active still 1 more than 5 cycles after core_rst_n fell");
      core_fall_seen = 1;
    end
    if (rx_active != tx_active && !(core_resetting && cycle <= core_reset_fall + 5))
      fail($sformatf("rx_active %0d and tx_active %0d differ", rx_active, tx_active));
    if (trace && rx_active != rx_was_active) $display("trace %0d rx_active %0d, tx_active %0d, core_rst_n fell at %0d", cycle, rx_active, tx_active, core_reset_fall);
    if (rx_active && !rx_was_active) begin
      if (core_reset_rise >= 0) begin
        if (cycle < core_reset_rise + 256)
          fail($sformatf("rx_active rose %0d cycles after the reset ended, before the table clear", cycle - core_reset_rise));
        if (cycle > core_reset_rise + 300)
          fail($sformatf("rx_active rose %0d cycles after the reset ended", cycle - core_reset_rise));
      end
      core_resetting = 0;
    end
    rx_was_active = rx_active;
  endtask

  task automatic watch_ingress_credits();
    for (int c = 0; c < 3; c++) begin
      if (rx_active && rx_seen_active) begin
        if (rx_hdr_credit[c]) begin
          rx_header_credits[c]++;
          if (rx_header_credits[c] > RX_HEADER_CREDITS[c])
            fail($sformatf("R4: class %0d header credits over the initial count", c));
        end
        if (rx_data_credit[c]) begin
          rx_data_credits[c]++;
          if (rx_data_credits[c] > RX_DATA_CREDITS[c])
            fail($sformatf("R4: class %0d data credits over the initial count", c));
        end
      end
    end
  endtask

  task automatic check_beat(tlp_entry tlp, int beat);
    logic [575:0] expected;
    logic [575:0] seen;
    logic [575:0] difference;
    bit poison_expected;
    expected = {impu_codec::beat_check(tlp.data[beat]), tlp.data[beat]};
    seen = {tx_data_ecc, tx_data};
    difference = expected ^ seen;
    poison_expected = 0;
    if (difference != 0) begin
      if (inject_pending && difference == inject_mask) begin
        inject_pending = 0;
        inject_hits++;
        poison_expected = inject_double;
        if (inject_double) begin
          record_t record;
          record = impu_codec::predict_record(tlp.info, '{pass: 1, fault: FAULT_BUFFER_ECC, has_context: 0, context_id: 0});
          other_records.push_back(record);
        end
      end else begin
        fail($sformatf("beat %0d of TLP %h differs from ingress in bits %h", beat, tlp.info.header, difference));
      end
    end
    if (tx_data_poison != poison_expected)
      fail($sformatf("beat %0d of TLP %h: poison %0d, expected %0d", beat, tlp.info.header, tx_data_poison, poison_expected));
  endtask

  task automatic watch_egress();
    header_info_t info;
    tlp_entry tlp;
    string message;
    int latency;
    bit new_data_tlp;
    if (!tx_active) begin
      if (tx_was_active) begin
        tx_seen_active = 0;
        tx_current = null;
        for (int c = 0; c < 3; c++) begin
          tx_held_header[c] = 0;
          tx_held_data[c] = 0;
        end
        board.flush();
        board.reset_tables();
        other_records.delete();
        inject_pending = 0;
        model_inject_armed = 0;
      end
      if (tx_hdr_valid || tx_data_valid) fail("egress transfer while tx_active is 0");
      tx_was_active = 0;
      return;
    end
    tx_was_active = 1;
    if (!tx_seen_active) tx_seen_active = 1;
    new_data_tlp = 0;
    if (trace && (tx_hdr_valid || tx_data_valid))
      $display("trace %0d egress header %0d %h abort %0d beat %0d %h poison %0d", cycle, tx_hdr_valid, tx_hdr, tx_hdr_abort, tx_data_valid, tx_data[63:0], tx_data_poison);
    if (tx_hdr_valid) begin
      info = impu_codec::decode(tx_hdr);
      if (tx_held_header[info.tlp_class] < 1)
        fail($sformatf("class %0d header sent without a tx header credit", info.tlp_class));
      tx_held_header[info.tlp_class]--;
      tx_occupied_header[info.tlp_class]++;
      tx_headers_out++;
      header_times.push_back(cycle);
      if (tx_hdr_abort) tx_abort_out++;
      if (info.has_data && !tx_hdr_abort) begin
        new_data_tlp = 1;
        if (tx_held_data[info.tlp_class] < info.beats)
          fail($sformatf("class %0d TLP of %0d beats sent with %0d tx data credits", info.tlp_class, info.beats, tx_held_data[info.tlp_class]));
        tx_held_data[info.tlp_class] -= info.beats;
        if (tx_current != null)
          fail($sformatf("R4: header %h with data started inside TLP %h", tx_hdr, tx_current.info.header));
        if (!tx_data_valid) fail($sformatf("header %h with data left without its first beat", tx_hdr));
      end
      tlp = board.depart(tx_hdr, tx_hdr_abort, cycle, message);
      if (message != "") fail(message);
      if (tlp != null) begin
        latency = cycle - (tlp.arrival_cycle + 1);
        if (latency > latency_worst) latency_worst = latency;
        if (latency > latency_worst_class[info.tlp_class]) latency_worst_class[info.tlp_class] = latency;
        if (record_departures) begin
          departures.push_back(tlp);
          departure_abort.push_back(tx_hdr_abort);
        end
      end
      if (new_data_tlp) begin
        tx_current = tlp;
        tx_next_beat = 0;
      end
    end
    if (tx_data_valid) begin
      beat_times.push_back(cycle);
      if (tx_current == null) begin
        if (!new_data_tlp) fail("R4: beat at egress outside any TLP");
      end else begin
        tx_occupied_data[tx_current.info.tlp_class]++;
        check_beat(tx_current, tx_next_beat);
        tx_next_beat++;
        if (tx_next_beat == tx_current.info.beats) tx_current = null;
      end
    end
  endtask

  task automatic drive_bridge();
    tx_hdr_credit = '0;
    tx_data_credit = '0;
    for (int c = 0; c < 3; c++) begin
      if (!tx_drain_stall[c]) begin
        if (tx_occupied_header[c] > 0) tx_occupied_header[c]--;
        if (tx_occupied_data[c] > 0) tx_occupied_data[c]--;
      end
      if (tx_active && tx_seen_active && !tx_grant_stall[c]) begin
        if (tx_held_header[c] + tx_occupied_header[c] < tx_capacity_header[c]) begin
          tx_hdr_credit[c] = 1'b1;
          tx_held_header[c]++;
        end
        if (tx_held_data[c] + tx_occupied_data[c] < tx_capacity_data[c]) begin
          tx_data_credit[c] = 1'b1;
          tx_held_data[c]++;
        end
      end
    end
  endtask

  task automatic put_beat(tlp_entry tlp, int beat);
    if (trace) $display("trace %0d ingress beat %0d of %h: %h", cycle, beat, tlp.info.header, tlp.data[beat][63:0]);
    rx_data_valid = 1;
    rx_data = tlp.data[beat];
    rx_data_credits[tlp.info.tlp_class]--;
  endtask

  task automatic drive_controller();
    tlp_entry head;
    bit data_used;
    rx_hdr_valid = 0;
    rx_data_valid = 0;
    rx_hdr = {4{$urandom()}};
    rx_data = {16{$urandom()}};
    // S1: abandon started TLPs when rx_active falls
    if (!rx_active) begin
      rx_seen_active = 0;
      rx_current = null;
      for (int c = 0; c < 3; c++) begin
        rx_header_credits[c] = 0;
        rx_data_credits[c] = 0;
      end
      return;
    end
    if (!rx_seen_active) begin
      rx_seen_active = 1;
      for (int c = 0; c < 3; c++) begin
        rx_header_credits[c] = RX_HEADER_CREDITS[c];
        rx_data_credits[c] = RX_DATA_CREDITS[c];
      end
    end
    if (rx_stray_beat && send_queue.size() == 0 && rx_current == null) begin
      rx_stray_beat = 0;
      rx_data_valid = 1;
      return;
    end
    if (rx_gap_percent > 0 && $urandom_range(99) < rx_gap_percent) return;
    data_used = 0;
    if (send_queue.size() > 0) begin
      head = send_queue[0];
      if (head.info.has_data) begin
        if (rx_current == null && rx_header_credits[head.info.tlp_class] >= 1 && rx_data_credits[head.info.tlp_class] >= head.info.beats) begin
          void'(send_queue.pop_front());
          rx_hdr_valid = 1;
          rx_hdr = head.info.header;
          rx_header_credits[head.info.tlp_class]--;
          put_beat(head, 0);
          data_used = 1;
          board.arrive(head, cycle);
          if (core_resetting) head.maybe_lost = 1;
          if (head.info.beats > 1) begin
            rx_current = head;
            rx_next_beat = 1;
          end
        end
      end else if (rx_header_credits[head.info.tlp_class] >= 1) begin
        void'(send_queue.pop_front());
        rx_hdr_valid = 1;
        rx_hdr = head.info.header;
        rx_header_credits[head.info.tlp_class]--;
        board.arrive(head, cycle);
        if (core_resetting) head.maybe_lost = 1;
      end
    end
    if (!data_used && rx_current != null) begin
      // gaps inside a TLP leave the header channel free
      if (rx_beat_gap_percent > 0 && $urandom_range(99) < rx_beat_gap_percent) return;
      put_beat(rx_current, rx_next_beat);
      rx_next_beat++;
      if (rx_next_beat == rx_current.info.beats) rx_current = null;
    end
  endtask

  task automatic watch_axi();
    if (trace && (cfg_awvalid || cfg_wvalid || cfg_bvalid || cfg_arvalid || cfg_rvalid))
      $display("trace %0d axi aw %0d%0d %h w %0d%0d %h b %0d%0d %0d ar %0d%0d %h r %0d%0d %0d %h", cycle, cfg_awvalid, cfg_awready, cfg_awaddr,
               cfg_wvalid, cfg_wready, cfg_wdata, cfg_bvalid, cfg_bready, cfg_bresp, cfg_arvalid, cfg_arready, cfg_araddr, cfg_rvalid, cfg_rready, cfg_rresp, cfg_rdata);
    if (cfg_bvalid && !b_was_valid) b_first_cycle = cycle - 1;
    b_was_valid = cfg_bvalid && !(cfg_bvalid && cfg_bready);
    if (cfg_bvalid && cfg_bready) begin
      if (axi_writes_open > 0) begin
        axi_writes_open--;
        b_responses.push_back(cfg_bresp);
        b_cycles.push_back(cycle);
      end else if (!cfg_resetting && cycle > cfg_reset_grace) begin
        fail("AXI write response without an open write");
      end
    end
    if (cfg_rvalid && cfg_rready) begin
      if (axi_reads_open > 0) begin
        axi_reads_open--;
        r_responses.push_back(cfg_rresp);
        r_data.push_back(cfg_rdata);
        r_cycles.push_back(cycle);
      end else if (!cfg_resetting && cycle > cfg_reset_grace) begin
        fail("AXI read response without an open read");
      end
    end
    if (cfg_rst_n && cfg_resetting) cfg_resetting = 0;
  endtask

  // Ingress protocol monitor on the rx pins, in every run. The block quietly drops
  // a stray beat, so we judge by the documented rules and not by what the RTL
  // takes. A transfer is judged against rx_active in its own cycle: one in the
  // last cycle before rx_active falls is legal, one in the cycle before it rises
  // is not, and a TLP cut by the fall is forgotten.
  int rx_beats_owed;

  initial rx_beats_owed = 0;

  always @(posedge core_clk) begin
    header_info_t info;
    if (rx_active !== 1'b1) begin
      if (rx_hdr_valid === 1'b1 || rx_data_valid === 1'b1)
        fail($sformatf("rx protocol: transfer (header %0d, beat %0d) while rx_active is 0", rx_hdr_valid, rx_data_valid));
      rx_beats_owed = 0;
    end else if (rx_hdr_valid === 1'b1 && rx_hdr[30]) begin
      info = impu_codec::decode(rx_hdr);
      if (rx_beats_owed != 0)
        fail($sformatf("rx protocol: header with data %h sent %0d beats before the end of the TLP in progress", rx_hdr, rx_beats_owed));
      if (rx_data_valid !== 1'b1)
        fail($sformatf("rx protocol: header with data %h sent without its first beat", rx_hdr));
      rx_beats_owed = info.beats - ((rx_data_valid === 1'b1) ? 1 : 0);
    end else if (rx_data_valid === 1'b1) begin
      if (rx_beats_owed == 0) fail("rx protocol: beat with no TLP in progress");
      else rx_beats_owed--;
    end
  end

  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    // Outputs are judged only once the power-up reset has acted.
    if (cycle >= 6) begin
      watch_resets();
      watch_ingress_credits();
      watch_egress();
      drive_bridge();
      drive_controller();
    end else begin
      tx_hdr_credit = '0;
      tx_data_credit = '0;
      rx_hdr_valid = 0;
      rx_data_valid = 0;
      rx_was_active = 0;
      tx_was_active = 0;
    end
    cfg_bready = !hold_bready_low;
    cfg_rready = !hold_rready_low;
    if (!cfg_clk && cycle >= 6) watch_axi();
  end

  // cycle tasks

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic cfg_point();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic send(tlp_entry tlp);
    send_queue.push_back(tlp);
  endtask

  task automatic wait_sent(int limit = 20000);
    int start;
    start = cycle;
    while (send_queue.size() > 0 || rx_current != null) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("controller could not send %0d queued TLPs", send_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    int start;
    wait_sent(limit);
    start = cycle;
    while (board.outstanding() > 0 || tx_current != null) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d TLPs never left the block", board.outstanding()));
        for (int c = 0; c < 3; c++) begin
          tlp_list list;
          list = board.queues[c];
          foreach (list.items[i]) begin
            if (i < 4) $display("  waiting class %0d sequence %0d header %h", c, list.items[i].arrival_number, list.items[i].info.header);
          end
        end
        return;
      end
    end
  endtask

  // R4: every credit comes home once the block is empty
  task automatic check_credits_home(int limit = 3000);
    int start;
    bit home;
    start = cycle;
    home = 0;
    while (!home) begin
      @(negedge core_clk);
      home = 1;
      for (int c = 0; c < 3; c++) begin
        if (rx_header_credits[c] != RX_HEADER_CREDITS[c] || rx_data_credits[c] != RX_DATA_CREDITS[c]) home = 0;
      end
      if (cycle - start > limit) begin
        for (int c = 0; c < 3; c++)
          fail($sformatf("R4: class %0d credits after draining: %0d/%0d headers, %0d/%0d beats", c,
                         rx_header_credits[c], RX_HEADER_CREDITS[c], rx_data_credits[c], RX_DATA_CREDITS[c]));
        return;
      end
    end
  endtask

  task automatic wait_active(int limit = 400);
    int start;
    start = cycle;
    while (!(rx_active && rx_seen_active && tx_active)) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail("rx_active or tx_active did not rise after the reset");
        finish_run();
      end
    end
  endtask

  // resets

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_reset_fall = cycle;
    core_resetting = 1;
    core_fall_seen = 0;
    board.reset_started();
    send_queue.delete();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    core_reset_rise = cycle;
  endtask

  task automatic assert_cfg_reset();
    cfg_rst_n = 0;
    cfg_resetting = 1;
    cfg_reset_grace = cycle + 8;
    axi_abandon = 1;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    b_responses.delete();
    r_responses.delete();
    r_data.delete();
    b_cycles.delete();
    r_cycles.delete();
    for (int e = 0; e < 4; e++) begin
      stage_lo[e] = '0;
      stage_hi[e] = '0;
    end
  endtask

  task automatic release_cfg_reset();
    cfg_rst_n = 1;
    cfg_reset_grace = cycle + 8;
    axi_abandon = 0;
  endtask

  task automatic core_reset(int length = RESET_CYCLES);
    @(negedge core_clk);
    assert_core_reset();
    cycles(length);
    release_core_reset();
  endtask

  task automatic cfg_reset(int length = RESET_CYCLES);
    @(negedge core_clk);
    assert_cfg_reset();
    cycles(length);
    release_cfg_reset();
  endtask

  // AXI master

  task automatic axi_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response, input logic [3:0] strobe = 4'hF, output int response_cycle);
    int start;
    bit aw_left;
    bit w_left;
    bit aw_now;
    bit w_now;
    response = 2'b11;
    response_cycle = cycle;
    cfg_point();
    if (axi_abandon) return;
    cfg_awaddr = address;
    cfg_awvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_wvalid = 1;
    axi_writes_open++;
    aw_left = 1;
    w_left = 1;
    start = cycle;
    while (aw_left || w_left) begin
      aw_now = cfg_awvalid && cfg_awready;
      w_now = cfg_wvalid && cfg_wready;
      cfg_point();
      if (axi_abandon) return;
      if (aw_now) begin
        cfg_awvalid = 0;
        aw_left = 0;
      end
      if (w_now) begin
        cfg_wvalid = 0;
        w_left = 0;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", address));
        finish_run();
      end
    end
    while (b_responses.size() == 0) begin
      cfg_point();
      if (axi_abandon) return;
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", address));
        finish_run();
      end
    end
    response = b_responses.pop_front();
    response_cycle = b_cycles.pop_front();
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output int response_cycle);
    int start;
    bit ar_now;
    response = 2'b11;
    data = '0;
    response_cycle = cycle;
    cfg_point();
    if (axi_abandon) return;
    cfg_araddr = address;
    cfg_arvalid = 1;
    axi_reads_open++;
    start = cycle;
    while (cfg_arvalid) begin
      ar_now = cfg_arvalid && cfg_arready;
      cfg_point();
      if (axi_abandon) return;
      if (ar_now) cfg_arvalid = 0;
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", address));
        finish_run();
      end
    end
    while (r_responses.size() == 0) begin
      cfg_point();
      if (axi_abandon) return;
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no response", address));
        finish_run();
      end
    end
    response = r_responses.pop_front();
    data = r_data.pop_front();
    response_cycle = r_cycles.pop_front();
  endtask

  // register access with the model

  function automatic int flipped_in_code(int first_bit, bit double_bit, int width, int code_bits);
    int count;
    count = 0;
    if ((first_bit % width) < code_bits) count++;
    if (double_bit && ((first_bit + 1) % width) < code_bits) count++;
    return count;
  endfunction

  function automatic int injected_state(int target, int width, int code_bits);
    int count;
    if (!model_inject_armed || model_inject_target != target) return WORD_CLEAN;
    model_inject_armed = 0;
    count = flipped_in_code(model_inject_bit, model_inject_double, width, code_bits);
    return (count == 0) ? WORD_CLEAN : (count == 1) ? WORD_SINGLE : WORD_DOUBLE;
  endfunction

  // Applies a write to the model and returns the expected response.
  function automatic logic [1:0] model_write(logic [15:0] address, logic [31:0] data);
    impu_tables tables;
    int word;
    word = int'(address) & 16'hFFFC;
    if (word >= ADDRESS_STAGE && word < ADDRESS_COMMIT) begin
      int entry;
      entry = (word - ADDRESS_STAGE) / 8;
      if (word[2]) stage_hi[entry] = data & 32'h0FFF_FFFF;
      else stage_lo[entry] = data & 32'h3FFF_FFFF;
      return OKAY;
    end
    if (word == ADDRESS_IRQ_ENABLE || word == ADDRESS_IRQ_STATUS) return OKAY;
    if (!rx_active) return SLVERR;
    if (word == ADDRESS_CTRL) begin
      tables = board.change(cycle);
      tables.enable = data[0];
      return OKAY;
    end
    if (word == ADDRESS_ERR_INJECT) begin
      model_inject_armed = data[31];
      model_inject_target = int'(data[4:0]);
      model_inject_double = data[8];
      model_inject_bit = int'(data[23:16]);
      return OKAY;
    end
    if (word >= ADDRESS_STREAM && word < ADDRESS_STREAM + 16'h0400) begin
      int index;
      index = (word - ADDRESS_STREAM) / 4;
      tables = board.change(cycle);
      tables.stream[index].valid = data[0];
      tables.stream[index].tag = data[15:8];
      tables.stream[index].context_id = data[21:16];
      tables.stream_error[index] = injected_state(0, 32, 32);
      return OKAY;
    end
    if (word == ADDRESS_COMMIT) begin
      int context_id;
      int group;
      logic [3:0] mask;
      context_id = int'(data[5:0]);
      group = int'(data[10:8]);
      mask = data[19:16];
      tables = board.change(cycle);
      if (mask == 0) return OKAY;
      if (mask != 4'hF && tables.region_error[context_id][group] == WORD_DOUBLE) begin
        record_t record;
        record = '0;
        record.fault = FAULT_TABLE_ECC;
        record.context_id = context_id[5:0];
        record.tlp_class = 2'd0;
        other_records.push_back(record);
        return SLVERR;
      end
      for (int e = 0; e < 4; e++) begin
        if (mask[e]) begin
          tables.region[context_id][4 * group + e].base = stage_lo[e][27:0];
          tables.region[context_id][4 * group + e].read = stage_lo[e][28];
          tables.region[context_id][4 * group + e].write = stage_lo[e][29];
          tables.region[context_id][4 * group + e].limit = stage_hi[e][27:0];
        end
      end
      tables.region_error[context_id][group] = injected_state(1 + group, 256, 241);
      return OKAY;
    end
    return OKAY;
  endfunction

  // Accesses are queued to one write and one read process, so the AXI and model code exists once.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int expected;
  } access_t;

  access_t write_requests [$];
  access_t read_requests [$];
  int writes_issued;
  int writes_done;
  int reads_issued;
  int reads_done;
  logic [1:0] read_response_of [int];
  logic [31:0] read_data_of [int];
  int read_cycle_of [int];

  initial begin : write_process
    access_t item;
    logic [1:0] response;
    int response_cycle;
    forever begin
      impu_tables previous;
      while (write_requests.size() == 0) @(negedge core_clk);
      item = write_requests[0];
      previous = board.current();
      if (item.strobe == 4'hF) void'(model_write(item.address, item.data));
      axi_write(item.address, item.data, response, item.strobe, response_cycle);
      if (!axi_abandon) begin
        if (board.current() != previous) board.answered(board.current(), response_cycle);
        if (item.expected == ANY_RESPONSE) begin
          if (response != OKAY && response != SLVERR) fail($sformatf("write to %h answered %0d", item.address, response));
        end else if (response != item.expected[1:0]) begin
          fail($sformatf("write %h to %h answered %0d, expected %0d", item.data, item.address, response, item.expected));
        end
      end
      void'(write_requests.pop_front());
      writes_done++;
    end
  end

  initial begin : read_process
    access_t item;
    logic [1:0] response;
    logic [31:0] data;
    int response_cycle;
    forever begin
      while (read_requests.size() == 0) @(negedge core_clk);
      item = read_requests[0];
      axi_read(item.address, data, response, response_cycle);
      if (axi_abandon) response = 2'b11;
      else if (item.expected == ANY_RESPONSE && response != OKAY && response != SLVERR)
        fail($sformatf("read of %h answered %0d", item.address, response));
      else if (item.expected != ANY_RESPONSE && response != item.expected[1:0])
        fail($sformatf("read of %h answered %0d, expected %0d", item.address, response, item.expected));
      read_response_of[reads_done] = response;
      read_data_of[reads_done] = data;
      read_cycle_of[reads_done] = response_cycle;
      void'(read_requests.pop_front());
      reads_done++;
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] data, input int expected = OKAY, input logic [3:0] strobe = 4'hF);
    int ticket;
    ticket = writes_issued;
    writes_issued++;
    write_requests.push_back('{address: address, data: data, strobe: strobe, expected: expected});
    while (writes_done <= ticket) @(negedge core_clk);
  endtask

  task automatic reg_access(logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output int response_cycle, input int expected);
    int ticket;
    ticket = reads_issued;
    reads_issued++;
    read_requests.push_back('{address: address, data: 32'h0, strobe: 4'h0, expected: expected});
    while (reads_done <= ticket) @(negedge core_clk);
    data = read_data_of[ticket];
    response = read_response_of[ticket];
    response_cycle = read_cycle_of[ticket];
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input int expected = OKAY);
    logic [1:0] response;
    int response_cycle;
    reg_access(address, data, response, response_cycle, expected);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // table programming

  function automatic logic [15:0] requester_id(int bus, int device, int function_number);
    return {bus[7:0], device[4:0], function_number[2:0]};
  endfunction

  task automatic set_stream(logic [15:0] requester, bit valid, int context_id);
    reg_write(ADDRESS_STREAM + 16'(4 * requester[7:0]), {10'd0, context_id[5:0], requester[15:8], 7'd0, valid});
  endtask

  task automatic stage(int entry, int base, int limit, bit read, bit write);
    reg_write(ADDRESS_STAGE + 16'(8 * entry), {2'b00, write, read, base[27:0]});
    reg_write(ADDRESS_STAGE + 16'(8 * entry + 4), {4'd0, limit[27:0]});
  endtask

  task automatic commit(int context_id, int group, logic [3:0] mask, int expected = OKAY);
    reg_write(ADDRESS_COMMIT, {12'd0, mask, 5'd0, group[2:0], 2'd0, context_id[5:0]}, expected);
  endtask

  task automatic set_region(int context_id, int region, int base, int limit, bit read, bit write);
    stage(region % 4, base, limit, read, write);
    commit(context_id, region / 4, 4'(1 << (region % 4)));
  endtask

  task automatic enable_protection(bit on = 1);
    reg_write(ADDRESS_CTRL, {31'd0, on});
  endtask

  // traffic tasks

  function automatic tlp_entry request(int kind, logic [15:0] requester, logic [63:0] address, int length);
    return impu_codec::make_tlp(impu_codec::make_request(kind, requester, address, length, 8'($urandom())));
  endfunction

  function automatic tlp_entry completion(int length, bit with_data);
    return impu_codec::make_tlp(impu_codec::make_completion(16'h0100, 16'h0000, length, with_data, 8'($urandom())));
  endfunction

  function automatic logic [63:0] page_address(int page, int offset = 0);
    return {24'd0, page[27:0], 12'd0} + 64'(offset);
  endfunction

  // fault log

  task automatic read_record(output record_t record, output bit valid);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] count;
    record = '0;
    valid = 0;
    reg_read(ADDRESS_FAULT_COUNT, count);
    if (count[7:0] == 0) return;
    reg_read(ADDRESS_FAULT_HEAD_LO, low);
    reg_read(ADDRESS_FAULT_HEAD_HI, high);
    record.first_page = low[27:0];
    record.fault = low[31:28];
    record.requester = high[15:0];
    record.context_id = high[21:16];
    record.tlp_class = high[23:22];
    record.write = high[24];
    valid = high[31];
  endtask

  function automatic bit record_matches(record_t seen, record_t expected);
    int fault;
    fault = int'(expected.fault);
    if (seen.fault != expected.fault || seen.tlp_class != expected.tlp_class) return 0;
    if (fault == FAULT_TABLE_ECC && expected.requester == 0 && expected.first_page == 0) return seen.context_id == expected.context_id;
    if (seen.requester != expected.requester) return 0;
    if (fault == FAULT_BUFFER_ECC || fault == FAULT_UNSUPPORTED || fault == FAULT_DISABLED) return 1;
    if (seen.context_id != expected.context_id) return 0;
    if (seen.first_page != expected.first_page) return 0;
    if (seen.write != expected.write) return 0;
    return 1;
  endfunction

  function automatic bit match_record(record_t seen);
    if (board.records.size() > 0 && record_matches(seen, board.records[0])) begin
      void'(board.records.pop_front());
      return 1;
    end
    foreach (other_records[i]) begin
      if (record_matches(seen, other_records[i])) begin
        other_records.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Reads the whole log and matches it in order against the lookup and other records.
  task automatic check_log(string label);
    record_t seen;
    bit valid;
    int count;
    logic [31:0] fault_count;
    check_credits_home();
    cycles(20);
    reg_read(ADDRESS_FAULT_COUNT, fault_count);
    if (fault_count[7:0] != 8'(board.records.size() + other_records.size()))
      fail($sformatf("%s: FAULT_COUNT %0d, expected %0d", label, fault_count[7:0], board.records.size() + other_records.size()));
    count = 0;
    forever begin
      read_record(seen, valid);
      if (!valid) break;
      count++;
      if (!match_record(seen)) begin
        fail($sformatf("%s: record %0d type %0d requester %h context %0d class %0d write %0d page %h matches no expected record",
                       label, count, seen.fault, seen.requester, seen.context_id, seen.tlp_class, seen.write, seen.first_page));
        if (board.records.size() > 0)
          $display("  next lookup record: type %0d requester %h context %0d class %0d write %0d page %h", board.records[0].fault,
                   board.records[0].requester, board.records[0].context_id, board.records[0].tlp_class, board.records[0].write, board.records[0].first_page);
        if (other_records.size() > 0)
          $display("  next other record: type %0d requester %h context %0d class %0d", other_records[0].fault,
                   other_records[0].requester, other_records[0].context_id, other_records[0].tlp_class);
      end
      if (count > 140) break;
    end
    if (board.records.size() + other_records.size() != 0)
      fail($sformatf("%s: %0d expected records missing from the log", label, board.records.size() + other_records.size()));
    board.records.delete();
    other_records.delete();
  endtask

  task automatic clear_records();
    record_t seen;
    bit valid;
    do read_record(seen, valid); while (valid);
    board.records.delete();
    other_records.delete();
  endtask

  // start of every run

  task automatic start_run();
    logic [31:0] data;
    board = new();
    errors = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    rx_hdr_valid = 0;
    rx_data_valid = 0;
    rx_hdr = '0;
    rx_data = '0;
    tx_hdr_credit = '0;
    tx_data_credit = '0;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    cfg_awaddr = '0;
    cfg_araddr = '0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1;
    cfg_rready = 1;
    core_reset_fall = 0;
    core_reset_rise = -1;
    core_resetting = 1;
    core_fall_seen = 0;
    cfg_reset_grace = 16;
    cfg_resetting = 1;
    for (int c = 0; c < 3; c++) begin
      tx_capacity_header[c] = 32;
      tx_capacity_data[c] = 128;
      tx_held_header[c] = 0;
      tx_held_data[c] = 0;
      tx_occupied_header[c] = 0;
      tx_occupied_data[c] = 0;
      tx_grant_stall[c] = 0;
      tx_drain_stall[c] = 0;
      latency_worst_class[c] = 0;
      rx_header_credits[c] = 0;
      rx_data_credits[c] = 0;
    end
    for (int e = 0; e < 4; e++) begin
      stage_lo[e] = '0;
      stage_hi[e] = '0;
    end
    rx_current = null;
    tx_current = null;
    rx_seen_active = 0;
    tx_seen_active = 0;
    rx_gap_percent = 0;
    rx_beat_gap_percent = 0;
    rx_stray_beat = 0;
    tx_headers_out = 0;
    tx_abort_out = 0;
    record_departures = 0;
    inject_pending = 0;
    inject_hits = 0;
    model_inject_armed = 0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    writes_issued = 0;
    writes_done = 0;
    reads_issued = 0;
    reads_done = 0;
    b_was_valid = 0;
    b_first_cycle = 0;
    hold_bready_low = 0;
    hold_rready_low = 0;
    axi_abandon = 0;
    latency_worst = 0;
    watchdog_cycles = 200000;
    cycles(RESET_CYCLES);
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_reset_rise = cycle;
    cfg_reset_grace = cycle + 8;
    wait_active();
    reg_expect(ADDRESS_ID, 32'h494D_5055);
    reg_read(ADDRESS_BUILD, data);
    lanes = int'(data[5:0]);
    if (lanes != 8 && lanes != 16 && lanes != 32) fail($sformatf("BUILD gives %0d lanes", lanes));
    $display("run %s: %0d lanes", test_name, lanes);
  endtask

  // tests

  // common set-up

  logic [15:0] main_requester;

  task automatic program_basic(int context_id = 1);
    main_requester = requester_id(1, 2, 0);
    enable_protection();
    set_stream(main_requester, 1, context_id);
    set_region(context_id, 0, 0, 28'h00F_FFFF, 1, 1);
  endtask

  task automatic arm_injection(int target, int bit_index, bit double_bit);
    if (target >= 9 && target <= 18) begin
      inject_mask = '0;
      if (target <= 16) begin
        inject_mask[128 * ((target - 9) % 4) + (bit_index % 128)] = 1'b1;
        if (double_bit) inject_mask[128 * ((target - 9) % 4) + ((bit_index + 1) % 128)] = 1'b1;
      end else begin
        inject_mask[512 + (bit_index % 64)] = 1'b1;
        if (double_bit) inject_mask[512 + ((bit_index + 1) % 64)] = 1'b1;
      end
      inject_double = double_bit;
      inject_pending = 1;
    end
    reg_write(ADDRESS_ERR_INJECT, {1'b1, 7'd0, 8'(bit_index), 7'd0, double_bit, 3'd0, 5'(target)});
  endtask

  function automatic int definite_in_class(int tlp_class);
    int count;
    tlp_list list;
    count = 0;
    list = board.queues[tlp_class];
    foreach (list.items[i]) begin
      if (list.items[i].maybe_lost) continue;
      if (tlp_class != CLASS_POSTED || board.pass_range(list.items[i]) == 1) count++;
    end
    return count;
  endfunction

  task automatic wait_class_left(int tlp_class, int limit, string label);
    int start;
    start = cycle;
    while (definite_in_class(tlp_class) > 0) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d class %0d TLPs still inside", label, definite_in_class(tlp_class), tlp_class));
        return;
      end
    end
  endtask

  // sustained workload and rate

  // Posted writes carry 32/LANES beats, so one lookup every 32/LANES cycles fills the data path.
  task automatic run_phase(int mode, int count, output int requests_pct, output int bits_per_cycle, output int worst_completion);
    int low;
    int high;
    int span;
    int beats;
    int requests;
    int write_beats;
    write_beats = 32 / lanes;
    header_times.delete();
    beat_times.delete();
    latency_worst_class[CLASS_COMPLETION] = 0;
    for (int i = 0; i < count; i++) begin
      if ((mode == 1 && i % 2 == 1) || (mode == 2 && i % 8 == 7)) send(completion(16, 1));
      else send(request(KIND_WRITE, main_requester, page_address(16 + (i % 4096), (64 * write_beats * i) % 4096), 16 * write_beats));
    end
    wait_drained();
    low = count / 5;
    high = (4 * count) / 5;
    if (header_times.size() <= high) begin
      fail($sformatf("workload phase %0d: only %0d headers left the block", mode, header_times.size()));
      requests_pct = 0;
      bits_per_cycle = 0;
      worst_completion = 0;
      return;
    end
    span = header_times[high] - header_times[low];
    requests = high - low;
    beats = 0;
    foreach (beat_times[i]) begin
      if (beat_times[i] >= header_times[low] && beat_times[i] < header_times[high]) beats++;
    end
    requests_pct = (100 * requests * 32) / (span * lanes);
    bits_per_cycle = (512 * beats) / span;
    worst_completion = latency_worst_class[CLASS_COMPLETION];
    $display("phase %0d: %0d TLPs and %0d beats in %0d cycles, %0d bits a cycle, completions up to %0d cycles",
             mode, requests, beats, span, bits_per_cycle, worst_completion);
  endtask

  task automatic test_workload();
    int rate_posted;
    int bits_posted;
    int rate_mixed;
    int bits_mixed;
    int rate_lone;
    int bits_lone;
    int worst;
    int count;
    program_basic();
    cycles(40);
    count = 1600 * lanes / 32;

    // R15: the rate comes from posted writes alone
    run_phase(0, count, rate_posted, bits_posted, worst);

    // R2: posted writes alternating with one-beat completions
    run_phase(1, count, rate_mixed, bits_mixed, worst);

    // R1: a lone completion beat inside the posted stream
    run_phase(2, count, rate_lone, bits_lone, worst);
    check_credits_home();

    $display("FIGURE rate_pct %0d", rate_posted);
    $display("FIGURE payload_bits_per_cycle %0d", (bits_posted < bits_mixed) ? bits_posted : bits_mixed);
    if (rate_posted < 98) fail($sformatf("R15: request rate %0d%% of LANES/32", rate_posted));
    if (bits_posted < 500) fail($sformatf("posted payload %0d bits a cycle", bits_posted));
    if (bits_mixed < 500) fail($sformatf("R2: payload %0d bits a cycle with alternating completions", bits_mixed));
    if (bits_lone < 500) fail($sformatf("R1: payload %0d bits a cycle with lone completion beats", bits_lone));
    if (worst > 24) fail($sformatf("R1: a lone completion waited %0d cycles", worst));
  endtask

  // uncontended latency

  task automatic test_latency();
    tlp_entry items [$];
    program_basic();
    set_region(1, 1, 28'h020_0000, 28'h020_00FF, 1, 0);
    cycles(60);
    latency_worst = 0;
    for (int round = 0; round < 3; round++) begin
      items.delete();
      items.push_back(request(KIND_WRITE, main_requester, page_address(32), 16));
      items.push_back(request(KIND_WRITE, main_requester, page_address(33), 64));
      items.push_back(request(KIND_READ, main_requester, page_address(34), 1));
      items.push_back(request(KIND_READ, main_requester, page_address(35), 256));
      items.push_back(request(KIND_ATOMIC, main_requester, page_address(36), 2));
      items.push_back(completion(16, 1));
      items.push_back(completion(64, 1));
      items.push_back(completion(0, 0));
      items.push_back(request(KIND_READ, main_requester, page_address(28'h030_0000), 1));
      items.push_back(request(KIND_ATOMIC, main_requester, page_address(28'h020_0010), 1));
      foreach (items[i]) begin
        send(items[i]);
        wait_drained();
        cycles(30);
      end
    end
    check_credits_home();
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 14) fail($sformatf("latency %0d cycles at %0d lanes, over 14", latency_worst, lanes));
  endtask

  // blocked requests of every type

  task automatic test_faults();
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] good;
    logic [15:0] mismatch;
    logic [15:0] invalid;
    logic [15:0] stream_broken;
    logic [15:0] region_broken;
    tlp_entry item;
    logic [31:0] data;

    // S4: blocked DISABLED right after a core reset, before any register write
    core_reset();
    good = requester_id(3, 2, 1);
    send(request(KIND_WRITE, good, page_address(28'h150), 16));
    send(request(KIND_READ, good, page_address(28'h150), 1));
    send(request(KIND_ATOMIC, good, page_address(28'h150), 1));
    send(request(KIND_MESSAGE, good, 64'h0, 0));
    send(request(KIND_OTHER, good, page_address(28'h150), 1));
    send(completion(16, 1));
    wait_active();
    wait_drained();
    cycles(20);
    check_log("disabled after reset");
    check_credits_home();

    // tables
    mismatch = requester_id(4, 2, 2);
    invalid = requester_id(3, 7, 0);
    stream_broken = requester_id(3, 9, 0);
    region_broken = requester_id(3, 10, 0);
    enable_protection();
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1);
    set_stream(good, 1, 5);
    reg_write(ADDRESS_STREAM + 16'(4 * mismatch[7:0]), {10'd0, 6'd5, 8'd5, 7'd0, 1'b1});
    arm_injection(0, 2, 1);
    set_stream(stream_broken, 1, 5);
    set_stream(region_broken, 1, 7);
    set_region(5, 0, 28'h100, 28'h1FF, 1, 1);
    set_region(5, 1, 28'h300, 28'h30F, 1, 0);
    set_region(5, 2, 28'h400, 28'h40F, 0, 1);
    set_region(5, 3, 28'h600, 28'h5FF, 1, 1);
    set_region(5, 4, 28'h700, 28'h7FF, 0, 0);
    set_region(5, 5, 28'h800, 28'h80F, 1, 0);
    set_region(5, 6, 28'h800, 28'h80F, 0, 1);
    set_region(5, 9, 28'h900, 28'h90F, 1, 1);
    set_region(5, 10, 28'h905, 28'h920, 1, 1);
    set_region(5, 31, 28'hFFF_FF00, 28'hFFF_FFFF, 1, 1);
    set_region(7, 0, 28'h100, 28'h1FF, 1, 1);
    arm_injection(1, 40, 1);
    set_region(7, 1, 28'h200, 28'h2FF, 1, 1);
    cycles(10);

    // UNSUPPORTED
    send(request(KIND_MESSAGE, good, 64'h0, 0));
    item = request(KIND_MESSAGE, good, 64'h0, 16);
    item.info.header[31:29] = 3'b011;
    item = impu_codec::make_tlp(item.info.header);
    send(item);
    send(request(KIND_OTHER, good, page_address(28'h150), 1));
    item = request(KIND_ATOMIC, good, page_address(28'h150), 1);
    item.info.header[31:29] = 3'b000;
    send(impu_codec::make_tlp(item.info.header));
    item = request(KIND_ATOMIC, good, page_address(28'h150), 1);
    item.info.header[28:24] = 5'b01111;
    send(impu_codec::make_tlp(item.info.header));

    // TABLE_ECC
    send(request(KIND_READ, stream_broken, page_address(28'h150), 1));
    send(request(KIND_WRITE, region_broken, page_address(28'h150), 16));
    send(request(KIND_READ, region_broken, page_address(28'h250), 1));

    // NO_CONTEXT
    send(request(KIND_READ, invalid, page_address(28'h150), 1));
    send(request(KIND_WRITE, mismatch, page_address(28'h150), 16));

    // RANGE
    send(request(KIND_READ, good, 64'h0000_0100_0015_0000, 1));
    send(request(KIND_READ, good, 64'h8000_0000_0015_0000, 1));
    send(request(KIND_WRITE, good, 64'h0000_00FF_FFFF_FFC0, 32));
    send(request(KIND_READ, good, 64'h0000_00FF_FFFF_F800, 0));
    send(request(KIND_READ, good, 64'h0000_00FF_FFFF_F000, 0));

    // PARTIAL
    send(request(KIND_READ, good, page_address(28'h1FF, 12'h800), 0));
    send(request(KIND_WRITE, good, page_address(28'h1FF, 12'hF00), 128));
    send(request(KIND_READ, good, page_address(28'h30F, 12'hC00), 512));

    // PERMISSION, S5: AtomicOps against read-only and write-only regions
    send(request(KIND_WRITE, good, page_address(28'h305), 16));
    send(request(KIND_READ, good, page_address(28'h405), 1));
    send(request(KIND_ATOMIC, good, page_address(28'h305), 1));
    send(request(KIND_ATOMIC, good, page_address(28'h405), 2));
    send(request(KIND_ATOMIC, good, page_address(28'h805), 4));

    // NO_REGION
    send(request(KIND_READ, good, page_address(28'h500), 1));
    send(request(KIND_READ, good, page_address(28'h600), 1));
    send(request(KIND_WRITE, good, page_address(28'h750), 16));
    send(request(KIND_WRITE, good, page_address(28'hA00), 16));

    // passes
    send(request(KIND_READ, good, page_address(28'h150), 1));
    send(request(KIND_WRITE, good, page_address(28'h150), 64));
    send(request(KIND_ATOMIC, good, page_address(28'h150), 1));
    send(request(KIND_READ, good, page_address(28'h805), 1));
    send(request(KIND_WRITE, good, page_address(28'h805), 16));
    send(request(KIND_READ, good, page_address(28'h90E, 12'h800), 1024));
    send(request(KIND_WRITE, good, page_address(28'h305), 0) );
    send(request(KIND_READ, good, 64'h0000_00FF_FFFF_F000, 1024));
    send(completion(16, 1));
    wait_drained();
    cycles(20);

    // BUFFER_ECC
    arm_injection(9, 6, 1);
    send(request(KIND_WRITE, good, page_address(28'h150), 32));
    send(request(KIND_WRITE, good, page_address(28'h151), 32));
    wait_drained();
    cycles(20);
    if (inject_hits != 1) fail($sformatf("poisoned beats seen: %0d, expected 1", inject_hits));
    if (!cfg_irq) fail("cfg_irq is 0 with a record logged and IRQ_ENABLE bit 0 set");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1, 32'h1);
    check_log("fault types");
    check_credits_home();
    reg_write(ADDRESS_IRQ_STATUS, 32'hF);
    cycles(8);
    if (cfg_irq) fail("cfg_irq stays 1 after IRQ_STATUS was cleared");
    reg_expect(ADDRESS_FAULT_COUNT, 0, 32'hFF);
    reg_read(ADDRESS_FAULT_HEAD_HI, data);
    if (data[31]) fail("FAULT_HEAD_HI valid with an empty log");

    // R5: back-to-back requests of two contexts with different verdicts
    first = requester_id(2, 3, 0);
    second = requester_id(2, 4, 0);
    set_stream(first, 1, 3);
    set_stream(second, 1, 4);
    set_region(3, 0, 28'h100, 28'h1FF, 1, 1);
    set_region(4, 0, 28'h200, 28'h2FF, 1, 1);
    cycles(10);
    for (int i = 0; i < 160; i++) begin
      logic [15:0] who;
      int page;
      who = (i % 2 == 0) ? first : second;
      page = ($urandom_range(1) == 0) ? 28'h150 : 28'h250;
      if ($urandom_range(2) == 0) send(request(KIND_WRITE, who, page_address(page), 16));
      else send(request(KIND_READ, who, page_address(page), 1));
    end
    wait_drained();
    check_log("R5 back-to-back contexts");
    reg_expect(ADDRESS_FAULT_LOST, 32'h0);

    unsupported_with_data(good);
    inverted_regions();
    reg_expect(ADDRESS_FAULT_LOST, 32'h0);
  endtask

  // unsupported kinds that carry data

  task automatic send_kind(logic [15:0] requester, logic [2:0] format, logic [4:0] kind_type, int length);
    tlp_entry item;
    logic [127:0] header;
    item = request(KIND_WRITE, requester, page_address(28'h160), length);
    header = item.info.header;
    header[31:29] = format;
    header[28:24] = kind_type;
    send(impu_codec::make_tlp(header));
  endtask

  task automatic unsupported_with_data(logic [15:0] requester);
    logic [4:0] types [$];
    logic [2:0] formats [$];
    types = '{5'b00100, 5'b00101, 5'b00110, 5'b00111, 5'b00001, 5'b00010, 5'b00011, 5'b01000, 5'b01001, 5'b01011, 5'b01111, 5'b11011, 5'b11100};
    formats = '{3'b010, 3'b011};

    // each followed by a passing write and read, so a leaked beat shows
    foreach (types[t]) begin
      foreach (formats[f]) begin
        send_kind(requester, formats[f], types[t], 1 + 16 * ((t + f) % 4) + t);
        send(request(KIND_WRITE, requester, page_address(28'h151), 17 + 16 * (t % 3)));
        send(request(KIND_READ, requester, page_address(28'h152), 1));
      end
    end

    // completion and memory types with formats the block does not handle
    send_kind(requester, 3'b011, 5'b01010, 20);
    send_kind(requester, 3'b110, 5'b00000, 16);
    send_kind(requester, 3'b111, 5'b01100, 2);
    send_kind(requester, 3'b100, 5'b00000, 1);

    // a configuration write of 64 beats, then back-to-back ones of a beat each
    send_kind(requester, 3'b010, 5'b00100, 0);
    send(request(KIND_WRITE, requester, page_address(28'h153), 64));
    for (int i = 0; i < 8; i++) send_kind(requester, 3'b010 | 3'(i % 2), 5'b00100 | 5'(i % 2), 1);
    send(request(KIND_READ, requester, page_address(28'h154), 1));
    wait_drained();
    check_log("unsupported kinds with data");
    check_credits_home();
  endtask

  // Regions whose base is one page above the limit, in all 32 slots of context 12. Every slot gets
  // limits ending in 01, 00 and 10, then a round where the carry into base runs through more bits.
  task automatic inverted_regions();
    logic [15:0] owner;
    int limits [32];
    owner = requester_id(6, 3, 2);
    set_stream(owner, 1, 12);
    for (int round = 0; round < 4; round++) begin
      for (int r = 0; r < 32; r++) begin
        int low;
        case (round)
          0: low = 1;
          1: low = 0;
          2: low = 2;
          default: low = (r < 16) ? r : (1 << (r - 15)) - 1;
        endcase
        limits[r] = 28'h10_0000 + 28'h1_0000 * r + 28'h4000 + 4 * round + low;
      end
      if (round == 3) begin
        limits[30] = 28'h7FF_FFFF;
        limits[31] = 28'hFFF_FFFE;
      end
      for (int group = 0; group < 8; group++) begin
        for (int e = 0; e < 4; e++) stage(e, limits[4 * group + e] + 1, limits[4 * group + e], 1, 1);
        commit(12, group, 4'hF);
      end
      cycles(10);

      // base page, limit page and across both
      for (int r = 0; r < 32; r++) begin
        int limit;
        int base;
        limit = limits[r];
        base = limit + 1;
        send(request(((r + round) % 2 == 0) ? KIND_READ : KIND_WRITE, owner, page_address(base), 16));
        send(request(((r + round) % 2 == 0) ? KIND_WRITE : KIND_READ, owner, page_address(limit, 12'hF00), 16));
        case ((r + round) % 3)
          0: send(request(KIND_READ, owner, page_address(limit, 12'hFC0), 32));
          1: send(request(KIND_WRITE, owner, page_address(limit, 12'hFC0), 32));
          default: send(request(KIND_ATOMIC, owner, page_address(limit, 12'hFFC), 2));
        endcase
      end
      wait_drained();
      check_log($sformatf("inverted regions, round %0d", round));
    end

    // inverted slots beside a normal region, which must still pass
    set_region(12, 0, 28'h80_0000, 28'h80_00FF, 1, 1);
    cycles(10);
    for (int r = 1; r < 32; r += 5) begin
      send(request(KIND_READ, owner, page_address(28'h80_0010), 4));
      send(request(KIND_READ, owner, page_address(limits[r], 12'hFF0), 8));
      send(request(KIND_WRITE, owner, page_address(28'h80_0020), 48));
      send(request(KIND_WRITE, owner, page_address(limits[r] + 1), 48));
    end
    wait_drained();
    check_log("inverted regions beside a normal one");
  endtask

  // ordering under stalled tx credits

  task automatic random_traffic(int count, logic [15:0] requester, int max_beats = 4);
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 45) send(request(KIND_WRITE, requester, page_address($urandom_range(1000), 4 * $urandom_range(1023)), 1 + $urandom_range(16 * max_beats - 1)));
      else if (pick < 70) send(request(KIND_READ, requester, page_address($urandom_range(1000)), 1 + $urandom_range(255)));
      else if (pick < 75) send(request(KIND_ATOMIC, requester, page_address($urandom_range(1000)), 1));
      else if (pick < 88) send(completion(1 + $urandom_range(16 * max_beats - 1), 1));
      else send(completion(1, 0));
    end
  endtask

  // Posted writes of 3 to 8 beats and of 64, each followed by 0 to 8 headers without data that
  // go out beside its beats, then a one-beat write.
  task automatic multi_beat_writes();
    int sizes [7];
    sizes = '{3, 4, 5, 6, 7, 8, 64};
    for (int pass = 0; pass < 3; pass++) begin
      rx_beat_gap_percent = (pass == 0) ? 0 : 20 * pass;
      foreach (sizes[s]) begin
        for (int companions = 0; companions <= 8 && companions < sizes[s] + 2; companions++) begin
          int length;
          length = (sizes[s] == 64) ? 0 : 16 * sizes[s] - ((companions + pass) % 16);
          send(request(KIND_WRITE, main_requester, page_address(500 + s, 64 * companions), length));
          for (int k = 0; k < companions; k++) begin
            if (k % 3 == 2) send(completion(0, 0));
            else send(request(KIND_READ, main_requester, page_address(600 + k), 1 + 4 * k));
          end
          if (companions % 3 == 1) send(request(KIND_WRITE, main_requester, page_address(28'h10_0000 + s), 16 * sizes[s] - 3));
          send(request(KIND_WRITE, main_requester, page_address(700 + s, 4 * companions), 1 + companions));
        end
      end
      wait_drained();
      check_credits_home();
    end
    rx_beat_gap_percent = 0;
    check_log("multi-beat writes");
  endtask

  task automatic test_ordering();
    int count;
    program_basic();
    cycles(40);
    multi_beat_writes();

    // posted writes pass stalled non-posted requests and completions
    tx_grant_stall[CLASS_NONPOSTED] = 1;
    tx_grant_stall[CLASS_COMPLETION] = 1;
    count = tx_held_header[CLASS_NONPOSTED] + 6;
    for (int i = 0; i < count; i++) send(request(KIND_READ, main_requester, page_address(100 + i), 16));
    count = tx_held_header[CLASS_COMPLETION] + 4;
    if (count < tx_held_data[CLASS_COMPLETION] / 4 + 4) count = tx_held_data[CLASS_COMPLETION] / 4 + 4;
    for (int i = 0; i < count; i++) send(completion(64, 1));
    wait_sent();
    cycles(200);
    if (definite_in_class(CLASS_NONPOSTED) == 0 || definite_in_class(CLASS_COMPLETION) == 0)
      fail("ordering: stalled credits held back no non-posted request or completion");
    for (int i = 0; i < 40; i++) send(request(KIND_WRITE, main_requester, page_address(200 + i), 16 * (1 + i % 3)));
    wait_sent();
    wait_class_left(CLASS_POSTED, 2000, "posted writes behind stalled non-posted and completion TLPs");
    tx_grant_stall[CLASS_NONPOSTED] = 0;
    tx_grant_stall[CLASS_COMPLETION] = 0;
    wait_drained();

    // reads and completions wait for stalled posted writes
    tx_grant_stall[CLASS_POSTED] = 1;
    count = tx_held_header[CLASS_POSTED] + 4;
    if (count < tx_held_data[CLASS_POSTED] / 8 + 4) count = tx_held_data[CLASS_POSTED] / 8 + 4;
    for (int i = 0; i < count; i++) send(request(KIND_WRITE, main_requester, page_address(300 + i), 128));
    for (int i = 0; i < 8; i++) send(request(KIND_READ, main_requester, page_address(400 + i), 4));
    for (int i = 0; i < 4; i++) send(completion(32, 1));
    send(completion(1, 0));
    wait_sent();
    cycles(300);
    if (definite_in_class(CLASS_POSTED) == 0) fail("ordering: stalled credits held back no posted write");
    tx_grant_stall[CLASS_POSTED] = 0;
    wait_drained();

    // each class stalled in turn under mixed traffic
    for (int round = 0; round < 6; round++) begin
      random_traffic(120, main_requester);
      for (int step = 0; step < 12; step++) begin
        for (int c = 0; c < 3; c++) tx_grant_stall[c] = ($urandom_range(99) < 40);
        if (step % 4 == 0) tx_grant_stall[round % 3] = 1;
        cycles(25);
      end
      for (int c = 0; c < 3; c++) tx_grant_stall[c] = 0;
    end
    wait_drained();
    check_credits_home();

    // R4, S3: the bridge stays stalled through a core reset and then grants only free space
    for (int c = 0; c < 3; c++) tx_drain_stall[c] = 1;
    random_traffic(80, main_requester, 16);
    while (!(rx_current != null && tx_current != null) && send_queue.size() > 0) @(negedge core_clk);
    core_reset();
    wait_active();
    program_basic();
    random_traffic(200, main_requester);
    cycles(400);
    for (int c = 0; c < 3; c++) tx_drain_stall[c] = 0;
    wait_drained();
    check_credits_home();
  endtask

  // table programming while traffic runs

  task automatic test_tables();
    logic [15:0] mover;
    logic [15:0] holder;
    logic [15:0] streamer;
    int new_seen;
    bit mixed;
    int commit_cycle;
    int sync_write_cycle;
    tlp_entry held [$];
    logic [31:0] data;
    logic [1:0] response;
    int response_cycle;
    int last_leave;
    bit sync_done;

    program_basic();
    mover = requester_id(2, 1, 1);
    holder = requester_id(2, 5, 0);
    streamer = requester_id(2, 6, 0);
    set_stream(mover, 1, 2);
    set_stream(holder, 1, 6);
    set_stream(streamer, 1, 8);
    set_region(2, 4, 28'h5000, 28'h50FF, 1, 1);
    set_region(2, 5, 28'h1000, 28'h10FF, 1, 0);
    set_region(6, 0, 28'h7000, 28'h70FF, 1, 1);
    set_region(8, 0, 28'h0, 28'hF_FFFF, 1, 1);
    cycles(20);

    // R10: an entry moved by staging and one commit, looked up every cycle
    for (int move = 0; move < 4; move++) begin
      int old_base;
      int new_base;
      old_base = (move % 2 == 0) ? 28'h1000 : 28'h3000;
      new_base = (move % 2 == 0) ? 28'h3000 : 28'h1000;
      record_departures = 1;
      departures.delete();
      departure_abort.delete();
      for (int i = 0; i < 400; i++) begin
        case (i % 4)
          0: send(request(KIND_READ, mover, page_address(old_base + 28'h80), 1));
          1: send(request(KIND_READ, mover, page_address(new_base + 28'h80), 1));
          2: send(request(KIND_READ, mover, page_address(28'h2000), 1));
          default: send(request(KIND_READ, mover, page_address(28'h5000), 1));
        endcase
      end
      cycles(60);
      stage(1, new_base, new_base + 28'hFF, 1, 0);
      commit(2, 1, 4'b0010);
      wait_drained();
      record_departures = 0;
      new_seen = 0;
      mixed = 0;
      foreach (departures[i]) begin
        logic [27:0] page;
        int state;
        page = departures[i].info.first_page;
        state = -1;
        if (page == 28'h2000 && !departure_abort[i]) mixed = 1;
        if (page == old_base + 28'h80) state = departure_abort[i] ? 1 : 0;
        if (page == new_base + 28'h80) state = departure_abort[i] ? 0 : 1;
        if (state == 1) new_seen = 1;
        if (state == 0 && new_seen) mixed = 1;
      end
      // R10: a lookup never sees half of the move
      if (mixed) fail($sformatf("R10: a lookup saw a mix of the old and new entry in move %0d", move));
      if (!new_seen) fail($sformatf("R10: the new entry never applied in move %0d", move));
    end

    clear_records();

    // R7: revoke a region while passed writes are held by tx credits
    tx_grant_stall[CLASS_POSTED] = 1;
    begin
      int count;
      count = tx_held_header[CLASS_POSTED] + 6;
      if (count < tx_held_data[CLASS_POSTED] / 8 + 6) count = tx_held_data[CLASS_POSTED] / 8 + 6;
      for (int i = 0; i < count; i++) begin
        tlp_entry item;
        item = request(KIND_WRITE, holder, page_address(28'h7000 + i), 128);
        held.push_back(item);
        send(item);
      end
    end
    wait_sent();
    cycles(320);
    if (definite_in_class(CLASS_POSTED) == 0) fail("R7: no passed write is held by the stalled credits");
    set_region(6, 0, 28'h7000, 28'h70FF, 0, 0);
    reg_write(ADDRESS_SYNC, 32'h1);
    sync_write_cycle = b_first_cycle;
    for (int i = 0; i < 4; i++) send(request(KIND_WRITE, holder, page_address(28'h7001), 16));
    for (int i = 0; i < 6; i++) begin
      reg_read(ADDRESS_SYNC, data);
      if (!data[0]) fail("R7: SYNC reads 0 while checked writes are held inside");
      reg_expect(ADDRESS_STATUS, 32'h3, 32'h3);
    end
    tx_grant_stall[CLASS_POSTED] = 0;
    sync_done = 0;
    for (int i = 0; i < 400 && !sync_done; i++) begin
      reg_access(ADDRESS_SYNC, data, response, response_cycle, OKAY);
      if (!data[0]) begin
        sync_done = 1;
        foreach (held[k]) begin
          // R7: SYNC clears only after every request checked before it left
          if (held[k].arrival_cycle <= sync_write_cycle - 4 && (!held[k].left || held[k].leave_cycle >= response_cycle))
            fail($sformatf("R7: SYNC read 0 at cycle %0d before held write %0d left", response_cycle, k));
        end
      end
    end
    if (!sync_done) fail("R7: SYNC never read 0");
    wait_drained();
    reg_expect(ADDRESS_STATUS, 32'h1, 32'h3);

    // R3: table writes while posted writes run at full rate
    for (int i = 0; i < 1200; i++) begin
      if (i % 10 == 9) send(request(KIND_READ, streamer, page_address(i), 16));
      else send(request(KIND_WRITE, streamer, page_address(i), 16));
    end
    for (int i = 0; i < 30; i++) begin
      case (i % 6)
        0: set_stream(requester_id(5, i % 32, 1), 1, 9);
        1: set_region(9 + i % 4, i % 32, 28'h100 * i, 28'h100 * i + 28'hF, 1, i % 2);
        2: reg_read(ADDRESS_REGION + 16'(16'h200 * 3), data);
        3: reg_read(ADDRESS_STREAM + 16'(4 * streamer[7:0]), data);
        4: reg_write(ADDRESS_SYNC, 32'h1);
        default: commit(10, i % 8, 4'hF);
      endcase
    end
    wait_drained();
    check_credits_home();
  endtask

  // error injection

  task automatic clear_counters();
    reg_write(ADDRESS_ECC_CORRECTED, 32'h0);
    reg_write(ADDRESS_ECC_UNCORRECTED, 32'h0);
  endtask

  task automatic expect_counters(int corrected, int uncorrected, string label, bit at_least = 0);
    logic [31:0] seen_corrected;
    logic [31:0] seen_uncorrected;
    reg_read(ADDRESS_ECC_CORRECTED, seen_corrected);
    reg_read(ADDRESS_ECC_UNCORRECTED, seen_uncorrected);
    if (at_least) begin
      if (seen_corrected[15:0] < corrected || seen_uncorrected[15:0] < uncorrected)
        fail($sformatf("%s: ECC counters %0d and %0d, expected at least %0d and %0d", label, seen_corrected[15:0], seen_uncorrected[15:0], corrected, uncorrected));
    end else if (seen_corrected[15:0] != corrected || seen_uncorrected[15:0] != uncorrected) begin
      fail($sformatf("%s: ECC counters %0d and %0d, expected %0d and %0d", label, seen_corrected[15:0], seen_uncorrected[15:0], corrected, uncorrected));
    end
  endtask

  task automatic stage_group(int group);
    for (int e = 0; e < 4; e++) stage(e, 28'h1000 * group + 28'h100 * e, 28'h1000 * group + 28'h100 * e + 28'h7F, 1, (e != 3));
  endtask

  task automatic expect_region(int context_id, int region, int base, int limit, bit read, bit write, logic [1:0] flags);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDRESS_REGION + 16'(16'h200 * context_id + 8 * region), low);
    reg_read(ADDRESS_REGION + 16'(16'h200 * context_id + 8 * region + 4), high);
    if (flags == 2'b10) begin
      if (low != 32'h8000_0000) fail($sformatf("REGION %0d.%0d low reads %h with an uncorrectable word", context_id, region, low));
    end else if (low != {flags, write, read, base[27:0]} || high[27:0] != limit[27:0]) begin
      fail($sformatf("REGION %0d.%0d reads %h %h, expected base %h limit %h enables %0d%0d flags %b", context_id, region, low, high, base, limit, read, write, flags));
    end
  endtask

  task automatic test_ecc();
    logic [15:0] user;
    logic [15:0] single_stream;
    logic [15:0] double_stream;
    logic [15:0] group_user;
    logic [15:0] repair_user;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int hits;

    program_basic();
    user = main_requester;
    single_stream = requester_id(6, 11, 0);
    double_stream = requester_id(6, 12, 0);
    group_user = requester_id(6, 13, 0);
    repair_user = requester_id(6, 14, 0);
    set_stream(group_user, 1, 10);
    set_stream(repair_user, 1, 11);
    cycles(20);
    clear_counters();

    // stream table, target 0
    arm_injection(0, 3, 0);
    set_stream(single_stream, 1, 1);
    reg_expect(ADDRESS_ERR_INJECT, 32'h0, 32'h8000_0000);
    reg_expect(ADDRESS_STREAM + 16'(4 * single_stream[7:0]), {2'b01, 8'd0, 6'd1, 8'd6, 7'd0, 1'b1});
    expect_counters(1, 0, "stream single error read");
    send(request(KIND_READ, single_stream, page_address(28'h10), 1));
    wait_drained();
    clear_counters();
    arm_injection(0, 12, 1);
    set_stream(double_stream, 1, 1);
    reg_expect(ADDRESS_STREAM + 16'(4 * double_stream[7:0]), 32'h8000_0000);
    expect_counters(0, 1, "stream double error read");
    send(request(KIND_READ, double_stream, page_address(28'h10), 1));
    send(request(KIND_WRITE, double_stream, page_address(28'h10), 16));
    wait_drained();

    // region tables, targets 1 to 8
    for (int group = 0; group < 8; group++) begin
      stage_group(group);
      arm_injection(1 + group, 20 + 25 * group, 0);
      commit(10, group, 4'hF);
      clear_counters();
      expect_region(10, 4 * group + 1, 28'h1000 * group + 28'h100, 28'h1000 * group + 28'h17F, 1, 1, 2'b01);
      expect_counters(2, 0, $sformatf("region group %0d single error", group), 1);
    end
    for (int group = 0; group < 8; group++) begin
      send(request(KIND_READ, group_user, page_address(28'h1000 * group + 28'h110), 4));
      send(request(KIND_WRITE, group_user, page_address(28'h1000 * group + 28'h310), 16));
      send(request(KIND_READ, group_user, page_address(28'h1000 * group + 28'h200), 4));
    end
    wait_drained();
    expect_counters(8, 0, "lookups through corrected region words", 1);

    // R6: double error, refused partial commit, whole-word repair
    stage_group(2);
    commit(11, 2, 4'hF);
    arm_injection(3, 100, 1);
    commit(11, 2, 4'hF);
    clear_counters();
    expect_region(11, 9, 0, 0, 0, 0, 2'b10);
    expect_counters(0, 1, "R6 uncorrectable word read", 1);
    send(request(KIND_READ, repair_user, page_address(28'h2110), 1));
    send(request(KIND_WRITE, repair_user, page_address(28'h2110), 16));
    wait_drained();
    stage(0, 28'h2000, 28'h2FFF, 1, 1);
    commit(11, 2, 4'b0001, SLVERR);
    expect_region(11, 8, 0, 0, 0, 0, 2'b10);
    send(request(KIND_READ, repair_user, page_address(28'h2110), 1));
    wait_drained();
    stage_group(2);
    commit(11, 2, 4'hF);
    expect_region(11, 9, 28'h2100, 28'h217F, 1, 1, 2'b00);
    send(request(KIND_READ, repair_user, page_address(28'h2110), 1));
    send(request(KIND_WRITE, repair_user, page_address(28'h2110), 16));
    wait_drained();
    check_log("stream and region errors");

    // buffer data and check bits, targets 9 to 18
    for (int target = 9; target <= 18; target++) begin
      bit double_bit;
      int bit_index;
      double_bit = (target % 2 == 0);
      bit_index = (target <= 16) ? 9 + 13 * (target - 9) : 2 + 8 * (target - 17) + 16 * (target % 3);
      clear_counters();
      hits = inject_hits;
      arm_injection(target, bit_index, double_bit);
      send(request(KIND_WRITE, user, page_address(28'h40 + target), 32));
      send(request(KIND_WRITE, user, page_address(28'h41 + target), 32));
      send(request(KIND_WRITE, user, page_address(28'h42 + target), 32));
      wait_drained();
      cycles(10);
      if (inject_hits != hits + 1) fail($sformatf("injection into target %0d did not show in exactly one beat", target));
      reg_expect(ADDRESS_ERR_INJECT, 32'h0, 32'h8000_0000);
      expect_counters(double_bit ? 0 : 1, double_bit ? 1 : 0, $sformatf("buffer target %0d", target));
    end
    check_log("buffer errors");

    // fault log, target 19
    clear_counters();
    arm_injection(19, 5, 0);
    send(request(KIND_READ, user, page_address(28'h200_0000), 1));
    wait_drained();
    cycles(20);
    check_log("log single error");
    expect_counters(1, 0, "log record with a single error", 1);
    clear_counters();
    arm_injection(19, 3, 1);
    send(request(KIND_READ, user, page_address(28'h200_0000), 1));
    wait_drained();
    cycles(20);
    reg_read(ADDRESS_FAULT_HEAD_LO, low);
    reg_read(ADDRESS_FAULT_HEAD_HI, high);
    if (low != {4'(FAULT_NO_REGION), 28'h200_0018} || high[31] != 1'b1 || high[15:0] != user)
      fail($sformatf("log record stored with a double error reads %h %h", low, high));
    expect_counters(0, 1, "log record with a double error", 1);
    board.records.delete();
    reg_expect(ADDRESS_IRQ_STATUS, 32'hD, 32'hD);

    // counters saturate in 16 bits and a write clears them
    reg_write(ADDRESS_ECC_CORRECTED, 32'h0);
    reg_expect(ADDRESS_ECC_CORRECTED, 32'h0);
    check_credits_home();
  endtask

  // fault-log overflow with colliding records

  task automatic pop_and_match(ref int popped, input bit strict);
    record_t seen;
    bit valid;
    read_record(seen, valid);
    if (!valid) return;
    popped++;
    if (!strict) return;
    if (!match_record(seen)) fail($sformatf("R12: record type %0d requester %h read during the burst matches no expected record", seen.fault, seen.requester));
  endtask

  task automatic test_faultlog();
    logic [15:0] blocked;
    logic [31:0] count;
    logic [31:0] lost;
    int popped;
    int generated;
    int refused;

    program_basic(12);
    blocked = main_requester;
    stage_group(0);
    commit(13, 0, 4'hF);
    arm_injection(1, 50, 1);
    commit(13, 0, 4'hF);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3);
    reg_write(ADDRESS_FAULT_LOST, 32'h0);
    clear_records();
    cycles(20);

    // R12: lookup, egress and commit records meet while the log has room
    popped = 0;
    arm_injection(9, 20, 1);
    for (int i = 0; i < 60; i++) begin
      if (i < 2) send(request(KIND_WRITE, blocked, page_address(28'h150), 32));
      else send(request(KIND_WRITE, blocked, page_address(28'h10_0500), 16));
    end
    fork
      begin
        stage(1, 28'h10, 28'h20, 1, 1);
        commit(13, 0, 4'b0010, SLVERR);
      end
      begin
        for (int i = 0; i < 4; i++) pop_and_match(popped, 1);
      end
    join
    wait_drained();
    cycles(30);
    reg_expect(ADDRESS_FAULT_LOST, 32'h0);
    check_log("R12 collisions with room");
    if (inject_hits != 1) fail("R12: the poisoned beat did not leave");

    // R12: overflow, every record kept or counted as lost
    popped = 0;
    refused = 0;
    arm_injection(10, 30, 1);
    for (int i = 0; i < 300; i++) begin
      if (i < 2) send(request(KIND_WRITE, blocked, page_address(28'h150), 32));
      else send(request(KIND_WRITE, blocked, page_address(28'h10_0500), 16));
    end
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          commit(13, 0, 4'b0100, SLVERR);
          refused++;
        end
      end
      begin
        for (int i = 0; i < 8; i++) pop_and_match(popped, 0);
      end
    join
    wait_drained();
    check_credits_home();
    cycles(30);
    generated = 298 + 1 + refused;
    reg_read(ADDRESS_FAULT_COUNT, count);
    reg_read(ADDRESS_FAULT_LOST, lost);
    $display("overflow: %0d generated, %0d read, %0d in the log, %0d lost", generated, popped, count[7:0], lost[15:0]);
    // R12: a record that found the queue or log full is counted
    if (popped + int'(count[7:0]) + int'(lost[15:0]) != generated)
      fail($sformatf("R12: %0d read + %0d logged + %0d lost differs from %0d records", popped, count[7:0], lost[15:0], generated));
    if (lost[15:0] == 0) fail("R12: the log overflowed without FAULT_LOST");
    if (count[7:0] != 128) fail($sformatf("log holds %0d records after the overflow, expected 128", count[7:0]));
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3, 32'h3);
    if (!cfg_irq) fail("cfg_irq is 0 with records logged and lost");
    popped = 0;
    for (int i = 0; i < 130; i++) pop_and_match(popped, 0);
    if (popped != int'(count[7:0])) fail($sformatf("read %0d records out of a log of %0d", popped, count[7:0]));
    reg_expect(ADDRESS_FAULT_COUNT, 32'h0);
    reg_write(ADDRESS_FAULT_LOST, 32'h0);
    reg_expect(ADDRESS_FAULT_LOST, 32'h0);
    board.records.delete();
    other_records.delete();
    check_credits_home();
  endtask

  // resets

  task automatic check_core_cleared(string label);
    logic [31:0] data;
    reg_expect(ADDRESS_CTRL, 32'h0);
    reg_expect(ADDRESS_ERR_INJECT, 32'h0);
    reg_expect(ADDRESS_FAULT_LOST, 32'h0);
    reg_expect(ADDRESS_ECC_CORRECTED, 32'h0);
    reg_expect(ADDRESS_ECC_UNCORRECTED, 32'h0);
    reg_expect(ADDRESS_STREAM + 16'(4 * main_requester[7:0]), 32'h0);
    reg_expect(ADDRESS_REGION + 16'(16'h200 * 1), 32'h0);
    reg_expect(ADDRESS_REGION + 16'(16'h200 * 1 + 4), 32'h0);
    reg_expect(ADDRESS_STATUS, 32'h1, 32'h1);
  endtask

  // R11: a core access in the first cycle after the pin rises is refused
  task automatic access_after_core_reset();
    logic [31:0] data;
    reg_read(ADDRESS_CTRL, data, SLVERR);
    reg_write(ADDRESS_CTRL, 32'h1, SLVERR);
    reg_read(ADDRESS_FAULT_HEAD_HI, data, SLVERR);
    reg_expect(ADDRESS_ID, 32'h494D_5055);
    reg_expect(ADDRESS_STATUS, 32'h0, 32'h1);
  endtask

  task automatic traffic_after_active();
    send(request(KIND_WRITE, main_requester, page_address(28'h10), 16));
    send(request(KIND_READ, main_requester, page_address(28'h10), 1));
    send(completion(16, 1));
  endtask

  task automatic core_reset_in_traffic(int length);
    logic [31:0] data;
    random_traffic(150, main_requester, 16);
    cycles(40 + $urandom_range(80));
    while (!(rx_current != null && tx_current != null) && send_queue.size() > 0) @(negedge core_clk);
    @(negedge core_clk);
    assert_core_reset();
    fork
      cycles(length);
      begin
        // R11: an access that meets a core reset is refused
        cycles(4);
        reg_read(ADDRESS_CTRL, data, SLVERR);
      end
    join_any
    release_core_reset();
    access_after_core_reset();
    traffic_after_active();
    wait_active();
    reg_expect(ADDRESS_CTRL, 32'h0);
    wait_drained();
    check_log("DISABLED after a core reset");
    check_core_cleared("core reset");
    check_credits_home();
    program_basic();
  endtask

  task automatic test_reset_core();
    program_basic();
    cycles(20);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h5);
    stage(2, 28'h123, 28'h456, 1, 0);
    arm_injection(0, 7, 0);
    core_reset_in_traffic(RESET_CYCLES);
    reg_expect(ADDRESS_IRQ_ENABLE, 32'h5);
    reg_expect(ADDRESS_STAGE + 16'd16, 32'h1000_0123);
    reg_expect(ADDRESS_STAGE + 16'd20, 32'h0000_0456);
    for (int round = 0; round < 3; round++) core_reset_in_traffic(RESET_CYCLES + $urandom_range(3));
  endtask

  task automatic test_reset_cfg();
    program_basic();
    cycles(20);
    for (int round = 0; round < 3; round++) begin
      reg_write(ADDRESS_IRQ_ENABLE, 32'h1);
      stage(1, 28'h55, 28'h66, 0, 1);
      random_traffic(200, main_requester, 4);
      cycles(50 + $urandom_range(60));
      fork
        reg_write(ADDRESS_IRQ_ENABLE, 32'h3, ANY_RESPONSE);
        begin
          cycles(round + 1);
          assert_cfg_reset();
          cycles(RESET_CYCLES + round);
          if (cfg_irq) fail("cfg_irq is 1 during a configuration reset");
          release_cfg_reset();
        end
      join
      reg_expect(ADDRESS_ID, 32'h494D_5055);
      reg_expect(ADDRESS_IRQ_ENABLE, 32'h0);
      reg_expect(ADDRESS_IRQ_STATUS, 32'h0);
      reg_expect(ADDRESS_STAGE + 16'd8, 32'h0);
      reg_expect(ADDRESS_STAGE + 16'd12, 32'h0);
      reg_expect(ADDRESS_CTRL, 32'h1);
      reg_expect(ADDRESS_STREAM + 16'(4 * main_requester[7:0]), {10'd0, 6'd1, main_requester[15:8], 7'd0, 1'b1});
      wait_drained();
      check_credits_home();
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] data;

    program_basic();
    cycles(20);

    // both resets together, in each order
    for (int order = 0; order < 3; order++) begin
      random_traffic(150, main_requester, 4);
      cycles(60 + $urandom_range(40));
      fork
        begin
          if (order == 1) cycles(3);
          @(negedge core_clk);
          assert_core_reset();
          cycles(RESET_CYCLES);
          release_core_reset();
        end
        begin
          if (order == 2) cycles(5);
          @(negedge core_clk);
          assert_cfg_reset();
          cycles(RESET_CYCLES);
          release_cfg_reset();
        end
      join
      reg_expect(ADDRESS_ID, 32'h494D_5055);
      reg_read(ADDRESS_CTRL, data, SLVERR);
      traffic_after_active();
      wait_active();
      wait_drained();
      check_log("DISABLED after both resets");
      check_core_cleared("both resets");
      reg_expect(ADDRESS_IRQ_ENABLE, 32'h0);
      check_credits_home();
      program_basic();
    end

    // a core reset in every cycle of an access between the clocks
    for (int offset = 0; offset < 14; offset++) begin
      fork
        begin
          case (offset % 4)
            0: reg_write(ADDRESS_CTRL, 32'h0, ANY_RESPONSE);
            1: reg_read(ADDRESS_CTRL, data, ANY_RESPONSE);
            2: reg_write(ADDRESS_STREAM + 16'd40, 32'h0001_0301, ANY_RESPONSE);
            default: reg_read(ADDRESS_FAULT_HEAD_HI, data, ANY_RESPONSE);
          endcase
        end
        begin
          cycles(offset);
          assert_core_reset();
          cycles(RESET_CYCLES);
          release_core_reset();
        end
      join
      if (axi_writes_open != 0 || axi_reads_open != 0) fail("an access across a core reset got no response");
      cycles(4);
      if (b_responses.size() != 0 || r_responses.size() != 0) fail("an access across a core reset got two responses");
      wait_active();
      check_core_cleared("core reset during an access");
      program_basic();
    end

    // from a random state, overlapping in any order
    for (int round = 0; round < 3; round++) begin
      random_traffic(120, main_requester, 8);
      cycles($urandom_range(120));
      fork
        begin
          cycles($urandom_range(6));
          core_reset(RESET_CYCLES + $urandom_range(3));
        end
        begin
          cycles($urandom_range(6));
          cfg_reset(RESET_CYCLES + $urandom_range(4));
        end
      join
      wait_active();
      wait_drained();
      check_core_cleared("random reset");
      check_credits_home();
      program_basic();
    end
  endtask

  // AXI slave

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    int response_cycle;
    logic [15:0] unmapped [$];
    int writes;
    int reads;

    // S2: exactly one response per access with bready and rready held at 1
    program_basic();
    for (int i = 0; i < 60; i++) begin
      case ($urandom_range(5))
        0: reg_expect(ADDRESS_ID, 32'h494D_5055);
        1: reg_write(ADDRESS_IRQ_ENABLE, 32'(i % 16));
        2: reg_read(ADDRESS_STATUS, data);
        3: reg_write(ADDRESS_SYNC, 32'h1);
        4: reg_read(ADDRESS_FAULT_COUNT, data);
        default: set_stream(requester_id(7, i % 32, 3), 1, i % 64);
      endcase
    end
    cycles(8);
    if (b_responses.size() != 0 || r_responses.size() != 0) fail("S2: extra AXI responses");

    // a write and a read at the same time
    for (int i = 0; i < 10; i++) begin
      fork
        reg_write(ADDRESS_STAGE + 16'(8 * (i % 4)), 32'(i));
        reg_expect(ADDRESS_ID, 32'h494D_5055);
      join
    end

    // responses held back by bready and rready
    for (int i = 0; i < 6; i++) begin
      hold_bready_low = 1;
      hold_rready_low = 1;
      fork
        reg_write(ADDRESS_IRQ_ENABLE, 32'h2);
        reg_expect(ADDRESS_CTRL, 32'h1);
        begin
          cycles(10 + 4 * i);
          hold_bready_low = 0;
          cycles(3);
          hold_rready_low = 0;
        end
      join
    end
    cycles(8);
    if (b_responses.size() != 0 || r_responses.size() != 0) fail("extra AXI responses after held bready");

    // write strobes other than 4'hF
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1);
    reg_write(ADDRESS_IRQ_ENABLE, 32'hF, SLVERR, 4'h7);
    reg_expect(ADDRESS_IRQ_ENABLE, 32'h1);
    reg_write(ADDRESS_CTRL, 32'h0, SLVERR, 4'h1);
    reg_expect(ADDRESS_CTRL, 32'h1);
    reg_write(ADDRESS_STREAM + 16'(4 * main_requester[7:0]), 32'h0, SLVERR, 4'hE);
    reg_expect(ADDRESS_STREAM + 16'(4 * main_requester[7:0]), {10'd0, 6'd1, main_requester[15:8], 7'd0, 1'b1});
    reg_write(ADDRESS_STAGE, 32'h5, SLVERR, 4'h0);
    reg_write(ADDRESS_COMMIT, 32'h000F_0001, SLVERR, 4'h3);

    // unmapped addresses
    unmapped = '{16'h0038, 16'h003C, 16'h0064, 16'h0080, 16'h0100, 16'h03FC, 16'h0800, 16'h2000, 16'h3FFC, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end

    // reserved bits read 0
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_CTRL, 32'h1);
    reg_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_IRQ_ENABLE, 32'hF);
    reg_write(ADDRESS_STAGE, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_STAGE, 32'h3FFF_FFFF);
    reg_write(ADDRESS_STAGE + 16'd4, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_STAGE + 16'd4, 32'h0FFF_FFFF);
    reg_write(ADDRESS_STREAM + 16'd8, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_STREAM + 16'd8, 32'h003F_FF01);
    reg_write(ADDRESS_ERR_INJECT, 32'h7F7F_FF13);
    reg_expect(ADDRESS_ERR_INJECT, 32'h007F_0113);
    reg_write(ADDRESS_ERR_INJECT, 32'h0);
    reg_expect(ADDRESS_BUILD, 32'(lanes));
    reg_write(ADDRESS_CTRL, 32'h1);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // awaddr and araddr bits 1:0 are ignored
    reg_write(ADDRESS_IRQ_ENABLE + 16'd3, 32'h6);
    reg_expect(ADDRESS_IRQ_ENABLE + 16'd2, 32'h6);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // accesses during traffic
    random_traffic(300, main_requester);
    for (int i = 0; i < 20; i++) begin
      reg_read(ADDRESS_STATUS, data);
      reg_write(ADDRESS_SYNC, 32'h1);
      reg_read(ADDRESS_STREAM + 16'(4 * main_requester[7:0]), data);
    end
    wait_drained();
    check_credits_home();
    if (axi_writes_open != 0 || axi_reads_open != 0) fail("open AXI accesses at the end");
  endtask

  // mixed random traffic against the model

  task automatic test_mixed();
    int seed;
    logic [15:0] requesters [8];
    bit done;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    enable_protection();
    for (int r = 0; r < 8; r++) begin
      requesters[r] = requester_id(8 + r % 2, 10 + r, r % 8);
      if (r < 6) set_stream(requesters[r], 1, 20 + r % 4);
      else if (r == 6) reg_write(ADDRESS_STREAM + 16'(4 * requesters[r][7:0]), {10'd0, 6'd20, 8'd99, 7'd0, 1'b1});
    end
    for (int c = 20; c < 24; c++) begin
      for (int r = 0; r < 8; r++) begin
        int base;
        base = $urandom_range(60) * 16;
        set_region(c, $urandom_range(31), base, base + $urandom_range(40), $urandom_range(3) != 0, $urandom_range(3) != 0);
      end
    end
    rx_gap_percent = $urandom_range(20);
    for (int i = 0; i < 1200; i++) begin
      int pick;
      logic [15:0] who;
      int page;
      who = requesters[$urandom_range(7)];
      page = $urandom_range(1023);
      pick = $urandom_range(99);
      if (pick < 38) send(request(KIND_WRITE, who, page_address(page, 4 * $urandom_range(1023)), ($urandom_range(30) == 0) ? 0 : 1 + $urandom_range(127)));
      else if (pick < 60) send(request(KIND_READ, who, page_address(page, 4 * $urandom_range(1023)), $urandom_range(1023)));
      else if (pick < 66) send(request(KIND_ATOMIC, who, page_address(page), 1 << $urandom_range(2)));
      else if (pick < 82) send(completion($urandom_range(127), $urandom_range(3) != 0));
      else if (pick < 85) send(request(KIND_MESSAGE, who, 64'h0, $urandom_range(1) * 16));
      else if (pick < 87) send(request(KIND_OTHER, who, page_address(page), 1));
      else if (pick < 90) send(request(KIND_READ, who, {20'h0_0001, 44'(page) << 12}, 1));
      else send(request(KIND_WRITE, who, page_address(page), 16));
    end
    done = 0;
    fork
      begin
        wait_sent(60000);
        done = 1;
      end
      begin
        while (!done) begin
          for (int c = 0; c < 3; c++) tx_grant_stall[c] = ($urandom_range(99) < 25);
          cycles(20 + $urandom_range(30));
        end
        for (int c = 0; c < 3; c++) tx_grant_stall[c] = 0;
      end
      begin
        while (!done) begin
          int base;
          cycles(100 + $urandom_range(200));
          base = $urandom_range(60) * 16;
          case ($urandom_range(3))
            0: set_region(20 + $urandom_range(3), $urandom_range(31), base, base + $urandom_range(40), 1, $urandom_range(1));
            1: set_stream(requesters[$urandom_range(7)], $urandom_range(4) != 0, 20 + $urandom_range(3));
            2: reg_write(ADDRESS_SYNC, 32'h1);
            default: reg_expect(ADDRESS_STATUS, 32'h1, 32'h1);
          endcase
        end
      end
    join
    for (int c = 0; c < 3; c++) tx_grant_stall[c] = 0;
    wait_drained(40000);
    check_credits_home();
    $display("random traffic: %0d TLPs out, %0d aborted, worst latency %0d cycles", tx_headers_out, tx_abort_out, latency_worst);
  endtask

  // A beat with no TLP in progress breaks the ingress protocol. This case is run
  // on its own and must fail in the protocol monitor, so it is not a bench run.
  task automatic test_stray_beat();
    program_basic();
    cycles(20);
    send(request(KIND_WRITE, main_requester, page_address(28'h40), 32));
    wait_drained();
    rx_stray_beat = 1;
    cycles(4);
    send(request(KIND_WRITE, main_requester, page_address(28'h41), 32));
    send(request(KIND_READ, main_requester, page_address(28'h41), 1));
    wait_drained();
    check_credits_home();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    start_run();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "faults": test_faults();
      "ordering": test_ordering();
      "tables": test_tables();
      "ecc": test_ecc();
      "faultlog": test_faultlog();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "axi": test_axi();
      "mixed": test_mixed();
      "stray_beat": test_stray_beat();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
