// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int PATTERN_BITS = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 5.0;

  // ports
  logic         scan_clk;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;
  logic         core_rst_n;
  logic         cfg_rst_n;
  wire  [2:0]   rx_hdr_credit;
  wire  [2:0]   rx_data_credit;
  wire          rx_active;
  wire          tx_hdr_valid;
  wire  [127:0] tx_hdr;
  wire          tx_hdr_abort;
  wire          tx_data_valid;
  wire  [511:0] tx_data;
  wire  [63:0]  tx_data_ecc;
  wire          tx_data_poison;
  wire          tx_active;
  wire          cfg_awready;
  wire          cfg_wready;
  wire          cfg_bvalid;
  wire  [1:0]   cfg_bresp;
  wire          cfg_arready;
  wire          cfg_rvalid;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   cfg_rresp;
  wire          cfg_irq;

  impu dut (
    .core_clk       (scan_clk),
    .cfg_clk        (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_hdr_valid   (1'b0),
    .rx_hdr         (128'b0),
    .rx_data_valid  (1'b0),
    .rx_data        (512'b0),
    .rx_hdr_credit  (rx_hdr_credit),
    .rx_data_credit (rx_data_credit),
    .rx_active      (rx_active),
    .tx_hdr_valid   (tx_hdr_valid),
    .tx_hdr         (tx_hdr),
    .tx_hdr_abort   (tx_hdr_abort),
    .tx_data_valid  (tx_data_valid),
    .tx_data        (tx_data),
    .tx_data_ecc    (tx_data_ecc),
    .tx_data_poison (tx_data_poison),
    .tx_active      (tx_active),
    .tx_hdr_credit  (3'b0),
    .tx_data_credit (3'b0),
    .cfg_awvalid    (1'b0),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (16'b0),
    .cfg_wvalid     (1'b0),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (32'b0),
    .cfg_wstrb      (4'b0),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (1'b0),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (1'b0),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (16'b0),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (1'b0),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq)
  );

  // chain map, one line a chain: scan_out index, flops, inverted, scan_in index
  int length [CHAINS];
  bit inverted [CHAINS];
  int source [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  task automatic read_chain_map(output int longest, output int problems);
    string path;
    int file;
    int chain;
    int flops;
    int invert;
    int input_index;
    int count;

    longest = 0;
    problems = 0;
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no chain map given (+chains=FILE)");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read chain map %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d\n", chain, flops, invert, input_index);
      if (count != 4) begin
        break;
      end
      length[chain] = flops;
      inverted[chain] = invert[0];
      source[chain] = input_index;
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1 || source[index] < 0 || source[index] >= CHAINS) begin
        $display("chain %0d: no complete chain in the map", index);
        problems++;
      end else if (length[index] > longest) begin
        longest = length[index];
      end
    end
  endtask

  // stimulus
  initial begin
    int longest;
    int problems;
    int cycles;
    int failed;
    int total_checked;
    int total_flops;

    read_chain_map(longest, problems);
    if (problems != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains missing from the map", problems);
      $fatal(1);
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chain of %0d flops is longer than the bench allows", longest);
      $fatal(1);
    end

    // Every scan input gets its own random stream after a fixed head, so a
    // chain that reaches the wrong scan_out fails as surely as a cut one.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = $urandom_range(1, 0);
      end
      stream[chain][0:6] = '{1, 1, 0, 0, 1, 0, 1};
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // shift mode from an unknown state
    scan_clk = 1'b0;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_in = '0;
    #(HALF_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[source[chain]][cycle - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_PERIOD - 1.0);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      #1.0;
    end

    // results
    failed = 0;
    total_checked = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_checked += checked[chain];
      total_flops += length[chain];
      if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %2d  scan_in[%0d] to scan_out[%0d]  %4d flops  %s  FAIL  %0d of %0d bits wrong, first at cycle %0d",
                 chain, source[chain], chain, length[chain], inverted[chain] ? "inverting" : "true     ",
                 mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $display("chain %2d  scan_in[%0d] to scan_out[%0d]  %4d flops  %s  pass  %0d bits",
                 chain, source[chain], chain, length[chain], inverted[chain] ? "inverting" : "true     ",
                 checked[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains shifted wrong data", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles, %0d bits checked",
             CHAINS, total_flops, cycles, total_checked);
    $finish;
  end

endmodule
