// Extended Hamming check: corrects one bit, flags two.
module impu_secded_decode #(
  parameter int DATA_BITS = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  single_error,
  output logic                  double_error
);
  import impu_pkg::*;

  localparam int HAMMING = CHECK_BITS - 1;

  logic [CHECK_BITS-1:0] expected;
  logic [HAMMING-1:0]    syndrome;
  logic                  parity;

  impu_secded_encode #(
    .DATA_BITS (DATA_BITS),
    .CHECK_BITS(CHECK_BITS)
  ) u_encode (
    .data (data),
    .check(expected)
  );

  assign syndrome = expected[HAMMING-1:0] ^ check[HAMMING-1:0];
  assign parity = ^{data, check};

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_correct
    assign corrected[i] = data[i] ^ (parity && (syndrome == HAMMING'(data_position(i))));
  end

  assign single_error = parity;
  assign double_error = !parity && (syndrome != '0);

endmodule
