// Descriptor FIFO of one class: gated flop entries and their verdicts.
module impu_delivery_queue #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_header,
  input  logic [6:0]   push_beats,
  input  logic         push_checked,
  input  logic [7:0]   push_sequence,

  input  logic         verdict_valid,
  input  logic         verdict_pass,

  input  logic         pop,

  output logic         head_valid,
  output logic         head_known,
  output logic         head_pass,
  output logic [6:0]   head_beats,
  output logic [7:0]   head_sequence,
  output logic [127:0] head_header
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [127:0] header;
    logic [6:0]   beats;
    logic [7:0]   sequence_number;
  } entry_t;

  entry_t                entries [DEPTH];
  logic [DEPTH-1:0]      known;
  logic [DEPTH-1:0]      pass;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] verdict_index;
  logic [INDEX_BITS:0]   count;

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic   entry_clock;
    entry_t stored;

    impu_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_index == INDEX_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= '{header: push_header, beats: push_beats, sequence_number: push_sequence};
    end

    assign entries[index] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      verdict_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (verdict_valid) begin
        verdict_index <= verdict_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  // Unchecked descriptors (completions) pass at once; a class is either
  // checked throughout or not at all, so one verdict index is enough.
  always_ff @(posedge clk) begin
    if (reset) begin
      known <= '0;
      pass <= '0;
    end else begin
      if (push) begin
        known[write_index] <= !push_checked;
        pass[write_index] <= !push_checked;
      end
      if (verdict_valid) begin
        known[verdict_index] <= 1'b1;
        pass[verdict_index] <= verdict_pass;
      end
    end
  end

  // head
  assign head_valid = count != '0;
  assign head_known = known[read_index];
  assign head_pass = pass[read_index];
  assign head_beats = entries[read_index].beats;
  assign head_sequence = entries[read_index].sequence_number;
  assign head_header = entries[read_index].header;

endmodule
