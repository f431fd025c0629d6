// Extended Hamming check bits: Hamming bits low, overall parity on top.
module impu_secded_encode #(
  parameter int DATA_BITS = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);
  import impu_pkg::*;

  localparam int HAMMING = CHECK_BITS - 1;

  logic [HAMMING-1:0] hamming;

  for (genvar j = 0; j < HAMMING; j++) begin : g_hamming
    logic [DATA_BITS-1:0] select;
    for (genvar i = 0; i < DATA_BITS; i++) begin : g_select
      assign select[i] = ((data_position(i) >> j) & 1) != 0;
    end
    assign hamming[j] = ^(data & select);
  end

  assign check = {^{data, hamming}, hamming};

endmodule
