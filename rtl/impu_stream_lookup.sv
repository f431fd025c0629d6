// Stream step of the protection check. Lookups wait in a 64-entry queue in
// arrival order, which an empty queue lets through in the same cycle. An issued
// lookup reads the stream entry of its {device, function}, and in the next cycle
// we correct it, compare the bus tag and register the context with the first
// fault found. Configuration reads and writes take the SRAM ahead of any lookup.
module impu_stream_lookup
  import impu_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        protection_enable,
  input  logic        clear_active,
  input  logic [7:0]  clear_index,

  input  logic        lookup_valid,
  input  logic [1:0]  lookup_class,
  input  logic [15:0] lookup_requester,
  input  logic [27:0] lookup_first_page,
  input  logic [27:0] lookup_last_page,
  input  logic        lookup_read,
  input  logic        lookup_write,
  input  logic        lookup_range_fault,
  input  logic        lookup_unsupported,
  input  logic        table_busy,

  output logic        context_valid,
  output logic [1:0]  context_class,
  output logic [15:0] context_requester,
  output logic [27:0] context_first_page,
  output logic [27:0] context_last_page,
  output logic        context_read,
  output logic        context_write,
  output logic [5:0]  context_id,
  output logic        context_found,
  output logic [3:0]  context_fault,
  output logic        context_faulted,

  input  logic        stream_request,
  input  logic        stream_write,
  input  logic [7:0]  stream_index,
  input  logic [14:0] stream_write_data,
  output logic        stream_done,
  output logic [14:0] stream_read_data,
  output logic        stream_read_corrected,
  output logic        stream_read_uncorrectable,

  input  logic [4:0]  inject_target,
  input  logic [7:0]  inject_bit,
  input  logic        inject_double,
  input  logic        inject_armed,
  output logic        inject_done,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable
);

  localparam int PASSES = 32 / LANES;
  localparam int DEPTH = 64;

  // queue entry: class, requester, pages, read, write, range fault, unsupported
  typedef struct packed {
    logic [1:0]  lookup_class;
    logic [15:0] requester;
    logic [27:0] first_page;
    logic [27:0] last_page;
    logic        read;
    logic        write;
    logic        range_fault;
    logic        unsupported;
  } request_t;

  request_t incoming;

  assign incoming = '{
    lookup_class: lookup_class,
    requester:    lookup_requester,
    first_page:   lookup_first_page,
    last_page:    lookup_last_page,
    read:         lookup_read,
    write:        lookup_write,
    range_fault:  lookup_range_fault,
    unsupported:  lookup_unsupported
  };

  // configuration access
  logic stream_pending;
  logic stream_start;
  logic config_read;

  assign stream_start = stream_request && !stream_pending && !clear_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_pending <= 1'b0;
      stream_done <= 1'b0;
      config_read <= 1'b0;
    end else begin
      stream_pending <= stream_start || (stream_pending && !stream_done);
      stream_done <= (stream_start && stream_write) || config_read;
      config_read <= stream_start && !stream_write;
    end
  end

  // lookup queue
  request_t   queue [DEPTH];
  logic       issue_allowed;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic       queue_empty;
  logic       queue_full;
  logic       can_issue;
  logic       issue;
  logic       bypass;
  logic       push;
  logic       pop;
  request_t   head;
  request_t   issued;

  // issue spacing
  if (PASSES > 1) begin : g_spacing
    logic [1:0] spacing;

    always_ff @(posedge clk) begin
      if (reset) begin
        spacing <= 2'd0;
      end else if (issue) begin
        spacing <= 2'(PASSES - 1);
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end

    assign issue_allowed = spacing == 2'd0;
  end else begin : g_no_spacing
    assign issue_allowed = 1'b1;
  end

  assign queue_empty = count == 7'd0;
  assign queue_full = count == 7'(DEPTH);
  assign can_issue = issue_allowed && !stream_start && !clear_active && !table_busy;
  assign pop = can_issue && !queue_empty;
  assign bypass = can_issue && queue_empty && lookup_valid;
  assign issue = pop || bypass;
  assign push = lookup_valid && !bypass;
  assign head = queue[read_pointer];
  assign issued = queue_empty ? incoming : head;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count + 7'(push) - 7'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= incoming;
    end
  end

  // The header credits bound the checked TLPs in the block to the queue depth.
  overflow_check : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && queue_full && !pop));

  // stream SRAM port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;
  logic [5:0]  write_check;
  logic [31:0] inject_mask;
  logic        inject_now;

  impu_secded_encode #(
    .DATA_BITS (26),
    .CHECK_BITS(6)
  ) u_encode (
    .data ({11'd0, stream_write_data}),
    .check(write_check)
  );

  assign inject_now = stream_start && stream_write && inject_armed && (inject_target == INJECT_STREAM);
  assign inject_mask = (32'd1 << (inject_bit % 8'd32))
                     | (inject_double ? 32'd1 << ((inject_bit + 8'd1) % 8'd32) : 32'd0);

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = issued.requester[7:0];
    sram_write_data = {write_check, 11'd0, stream_write_data};
    if (clear_active) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = clear_index;
      sram_write_data = 32'd0;
    end else if (stream_start) begin
      sram_enable = 1'b1;
      sram_write = stream_write;
      sram_address = stream_index;
      if (inject_now) begin
        sram_write_data = sram_write_data ^ inject_mask;
      end
    end else if (issue) begin
      sram_enable = 1'b1;
    end
  end

  impu_sram_256x32 u_stream (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_now;
    end
  end

  // issued lookup
  logic     check_valid;
  request_t check_request;
  logic     check_enabled;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    check_request <= issued;
    check_enabled <= protection_enable;
  end

  // entry check
  logic [25:0] entry;
  logic        single_error;
  logic        double_error;
  logic        entry_valid;
  logic [7:0]  entry_bus;
  logic [5:0]  entry_context;
  logic        bus_match;
  logic [3:0]  fault;
  logic        faulted;

  impu_secded_decode #(
    .DATA_BITS (26),
    .CHECK_BITS(6)
  ) u_decode (
    .data        (sram_read_data[25:0]),
    .check       (sram_read_data[31:26]),
    .corrected   (entry),
    .single_error(single_error),
    .double_error(double_error)
  );

  assign entry_valid = entry[0];
  assign entry_bus = entry[8:1];
  assign entry_context = entry[14:9];
  assign bus_match = entry_bus == check_request.requester[15:8];

  // Bits 25:15 of the data are zero in every entry that we write.
  logic unused_entry_bits;

  assign unused_entry_bits = ^entry[25:15];

  always_comb begin
    faulted = 1'b1;
    fault = FAULT_DISABLED;
    if (!check_enabled) begin
      fault = FAULT_DISABLED;
    end else if (check_request.unsupported) begin
      fault = FAULT_UNSUPPORTED;
    end else if (double_error) begin
      fault = FAULT_TABLE_ECC;
    end else if (!entry_valid || !bus_match) begin
      fault = FAULT_NO_CONTEXT;
    end else if (check_request.range_fault) begin
      fault = FAULT_RANGE;
    end else begin
      faulted = 1'b0;
    end
  end

  // context to the region check
  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    context_class <= check_request.lookup_class;
    context_requester <= check_request.requester;
    context_first_page <= check_request.first_page;
    context_last_page <= check_request.last_page;
    context_read <= check_request.read;
    context_write <= check_request.write;
    context_id <= entry_context;
    context_found <= entry_valid && bus_match && !double_error;
    context_fault <= fault;
    context_faulted <= faulted;
  end

  // configuration read data
  always_ff @(posedge clk) begin
    if (config_read) begin
      stream_read_data <= entry[14:0];
      stream_read_corrected <= single_error;
      stream_read_uncorrectable <= double_error;
    end
  end

  // error counting, one word a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= (check_valid || config_read) && single_error;
      ecc_uncorrectable <= (check_valid || config_read) && double_error;
    end
  end

endmodule
