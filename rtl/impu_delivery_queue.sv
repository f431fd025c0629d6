// Descriptor FIFO of one class: gated flop entries, their verdicts and a head
// register. The head is a copy of the oldest entry, refilled on a pop from the
// entry behind it or from the descriptor pushed in the same cycle, so that the
// egress pick reads flops instead of a mux of the whole array.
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
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      next_select;
  logic [INDEX_BITS-1:0] verdict_index;
  logic [INDEX_BITS:0]   count;
  logic                  behind;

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

  // pointers and count
  logic [INDEX_BITS:0] count_kept;
  logic [INDEX_BITS:0] count_popped;

  assign count_kept = count + (INDEX_BITS+1)'(push);
  assign count_popped = count_kept - (INDEX_BITS+1)'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      next_select <= DEPTH'(2);
      verdict_index <= '0;
      count <= '0;
      behind <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_select <= next_select;
        next_select <= {next_select[DEPTH-2:0], next_select[DEPTH-1]};
      end
      if (verdict_valid) begin
        verdict_index <= verdict_index + 1'b1;
      end
      count <= pop ? count_popped : count_kept;
      behind <= pop ? (count_popped > (INDEX_BITS+1)'(1)) : (count_kept > (INDEX_BITS+1)'(1));
    end
  end

  // Unchecked descriptors (completions) pass at once. A class is either
  // checked throughout or not at all, so one verdict index is enough.
  logic [DEPTH-1:0] known_next;
  logic [DEPTH-1:0] pass_next;

  always_comb begin
    known_next = known;
    pass_next = pass;
    if (push) begin
      known_next[write_index] = !push_checked;
      pass_next[write_index] = !push_checked;
    end
    if (verdict_valid) begin
      known_next[verdict_index] = 1'b1;
      pass_next[verdict_index] = verdict_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      known <= '0;
      pass <= '0;
    end else begin
      known <= known_next;
      pass <= pass_next;
    end
  end

  // Head register. The read pointers are one-hot, so the entry behind the
  // head is an AND-OR of the array rather than a binary mux tree.
  entry_t following;
  entry_t next_entry;
  logic   refill;
  logic   known_kept;
  logic   known_popped;
  logic   pass_kept;
  logic   pass_popped;

  always_comb begin
    next_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      next_entry = next_entry | (entries[index] & {$bits(entry_t){next_select[index]}});
    end
  end

  assign known_kept = (known_next & read_select) != '0;
  assign known_popped = (known_next & next_select) != '0;
  assign pass_kept = (pass_next & read_select) != '0;
  assign pass_popped = (pass_next & next_select) != '0;

  assign following = behind ? next_entry
                            : '{header: push_header, beats: push_beats, sequence_number: push_sequence};
  assign refill = pop || (!head_valid && push);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_known <= 1'b0;
      head_pass <= 1'b0;
    end else begin
      head_valid <= pop ? (count_popped != '0) : (count_kept != '0);
      head_known <= pop ? known_popped : known_kept;
      head_pass <= pop ? pass_popped : pass_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_header <= following.header;
      head_beats <= following.beats;
      head_sequence <= following.sequence_number;
    end
  end

endmodule
