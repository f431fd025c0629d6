// Beats waiting for a write slot of one buffer bank.
module impu_delivery_bank_queue #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         push,
  input  logic [1:0]   push_class,
  input  logic [7:0]   push_row,
  input  logic [575:0] push_data,

  input  logic         pop,

  output logic         head_valid,
  output logic [1:0]   head_class,
  output logic [7:0]   head_row,
  output logic [575:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [1:0]            classes [DEPTH];
  logic [7:0]            rows [DEPTH];
  logic [575:0]          data [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (push) begin
      classes[write_index] <= push_class;
      rows[write_index] <= push_row;
      data[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_class = classes[read_index];
  assign head_row = rows[read_index];
  assign head_data = data[read_index];

endmodule
