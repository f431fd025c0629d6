// SEC-DED encoder and decoder at every size that the RTL builds
`timescale 1ns/1ps

module secded_decode_tb;

  localparam int SIZES = 4;
  localparam int DATA_BITS [SIZES] = '{232, 64, 57, 26};
  localparam int CHECK_BITS [SIZES] = '{9, 8, 7, 6};
  localparam int WORDS = 34;
  localparam int DOUBLES = 64;
  localparam int REPORTED = 10;

  logic [SIZES-1:0] done = '0;
  int               errors [SIZES];
  int               singles [SIZES];
  int               doubles [SIZES];

  for (genvar s = 0; s < SIZES; s++) begin : g_size
    localparam int DATA = DATA_BITS[s];
    localparam int CHECK = CHECK_BITS[s];
    localparam int WIDTH = DATA + CHECK;

    logic [DATA-1:0]  data;
    logic [CHECK-1:0] check;
    logic [WIDTH-1:0] flip;
    logic [DATA-1:0]  corrected;
    logic             single_error;
    logic             double_error;

    impu_secded_encode #(
      .DATA_BITS (DATA),
      .CHECK_BITS(CHECK)
    ) u_encode (
      .data (data),
      .check(check)
    );

    impu_secded_decode #(
      .DATA_BITS (DATA),
      .CHECK_BITS(CHECK)
    ) u_decode (
      .data        (data ^ flip[DATA-1:0]),
      .check       (check ^ flip[WIDTH-1:DATA]),
      .corrected   (corrected),
      .single_error(single_error),
      .double_error(double_error)
    );

    // reference code (IMPU interface, SEC-DED codes)
    function automatic logic [CHECK-1:0] reference_check(input logic [DATA-1:0] word);
      logic [CHECK-2:0] hamming;
      int               position;
      hamming = '0;
      position = 2;
      for (int i = 0; i < DATA; i++) begin
        do position++; while ((position & (position - 1)) == 0);
        for (int j = 0; j < CHECK - 1; j++) begin
          if (((position >> j) & 1) != 0) hamming[j] ^= word[i];
        end
      end
      return {^{word, hamming}, hamming};
    endfunction

    function automatic string bit_name(input int index);
      return index < DATA ? $sformatf("data bit %0d", index) : $sformatf("check bit %0d", index - DATA);
    endfunction

    function automatic int first_difference(input logic [DATA-1:0] left, input logic [DATA-1:0] right);
      for (int i = 0; i < DATA; i++) begin
        if (left[i] !== right[i]) return i;
      end
      return -1;
    endfunction

    task automatic decode(input int word, input logic [WIDTH-1:0] bits, input string name,
                          input logic single_expected, input logic double_expected);
      string fault;
      flip = bits;
      #1;
      fault = "";
      if (!double_expected && corrected !== data) begin
        fault = $sformatf(" corrected wrong in bit %0d", first_difference(corrected, data));
      end
      if (single_error !== single_expected || double_error !== double_expected) begin
        fault = {fault, $sformatf(" single_error %b, double_error %b", single_error, double_error)};
      end
      if (fault != "") begin
        errors[s]++;
        if (errors[s] <= REPORTED) begin
          $error("%0d/%0d word %0d, %s:%s", DATA, CHECK, word, name, fault);
        end
      end
    endtask

    initial begin
      int first;
      int second;
      singles[s] = 0;
      doubles[s] = 0;
      errors[s] = 0;
      for (int word = 0; word < WORDS; word++) begin

        // all zero, all one, then random
        data = word == 1 ? '1 : '0;
        if (word > 1) begin
          for (int i = 0; i < DATA; i++) data[i] = 1'($urandom);
        end

        decode(word, '0, "no error", 1'b0, 1'b0);
        if (check !== reference_check(data)) begin
          errors[s]++;
          $error("%0d/%0d word %0d: check %h, expected %h", DATA, CHECK, word, check, reference_check(data));
        end

        for (int index = 0; index < WIDTH; index++) begin
          decode(word, WIDTH'(1) << index, {bit_name(index), " flipped"}, 1'b1, 1'b0);
          singles[s]++;
        end

        repeat (DOUBLES) begin
          first = $urandom_range(WIDTH - 1);
          second = (first + 1 + $urandom_range(WIDTH - 2)) % WIDTH;
          decode(word, (WIDTH'(1) << first) | (WIDTH'(1) << second),
                 {bit_name(first), " and ", bit_name(second), " flipped"}, 1'b0, 1'b1);
          doubles[s]++;
        end
      end

      $display("%0d/%0d: %0d words, %0d single and %0d double errors, %0d wrong decodes",
               DATA, CHECK, WORDS, singles[s], doubles[s], errors[s]);
      done[s] = 1'b1;
    end
  end

  initial begin
    wait (&done);
    if (errors.sum() != 0) begin
      $display("SECDED DECODE FAIL: %0d wrong decodes", errors.sum());
      $fatal(1);
    end
    $display("SECDED DECODE PASS: %0d sizes, %0d single and %0d double errors", SIZES, singles.sum(), doubles.sum());
    $finish;
  end

endmodule
