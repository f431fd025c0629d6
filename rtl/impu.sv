// PCIe inbound memory-protection unit. Requests from the controller are
// matched to a context by requester ID and checked against that context's
// regions while their payload waits in the buffer. Passed requests leave at
// the egress port in PCIe order. Blocked ones are dropped or flagged, and logged.
module impu #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // ingress
  input  logic         rx_hdr_valid,
  input  logic [127:0] rx_hdr,
  input  logic         rx_data_valid,
  input  logic [511:0] rx_data,
  output logic [2:0]   rx_hdr_credit,
  output logic [2:0]   rx_data_credit,
  output logic         rx_active,

  // egress
  output logic         tx_hdr_valid,
  output logic [127:0] tx_hdr,
  output logic         tx_hdr_abort,
  output logic         tx_data_valid,
  output logic [511:0] tx_data,
  output logic [63:0]  tx_data_ecc,
  output logic         tx_data_poison,
  output logic         tx_active,
  input  logic [2:0]   tx_hdr_credit,
  input  logic [2:0]   tx_data_credit,

  // configuration
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [15:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq
);

  // Only 8, 16 and 32 lanes divide the 32 regions evenly. Any other value
  // instantiates a module that does not exist, so elaboration stops.
  if (LANES != 8 && LANES != 16 && LANES != 32) begin : g_bad_lanes
    impu_lanes_must_be_8_16_or_32 u_stop ();
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_reset;
  logic cfg_reset;

  impu_sync u_core_rst_sync (
    .clk     (core_clk),
    .data_in (core_rst_n),
    .data_out(core_rst_sync_n)
  );

  impu_sync u_cfg_rst_sync (
    .clk     (cfg_clk),
    .data_in (cfg_rst_n),
    .data_out(cfg_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_sync_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= !cfg_rst_sync_n;
  end

  // core state
  logic         core_active;
  logic         protection_enable;
  logic         clear_active;
  logic [7:0]   clear_index;

  // ingress to lookup
  logic         lookup_valid;
  logic [1:0]   lookup_class;
  logic [15:0]  lookup_requester;
  logic [27:0]  lookup_first_page;
  logic [27:0]  lookup_last_page;
  logic         lookup_read;
  logic         lookup_write;
  logic         lookup_range_fault;
  logic         lookup_unsupported;

  // ingress to delivery
  logic         descriptor_valid;
  logic [1:0]   descriptor_class;
  logic [127:0] descriptor_header;
  logic [6:0]   descriptor_beats;
  logic         descriptor_checked;
  logic [7:0]   descriptor_sequence;
  logic         beat_valid;
  logic [1:0]   beat_class;
  logic [575:0] beat_data;
  logic [7:0]   arrival_sequence;

  // delivery to ingress credit return
  logic [2:0]   free_header;
  logic [2:0][6:0] free_beats;

  // stream lookup to region check
  logic         context_valid;
  logic [1:0]   context_class;
  logic [15:0]  context_requester;
  logic [27:0]  context_first_page;
  logic [27:0]  context_last_page;
  logic         context_read;
  logic         context_write;
  logic [5:0]   context_id;
  logic         context_found;
  logic [3:0]   context_fault;
  logic         context_faulted;

  // verdicts
  logic         verdict_valid;
  logic [1:0]   verdict_class;
  logic         verdict_pass;

  // fault records
  logic         lookup_record_valid;
  logic [56:0]  lookup_record;
  logic         commit_record_valid;
  logic [56:0]  commit_record;
  logic         egress_record_valid;
  logic [56:0]  egress_record;

  // table access from configuration
  logic         stream_request;
  logic         stream_write;
  logic [7:0]   stream_index;
  logic [14:0]  stream_write_data;
  logic         stream_done;
  logic [14:0]  stream_read_data;
  logic         stream_read_corrected;
  logic         stream_read_uncorrectable;
  logic         region_request;
  logic         region_commit;
  logic [5:0]   region_context;
  logic [4:0]   region_index;
  logic [3:0]   region_mask;
  logic [231:0] region_stage;
  logic         region_done;
  logic         region_refused;
  logic [57:0]  region_read_data;
  logic         region_read_corrected;
  logic         region_read_uncorrectable;
  logic         table_busy;

  // fault log access from configuration
  logic         log_read_request;
  logic         log_pop;
  logic         log_read_done;
  logic         log_head_valid;
  logic [56:0]  log_head;
  logic [7:0]   log_count;
  logic [15:0]  log_lost_count;
  logic         log_lost_clear;
  logic         log_written;
  logic         log_lost;

  // sync and ordering state
  logic         oldest_valid;
  logic [7:0]   oldest_sequence;

  // error injection
  logic [4:0]   inject_target;
  logic [7:0]   inject_bit;
  logic         inject_double;
  logic         inject_armed;
  logic [3:0]   inject_done;

  // error counting
  logic [3:0]   ecc_corrected;
  logic [3:0]   ecc_uncorrectable;

  impu_ingress u_ingress (
    .clk                (core_clk),
    .reset              (core_reset),
    .core_active        (core_active),
    .rx_hdr_valid       (rx_hdr_valid),
    .rx_hdr             (rx_hdr),
    .rx_data_valid      (rx_data_valid),
    .rx_data            (rx_data),
    .rx_hdr_credit      (rx_hdr_credit),
    .rx_data_credit     (rx_data_credit),
    .rx_active          (rx_active),
    .lookup_valid       (lookup_valid),
    .lookup_class       (lookup_class),
    .lookup_requester   (lookup_requester),
    .lookup_first_page  (lookup_first_page),
    .lookup_last_page   (lookup_last_page),
    .lookup_read        (lookup_read),
    .lookup_write       (lookup_write),
    .lookup_range_fault (lookup_range_fault),
    .lookup_unsupported (lookup_unsupported),
    .descriptor_valid   (descriptor_valid),
    .descriptor_class   (descriptor_class),
    .descriptor_header  (descriptor_header),
    .descriptor_beats   (descriptor_beats),
    .descriptor_checked (descriptor_checked),
    .descriptor_sequence(descriptor_sequence),
    .beat_valid         (beat_valid),
    .beat_class         (beat_class),
    .beat_data          (beat_data),
    .arrival_sequence   (arrival_sequence),
    .free_header        (free_header),
    .free_beats         (free_beats)
  );

  impu_stream_lookup #(
    .LANES(LANES)
  ) u_stream_lookup (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .protection_enable        (protection_enable),
    .clear_active             (clear_active),
    .clear_index              (clear_index),
    .lookup_valid             (lookup_valid),
    .lookup_class             (lookup_class),
    .lookup_requester         (lookup_requester),
    .lookup_first_page        (lookup_first_page),
    .lookup_last_page         (lookup_last_page),
    .lookup_read              (lookup_read),
    .lookup_write             (lookup_write),
    .lookup_range_fault       (lookup_range_fault),
    .lookup_unsupported       (lookup_unsupported),
    .table_busy               (table_busy),
    .context_valid            (context_valid),
    .context_class            (context_class),
    .context_requester        (context_requester),
    .context_first_page       (context_first_page),
    .context_last_page        (context_last_page),
    .context_read             (context_read),
    .context_write            (context_write),
    .context_id               (context_id),
    .context_found            (context_found),
    .context_fault            (context_fault),
    .context_faulted          (context_faulted),
    .stream_request           (stream_request),
    .stream_write             (stream_write),
    .stream_index             (stream_index),
    .stream_write_data        (stream_write_data),
    .stream_done              (stream_done),
    .stream_read_data         (stream_read_data),
    .stream_read_corrected    (stream_read_corrected),
    .stream_read_uncorrectable(stream_read_uncorrectable),
    .inject_target            (inject_target),
    .inject_bit               (inject_bit),
    .inject_double            (inject_double),
    .inject_armed             (inject_armed),
    .inject_done              (inject_done[0]),
    .ecc_corrected            (ecc_corrected[0]),
    .ecc_uncorrectable        (ecc_uncorrectable[0])
  );

  impu_region_check #(
    .LANES(LANES)
  ) u_region_check (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .scan_en                  (scan_en),
    .clear_active             (clear_active),
    .clear_index              (clear_index),
    .context_valid            (context_valid),
    .context_class            (context_class),
    .context_requester        (context_requester),
    .context_first_page       (context_first_page),
    .context_last_page        (context_last_page),
    .context_read             (context_read),
    .context_write            (context_write),
    .context_id               (context_id),
    .context_found            (context_found),
    .context_fault            (context_fault),
    .context_faulted          (context_faulted),
    .table_busy               (table_busy),
    .verdict_valid            (verdict_valid),
    .verdict_class            (verdict_class),
    .verdict_pass             (verdict_pass),
    .lookup_record_valid      (lookup_record_valid),
    .lookup_record            (lookup_record),
    .region_request           (region_request),
    .region_commit            (region_commit),
    .region_context           (region_context),
    .region_index             (region_index),
    .region_mask              (region_mask),
    .region_stage             (region_stage),
    .region_done              (region_done),
    .region_refused           (region_refused),
    .region_read_data         (region_read_data),
    .region_read_corrected    (region_read_corrected),
    .region_read_uncorrectable(region_read_uncorrectable),
    .commit_record_valid      (commit_record_valid),
    .commit_record            (commit_record),
    .inject_target            (inject_target),
    .inject_bit               (inject_bit),
    .inject_double            (inject_double),
    .inject_armed             (inject_armed),
    .inject_done              (inject_done[1]),
    .ecc_corrected            (ecc_corrected[1]),
    .ecc_uncorrectable        (ecc_uncorrectable[1])
  );

  impu_delivery u_delivery (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .core_active        (core_active),
    .descriptor_valid   (descriptor_valid),
    .descriptor_class   (descriptor_class),
    .descriptor_header  (descriptor_header),
    .descriptor_beats   (descriptor_beats),
    .descriptor_checked (descriptor_checked),
    .descriptor_sequence(descriptor_sequence),
    .beat_valid         (beat_valid),
    .beat_class         (beat_class),
    .beat_data          (beat_data),
    .verdict_valid      (verdict_valid),
    .verdict_class      (verdict_class),
    .verdict_pass       (verdict_pass),
    .free_header        (free_header),
    .free_beats         (free_beats),
    .tx_hdr_valid       (tx_hdr_valid),
    .tx_hdr             (tx_hdr),
    .tx_hdr_abort       (tx_hdr_abort),
    .tx_data_valid      (tx_data_valid),
    .tx_data            (tx_data),
    .tx_data_ecc        (tx_data_ecc),
    .tx_data_poison     (tx_data_poison),
    .tx_active          (tx_active),
    .tx_hdr_credit      (tx_hdr_credit),
    .tx_data_credit     (tx_data_credit),
    .egress_record_valid(egress_record_valid),
    .egress_record      (egress_record),
    .oldest_valid       (oldest_valid),
    .oldest_sequence    (oldest_sequence),
    .inject_target      (inject_target),
    .inject_bit         (inject_bit),
    .inject_double      (inject_double),
    .inject_armed       (inject_armed),
    .inject_done        (inject_done[2]),
    .ecc_corrected      (ecc_corrected[2]),
    .ecc_uncorrectable  (ecc_uncorrectable[2])
  );

  impu_fault_log u_fault_log (
    .clk                (core_clk),
    .reset              (core_reset),
    .lookup_record_valid(lookup_record_valid),
    .lookup_record      (lookup_record),
    .commit_record_valid(commit_record_valid),
    .commit_record      (commit_record),
    .egress_record_valid(egress_record_valid),
    .egress_record      (egress_record),
    .log_read_request   (log_read_request),
    .log_pop            (log_pop),
    .log_read_done      (log_read_done),
    .log_head_valid     (log_head_valid),
    .log_head           (log_head),
    .log_count          (log_count),
    .log_lost_count     (log_lost_count),
    .log_lost_clear     (log_lost_clear),
    .log_written        (log_written),
    .log_lost           (log_lost),
    .inject_target      (inject_target),
    .inject_bit         (inject_bit),
    .inject_double      (inject_double),
    .inject_armed       (inject_armed),
    .inject_done        (inject_done[3]),
    .ecc_corrected      (ecc_corrected[3]),
    .ecc_uncorrectable  (ecc_uncorrectable[3])
  );

  impu_config #(
    .LANES(LANES)
  ) u_config (
    .core_clk                 (core_clk),
    .core_reset               (core_reset),
    .cfg_clk                  (cfg_clk),
    .cfg_reset                (cfg_reset),
    .cfg_awvalid              (cfg_awvalid),
    .cfg_awready              (cfg_awready),
    .cfg_awaddr               (cfg_awaddr),
    .cfg_wvalid               (cfg_wvalid),
    .cfg_wready               (cfg_wready),
    .cfg_wdata                (cfg_wdata),
    .cfg_wstrb                (cfg_wstrb),
    .cfg_bvalid               (cfg_bvalid),
    .cfg_bready               (cfg_bready),
    .cfg_bresp                (cfg_bresp),
    .cfg_arvalid              (cfg_arvalid),
    .cfg_arready              (cfg_arready),
    .cfg_araddr               (cfg_araddr),
    .cfg_rvalid               (cfg_rvalid),
    .cfg_rready               (cfg_rready),
    .cfg_rdata                (cfg_rdata),
    .cfg_rresp                (cfg_rresp),
    .cfg_irq                  (cfg_irq),
    .core_active              (core_active),
    .protection_enable        (protection_enable),
    .clear_active             (clear_active),
    .clear_index              (clear_index),
    .stream_request           (stream_request),
    .stream_write             (stream_write),
    .stream_index             (stream_index),
    .stream_write_data        (stream_write_data),
    .stream_done              (stream_done),
    .stream_read_data         (stream_read_data),
    .stream_read_corrected    (stream_read_corrected),
    .stream_read_uncorrectable(stream_read_uncorrectable),
    .region_request           (region_request),
    .region_commit            (region_commit),
    .region_context           (region_context),
    .region_index             (region_index),
    .region_mask              (region_mask),
    .region_stage             (region_stage),
    .region_done              (region_done),
    .region_refused           (region_refused),
    .region_read_data         (region_read_data),
    .region_read_corrected    (region_read_corrected),
    .region_read_uncorrectable(region_read_uncorrectable),
    .log_read_request         (log_read_request),
    .log_pop                  (log_pop),
    .log_read_done            (log_read_done),
    .log_head_valid           (log_head_valid),
    .log_head                 (log_head),
    .log_count                (log_count),
    .log_lost_count           (log_lost_count),
    .log_lost_clear           (log_lost_clear),
    .log_written              (log_written),
    .log_lost                 (log_lost),
    .arrival_sequence         (arrival_sequence),
    .oldest_valid             (oldest_valid),
    .oldest_sequence          (oldest_sequence),
    .inject_target            (inject_target),
    .inject_bit               (inject_bit),
    .inject_double            (inject_double),
    .inject_armed             (inject_armed),
    .inject_done              (inject_done),
    .ecc_corrected            (ecc_corrected),
    .ecc_uncorrectable        (ecc_uncorrectable)
  );

endmodule
