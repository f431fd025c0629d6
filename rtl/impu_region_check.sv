// Region step of the protection check. A lookup reads its context's word from
// LANES/4 of the eight region SRAMs a cycle, so it takes 32/LANES passes. Each
// word is corrected and its four entries are registered at the lanes together
// with the request's page pair, the lanes compare in the next cycle, and the
// gather folds the lane results of all passes into one verdict and fault record.
// Configuration reads and commits wait until no lookup is in flight.
module impu_region_check
  import impu_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear_active,
  input  logic [7:0]   clear_index,

  input  logic         context_valid,
  input  logic [1:0]   context_class,
  input  logic [15:0]  context_requester,
  input  logic [27:0]  context_first_page,
  input  logic [27:0]  context_last_page,
  input  logic         context_read,
  input  logic         context_write,
  input  logic [5:0]   context_id,
  input  logic         context_found,
  input  logic [3:0]   context_fault,
  input  logic         context_faulted,
  output logic         table_busy,

  output logic         verdict_valid,
  output logic [1:0]   verdict_class,
  output logic         verdict_pass,
  output logic         lookup_record_valid,
  output logic [56:0]  lookup_record,

  input  logic         region_request,
  input  logic         region_commit,
  input  logic [5:0]   region_context,
  input  logic [4:0]   region_index,
  input  logic [3:0]   region_mask,
  input  logic [231:0] region_stage,
  output logic         region_done,
  output logic         region_refused,
  output logic [57:0]  region_read_data,
  output logic         region_read_corrected,
  output logic         region_read_uncorrectable,
  output logic         commit_record_valid,
  output logic [56:0]  commit_record,

  input  logic [4:0]   inject_target,
  input  logic [7:0]   inject_bit,
  input  logic         inject_double,
  input  logic         inject_armed,
  output logic         inject_done,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable
);

  localparam int GROUPS = LANES / 4;
  localparam int PASSES = 32 / LANES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int CHANNELS = (LANES == 32) ? 2 : 1;
  localparam int GROUPS_PER_CHANNEL = GROUPS / CHANNELS;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int GROUP_BITS = $clog2(GROUPS);

  // request fields that travel with each pass
  typedef struct packed {
    logic [1:0]  lookup_class;
    logic [15:0] requester;
    logic [27:0] first_page;
    logic [5:0]  context_number;
    logic        found;
    logic [3:0]  fault;
    logic        faulted;
    logic        write;
  } request_t;

  // page pair and access at the lanes
  typedef struct packed {
    logic [27:0] first_page;
    logic [27:0] last_page;
    logic        read;
    logic        write;
  } pages_t;

  request_t incoming;
  logic     incoming_reads;

  assign incoming = '{
    lookup_class:   context_class,
    requester:      context_requester,
    first_page:     context_first_page,
    context_number: context_id,
    found:          context_found,
    fault:          context_fault,
    faulted:        context_faulted,
    write:          context_write
  };

  // The tables are read only when the stream step found a context and its fault,
  // if any, is RANGE, because any other fault is final.
  assign incoming_reads = context_found && (!context_faulted || (context_fault == FAULT_RANGE));

  // request and page pair capture
  logic     context_clock;
  request_t held;
  logic     held_reads;
  pages_t   channel_pages [CHANNELS];

  impu_clock_gate u_context_gate (
    .clk        (clk),
    .enable     (context_valid),
    .test_enable(scan_en),
    .gated_clk  (context_clock)
  );

  always_ff @(posedge context_clock) begin
    held <= incoming;
    held_reads <= incoming_reads;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    always_ff @(posedge context_clock) begin
      channel_pages[channel] <= '{
        first_page: context_first_page,
        last_page:  context_last_page,
        read:       context_read,
        write:      context_write
      };
    end
  end

  // passes of a lookup
  logic                 pass_active;
  logic [PASS_BITS-1:0] pass_count;
  logic                 issue_pass;
  logic [PASS_BITS-1:0] issue_index;
  logic                 issue_first;
  logic                 issue_last;
  logic                 issue_reads;

  if (PASSES > 1) begin : g_passes
    always_ff @(posedge clk) begin
      if (reset) begin
        pass_active <= 1'b0;
        pass_count <= '0;
      end else if (context_valid) begin
        pass_active <= 1'b1;
        pass_count <= PASS_BITS'(1);
      end else if (pass_active) begin
        pass_active <= pass_count != PASS_BITS'(PASSES - 1);
        pass_count <= pass_count + PASS_BITS'(1);
      end
    end
  end else begin : g_single_pass
    assign pass_active = 1'b0;
    assign pass_count = '0;
  end

  assign issue_pass = context_valid || pass_active;
  assign issue_index = context_valid ? '0 : pass_count;
  assign issue_first = context_valid;
  assign issue_last = context_valid ? (PASSES == 1) : (pass_count == PASS_BITS'(PASSES - 1));
  assign issue_reads = context_valid ? incoming_reads : held_reads;

  // configuration access
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DRAIN,
    ACCESS_DECODE,
    ACCESS_MERGE,
    ACCESS_WRITE,
    ACCESS_FINISH
  } access_state_t;

  access_state_t        access_state;
  access_state_t        access_next;
  logic [1:0]           settle;
  logic                 drained;
  logic [2:0]           access_table;
  logic [1:0]           access_entry;
  logic [3:0]           access_mask;
  logic [PASS_BITS-1:0] access_pass;
  logic [GROUP_BITS-1:0] access_group;
  logic                 config_read;
  logic                 config_capture;
  logic                 config_write;
  logic                 access_done;
  logic                 access_refused;
  logic                 merge_uncorrectable;

  // The request fields hold until region_done. We take a local copy when the
  // request arrives, so the wide selects run from nearby flops.
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) begin
      access_table <= region_index[4:2];
      access_entry <= region_index[1:0];
      access_mask <= region_mask;
    end
  end

  assign access_pass = PASS_BITS'(access_table % 3'(PASSES));
  assign access_group = GROUP_BITS'(access_table / 3'(PASSES));

  // A lookup issued by the stream step in the cycle before it saw table_busy
  // still arrives two cycles later, so the SRAMs are free from the third cycle.
  assign drained = (settle == 2'd2) && !issue_pass;

  always_comb begin
    access_next = access_state;
    config_read = 1'b0;
    config_capture = 1'b0;
    config_write = 1'b0;
    access_done = 1'b0;
    access_refused = 1'b0;
    case (access_state)
      ACCESS_IDLE: begin
        if (region_request) begin
          access_next = ACCESS_DRAIN;
        end
      end
      ACCESS_DRAIN: begin
        if (drained) begin
          if (region_commit && (access_mask == 4'hF)) begin
            config_capture = 1'b1;
            access_next = ACCESS_WRITE;
          end else if (region_commit && (access_mask == 4'h0)) begin
            access_done = 1'b1;
          end else begin
            config_read = 1'b1;
            access_next = ACCESS_DECODE;
          end
        end
      end
      ACCESS_DECODE: begin
        access_next = ACCESS_MERGE;
      end
      ACCESS_MERGE: begin
        if (region_commit && !merge_uncorrectable) begin
          config_capture = 1'b1;
          access_next = ACCESS_WRITE;
        end else begin
          access_done = 1'b1;
          access_refused = region_commit;
        end
      end
      ACCESS_WRITE: begin
        config_write = 1'b1;
        access_done = 1'b1;
      end
      default: begin
        access_next = ACCESS_IDLE;
      end
    endcase
    if (access_done) begin
      access_next = ACCESS_FINISH;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      settle <= 2'd0;
      table_busy <= 1'b0;
    end else begin
      access_state <= access_next;
      table_busy <= (access_next == ACCESS_DRAIN)
                 || (access_next == ACCESS_DECODE)
                 || (access_next == ACCESS_MERGE)
                 || (access_next == ACCESS_WRITE);
      if (access_state != ACCESS_DRAIN) begin
        settle <= 2'd0;
      end else if (settle != 2'd2) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // The table clear writes each address four times over.
  logic unused_clear_bits;

  assign unused_clear_bits = ^clear_index[7:6];

  // region SRAM ports
  logic [231:0] merged;
  logic [8:0]   merged_check;
  logic         write_clock;
  logic [255:0] write_word;
  logic         inject_write;
  logic [255:0] inject_mask;
  logic         inject_now;
  logic [7:0]   table_enable;
  logic         table_write;
  logic [5:0]   table_address;
  logic [255:0] table_write_data;
  logic [255:0] table_read_data [8];
  logic [57:0]  lane_entry [LANES];
  logic [57:0]  group_entry [4][GROUPS];

  // The accessed word's entries are read by group, an index that covers
  // exactly the groups, so that no value of it reads past the end.
  for (genvar entry = 0; entry < 4; entry++) begin : g_merge
    assign merged[58*entry+:58] = access_mask[entry]
                                ? region_stage[58*entry+:58]
                                : group_entry[entry][access_group];
  end

  // The code is linear, so the check bits of each entry's two sources are
  // formed first and the access mask selects between them afterwards. This
  // keeps the mask's fanout off the front of the parity trees.
  logic [3:0][8:0] entry_check;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry_check
    logic [8:0] stage_check;
    logic [8:0] table_check;

    impu_secded_encode #(
      .DATA_BITS (232),
      .CHECK_BITS(9)
    ) u_stage_encode (
      .data (232'(region_stage[58*entry+:58]) << (58*entry)),
      .check(stage_check)
    );

    impu_secded_encode #(
      .DATA_BITS (232),
      .CHECK_BITS(9)
    ) u_table_encode (
      .data (232'(group_entry[entry][access_group]) << (58*entry)),
      .check(table_check)
    );

    assign entry_check[entry] = access_mask[entry] ? stage_check : table_check;
  end

  assign merged_check = entry_check[0] ^ entry_check[1] ^ entry_check[2] ^ entry_check[3];

  // The committed word is registered before the write, with any injected error
  // already applied, so that the merge and the code do not share a cycle with
  // the wires to eight SRAMs.
  assign inject_now = config_capture && inject_armed && (inject_target == 5'(access_table) + 5'd1);
  assign inject_mask = (256'd1 << inject_bit)
                     | (inject_double ? 256'd1 << 8'(inject_bit + 8'd1) : 256'd0);

  impu_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (config_capture),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word <= {15'd0, merged_check, merged} ^ (inject_now ? inject_mask : 256'd0);
    inject_write <= inject_now;
  end

  always_comb begin
    table_enable = 8'd0;
    table_write = 1'b0;
    table_address = context_valid ? context_id : held.context_number;
    table_write_data = write_word;
    if (clear_active) begin
      table_enable = 8'hFF;
      table_write = 1'b1;
      table_address = clear_index[5:0];
      table_write_data = 256'd0;
    end else if (config_read || config_write) begin
      table_enable[access_table] = 1'b1;
      table_write = config_write;
      table_address = region_context;
    end else if (issue_pass && issue_reads) begin
      for (int table_number = 0; table_number < 8; table_number++) begin
        table_enable[table_number] = (table_number % PASSES) == int'(issue_index);
      end
    end
  end

  impu_sram_64x256 u_region0 (
    .clk       (clk),
    .enable    (table_enable[0]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[0])
  );

  impu_sram_64x256 u_region1 (
    .clk       (clk),
    .enable    (table_enable[1]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[1])
  );

  impu_sram_64x256 u_region2 (
    .clk       (clk),
    .enable    (table_enable[2]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[2])
  );

  impu_sram_64x256 u_region3 (
    .clk       (clk),
    .enable    (table_enable[3]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[3])
  );

  impu_sram_64x256 u_region4 (
    .clk       (clk),
    .enable    (table_enable[4]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[4])
  );

  impu_sram_64x256 u_region5 (
    .clk       (clk),
    .enable    (table_enable[5]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[5])
  );

  impu_sram_64x256 u_region6 (
    .clk       (clk),
    .enable    (table_enable[6]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[6])
  );

  impu_sram_64x256 u_region7 (
    .clk       (clk),
    .enable    (table_enable[7]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[7])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= config_write && inject_write;
    end
  end

  // decode stage control
  logic                 decode_valid;
  logic                 decode_first;
  logic                 decode_last;
  logic [PASS_BITS-1:0] decode_pass;
  logic [GROUPS-1:0]    decode_groups;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_groups <= '0;
    end else begin
      decode_valid <= issue_pass && !clear_active;
      for (int group = 0; group < GROUPS; group++) begin
        if (config_read) begin
          decode_groups[group] <= group == int'(access_group);
        end else begin
          decode_groups[group] <= issue_pass && issue_reads && !clear_active;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    decode_first <= issue_first;
    decode_last <= issue_last;
    decode_pass <= config_read ? access_pass : issue_index;
  end

  // With one pass every group reads its own SRAM.
  if (PASSES == 1) begin : g_one_pass
    logic unused_decode_pass;

    assign unused_decode_pass = decode_pass;
  end

  // Each group owns PASSES neighbouring SRAMs and decodes one of them a pass.
  logic [GROUPS-1:0] word_single;
  logic [GROUPS-1:0] word_double;
  logic [GROUPS-1:0] group_clock;
  pages_t            group_pages [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [255:0] word;
    logic [231:0] corrected;
    logic [57:0]  entries [4];
    pages_t       pages;
    logic         single_error;
    logic         double_error;

    // The SRAM number is formed at three bits, which cover the eight SRAMs.
    if (PASSES > 1) begin : g_select
      localparam logic [2:0] FIRST_TABLE = 3'(group * PASSES);

      assign word = table_read_data[FIRST_TABLE + 3'(decode_pass)];
    end else begin : g_direct
      assign word = table_read_data[group];
    end

    impu_secded_decode #(
      .DATA_BITS (232),
      .CHECK_BITS(9)
    ) u_decode (
      .data        (word[231:0]),
      .check       (word[240:232]),
      .corrected   (corrected),
      .single_error(single_error),
      .double_error(double_error)
    );

    assign word_single[group] = single_error;
    assign word_double[group] = double_error;

    // Bits 255:241 of a region word are zero and outside the code.
    logic unused_word_bits;

    assign unused_word_bits = ^word[255:241];

    impu_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (decode_groups[group]),
      .test_enable(scan_en),
      .gated_clk  (group_clock[group])
    );

    always_ff @(posedge group_clock[group]) begin
      pages <= channel_pages[group/GROUPS_PER_CHANNEL];
      for (int entry = 0; entry < 4; entry++) begin
        entries[entry] <= corrected[58*entry+:58];
      end
    end

    assign group_pages[group] = pages;
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign lane_entry[4*group+entry] = entries[entry];
      assign group_entry[entry][group] = entries[entry];
    end
  end

  // lane stage
  logic              lane_valid;
  logic              lane_first;
  logic              lane_last;
  logic [GROUPS-1:0] lane_single;
  logic [GROUPS-1:0] lane_double;
  request_t          lane_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_single <= '0;
      lane_double <= '0;
    end else begin
      lane_valid <= decode_valid;
      lane_single <= decode_groups & word_single;
      lane_double <= decode_groups & word_double;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= decode_first;
    lane_last <= decode_last;
    lane_request <= held;
  end

  assign merge_uncorrectable = lane_double[access_group];

  logic [LANES-1:0] lane_allow;
  logic [LANES-1:0] lane_deny;
  logic [LANES-1:0] lane_partial;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    impu_region_lane u_lane (
      .clk       (clk),
      .entry     (lane_entry[lane]),
      .first_page(group_pages[lane/4].first_page),
      .last_page (group_pages[lane/4].last_page),
      .read      (group_pages[lane/4].read),
      .write     (group_pages[lane/4].write),
      .allow     (lane_allow[lane]),
      .deny      (lane_deny[lane]),
      .partial   (lane_partial[lane])
    );
  end

  // gather stage
  logic     gather_valid;
  logic     gather_first;
  logic     gather_last;
  logic     gather_table_error;
  request_t gather_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_first <= lane_first;
    gather_last <= lane_last;
    gather_table_error <= lane_double != '0;
    gather_request <= lane_request;
  end

  logic any_allow;
  logic any_deny;
  logic any_partial;
  logic any_table_error;

  if (PASSES > 1) begin : g_accumulate
    logic earlier_allow;
    logic earlier_deny;
    logic earlier_partial;
    logic earlier_table_error;

    always_ff @(posedge clk) begin
      if (gather_valid) begin
        earlier_allow <= any_allow;
        earlier_deny <= any_deny;
        earlier_partial <= any_partial;
        earlier_table_error <= any_table_error;
      end
    end

    assign any_allow = (lane_allow != '0) || (!gather_first && earlier_allow);
    assign any_deny = (lane_deny != '0) || (!gather_first && earlier_deny);
    assign any_partial = (lane_partial != '0) || (!gather_first && earlier_partial);
    assign any_table_error = gather_table_error || (!gather_first && earlier_table_error);
  end else begin : g_single_gather
    logic unused_gather_first;

    assign unused_gather_first = gather_first;
    assign any_allow = lane_allow != '0;
    assign any_deny = lane_deny != '0;
    assign any_partial = lane_partial != '0;
    assign any_table_error = gather_table_error;
  end

  logic       pass;
  logic [3:0] fault;

  always_comb begin
    pass = 1'b0;
    fault = FAULT_NO_REGION;
    if (gather_request.faulted && (gather_request.fault != FAULT_RANGE)) begin
      fault = gather_request.fault;
    end else if (any_table_error) begin
      fault = FAULT_TABLE_ECC;
    end else if (gather_request.faulted) begin
      fault = FAULT_RANGE;
    end else if (any_allow) begin
      pass = 1'b1;
    end else if (any_partial) begin
      fault = FAULT_PARTIAL;
    end else if (any_deny) begin
      fault = FAULT_PERMISSION;
    end
  end

  // verdict and fault record
  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
      lookup_record_valid <= 1'b0;
    end else begin
      verdict_valid <= gather_valid && gather_last;
      lookup_record_valid <= gather_valid && gather_last && !pass;
    end
  end

  always_ff @(posedge clk) begin
    verdict_class <= gather_request.lookup_class;
    verdict_pass <= pass;
    lookup_record <= {
      gather_request.write,
      gather_request.lookup_class,
      gather_request.found ? gather_request.context_number : 6'd0,
      gather_request.requester,
      fault,
      gather_request.first_page
    };
  end

  // configuration answers
  logic [LANE_BITS-1:0] access_lane;

  assign access_lane = LANE_BITS'(4 * int'(access_group) + int'(access_entry));

  always_ff @(posedge clk) begin
    if (reset) begin
      region_done <= 1'b0;
      commit_record_valid <= 1'b0;
    end else begin
      region_done <= access_done;
      commit_record_valid <= access_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      region_refused <= access_refused;
      region_read_data <= lane_entry[access_lane];
      region_read_corrected <= lane_single[access_group];
      region_read_uncorrectable <= lane_double[access_group];
      commit_record <= {3'd0, region_context, 16'd0, FAULT_TABLE_ECC, 28'd0};
    end
  end

  // Error counts. Up to eight words a cycle can carry an error, so we keep what
  // is owed and send one pulse a cycle.
  logic [15:0] corrected_owed;
  logic [15:0] uncorrectable_owed;
  logic [3:0]  new_corrected;
  logic [3:0]  new_uncorrectable;

  always_ff @(posedge clk) begin
    if (reset) begin
      new_corrected <= 4'd0;
      new_uncorrectable <= 4'd0;
    end else begin
      new_corrected <= 4'(countones(lane_single));
      new_uncorrectable <= 4'(countones(lane_double));
    end
  end

  function automatic int countones(input logic [GROUPS-1:0] flags);
    int count;
    count = 0;
    for (int group = 0; group < GROUPS; group++) begin
      count = count + int'(flags[group]);
    end
    return count;
  endfunction

  // The zero test selects after the sum instead of feeding the adder.
  function automatic logic [15:0] owed_next(input logic [15:0] owed, input logic [3:0] added);
    logic [16:0] sum;
    sum = 17'(owed) + 17'(added) - 17'd1;
    if (owed == 16'd0) begin
      return 16'(added);
    end
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_owed <= 16'd0;
      uncorrectable_owed <= 16'd0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      corrected_owed <= owed_next(corrected_owed, new_corrected);
      uncorrectable_owed <= owed_next(uncorrectable_owed, new_uncorrectable);
      ecc_corrected <= corrected_owed != 16'd0;
      ecc_uncorrectable <= uncorrectable_owed != 16'd0;
    end
  end

endmodule
