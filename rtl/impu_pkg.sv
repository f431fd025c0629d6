package impu_pkg;

  // traffic classes
  localparam int CLASS_POSTED = 0;
  localparam int CLASS_NONPOSTED = 1;
  localparam int CLASS_COMPLETION = 2;

  // fault codes
  localparam logic [3:0] FAULT_DISABLED = 4'd0;
  localparam logic [3:0] FAULT_UNSUPPORTED = 4'd1;
  localparam logic [3:0] FAULT_TABLE_ECC = 4'd2;
  localparam logic [3:0] FAULT_NO_CONTEXT = 4'd3;
  localparam logic [3:0] FAULT_RANGE = 4'd4;
  localparam logic [3:0] FAULT_PARTIAL = 4'd5;
  localparam logic [3:0] FAULT_PERMISSION = 4'd6;
  localparam logic [3:0] FAULT_NO_REGION = 4'd7;
  localparam logic [3:0] FAULT_BUFFER_ECC = 4'd8;

  // initial ingress credits
  localparam int POSTED_HDR_CREDITS = 32;
  localparam int POSTED_DATA_CREDITS = 256;
  localparam int NONPOSTED_HDR_CREDITS = 32;
  localparam int NONPOSTED_DATA_CREDITS = 64;
  localparam int COMPLETION_HDR_CREDITS = 16;
  localparam int COMPLETION_DATA_CREDITS = 192;

  // buffer rows per class
  localparam int POSTED_ROWS = 128;
  localparam int NONPOSTED_ROWS = 32;
  localparam int COMPLETION_ROWS = 96;

  // table clear after a core reset
  localparam int CLEAR_CYCLES = 256;

  // error injection targets
  localparam logic [4:0] INJECT_STREAM = 5'd0;
  localparam logic [4:0] INJECT_REGION0 = 5'd1;
  localparam logic [4:0] INJECT_DATA0 = 5'd9;
  localparam logic [4:0] INJECT_CHECK0 = 5'd17;
  localparam logic [4:0] INJECT_LOG = 5'd19;

  // Hamming bits for a SEC-DED code over data_bits
  function automatic int hamming_bits(input int data_bits);
    int r;
    r = 1;
    while ((1 << r) < data_bits + r + 1) r = r + 1;
    return r;
  endfunction

  // codeword position of data bit index (positions that are not powers of two)
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) count = count + 1;
    end
    return position;
  endfunction

endpackage
