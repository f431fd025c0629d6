// Control outputs known after both resets, from an unknown start
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD = 0.952;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  wire  [31:0]  scan_out;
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
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .scan_in        (32'b0),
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

  // cfg_clk rises on every other core_clk rising edge
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // control outputs in one vector, with their names for the log
  wire [45:0] controls = {
    rx_hdr_credit, rx_data_credit, rx_active,
    tx_hdr_valid, tx_hdr_abort, tx_data_valid, tx_data_poison, tx_active,
    cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq,
    scan_out
  };

  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(rx_hdr_credit)) names = {names, " rx_hdr_credit"};
    if ($isunknown(rx_data_credit)) names = {names, " rx_data_credit"};
    if ($isunknown(rx_active)) names = {names, " rx_active"};
    if ($isunknown(tx_hdr_valid)) names = {names, " tx_hdr_valid"};
    if ($isunknown(tx_hdr_abort)) names = {names, " tx_hdr_abort"};
    if ($isunknown(tx_data_valid)) names = {names, " tx_data_valid"};
    if ($isunknown(tx_data_poison)) names = {names, " tx_data_poison"};
    if ($isunknown(tx_active)) names = {names, " tx_active"};
    if ($isunknown(cfg_awready)) names = {names, " cfg_awready"};
    if ($isunknown(cfg_wready)) names = {names, " cfg_wready"};
    if ($isunknown(cfg_bvalid)) names = {names, " cfg_bvalid"};
    if ($isunknown(cfg_arready)) names = {names, " cfg_arready"};
    if ($isunknown(cfg_rvalid)) names = {names, " cfg_rvalid"};
    if ($isunknown(cfg_irq)) names = {names, " cfg_irq"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  initial begin
    int last_unknown;
    int active_at;
    int failures;
    int first_failure;
    string first_names;

    // Cycles are counted from the end of reset, so the reset cycles are 0
    // and below.
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    last_unknown = -RESET_CYCLES;
    for (int cycle = 1 - RESET_CYCLES; cycle <= 0; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(controls)) begin
        last_unknown = cycle;
      end
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Sampled at the falling edge, half a cycle clear of every register update.
    failures = 0;
    first_failure = -1;
    active_at = -1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(controls)) begin
        last_unknown = cycle;
        if (cycle > SETTLE_CYCLES) begin
          failures++;
          if (first_failure < 0) begin
            first_failure = cycle;
            first_names = unknown_controls();
          end
        end
      end
      if (active_at < 0 && rx_active === 1'b1) begin
        active_at = cycle;
      end
    end

    $display("reset pins low in cycles %0d to 0, control outputs last unknown in cycle %0d, rx_active high from cycle %0d",
             1 - RESET_CYCLES, last_unknown, active_at);
    if (failures != 0) begin
      $display("RESET XCHECK FAIL: control outputs unknown in %0d of cycles %0d to %0d,%s first in cycle %0d",
               failures, SETTLE_CYCLES + 1, CHECK_CYCLES, first_names, first_failure);
      $fatal(1);
    end
    $display("RESET XCHECK PASS: control outputs known in cycles %0d to %0d after the resets end",
             SETTLE_CYCLES + 1, CHECK_CYCLES);
    $finish;
  end

endmodule
