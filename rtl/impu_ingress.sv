// Ingress of the PCIe controller's TLP stream. The rx pins land in flops, and in
// the next cycle we decode the header into a descriptor and, for memory requests,
// a lookup with its first and last page, and add the eight (72,64) check bytes to
// the beat. Freed buffer space comes back from the delivery as per-class counts,
// which we return to the controller one credit pulse per class and channel a cycle.
module impu_ingress
  import impu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            core_active,

  input  logic            rx_hdr_valid,
  input  logic [127:0]    rx_hdr,
  input  logic            rx_data_valid,
  input  logic [511:0]    rx_data,
  output logic [2:0]      rx_hdr_credit,
  output logic [2:0]      rx_data_credit,
  output logic            rx_active,

  output logic            lookup_valid,
  output logic [1:0]      lookup_class,
  output logic [15:0]     lookup_requester,
  output logic [27:0]     lookup_first_page,
  output logic [27:0]     lookup_last_page,
  output logic            lookup_read,
  output logic            lookup_write,
  output logic            lookup_range_fault,
  output logic            lookup_unsupported,

  output logic            descriptor_valid,
  output logic [1:0]      descriptor_class,
  output logic [127:0]    descriptor_header,
  output logic [6:0]      descriptor_beats,
  output logic            descriptor_checked,
  output logic [7:0]      descriptor_sequence,

  output logic            beat_valid,
  output logic [1:0]      beat_class,
  output logic [575:0]    beat_data,

  output logic [7:0]      arrival_sequence,

  input  logic [2:0]      free_header,
  input  logic [2:0][6:0] free_beats
);

  // pin registers
  logic         header_pin_valid;
  logic [127:0] header;
  logic         data_pin_valid;
  logic [511:0] data;

  always_ff @(posedge clk) begin
    header_pin_valid <= rx_hdr_valid;
    header <= rx_hdr;
    data_pin_valid <= rx_data_valid;
    data <= rx_data;
  end

  // Transfers are taken only while rx_active is 1. A transfer that the controller
  // sent before it saw rx_active fall is therefore discarded here.
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_active <= 1'b0;
    end else begin
      rx_active <= core_active;
    end
  end

  logic header_in;
  logic data_in;

  assign header_in = header_pin_valid && rx_active;
  assign data_in = data_pin_valid && rx_active;

  // header fields
  logic [2:0] format;
  logic [4:0] tlp_type;
  logic [9:0] length;
  logic       has_data;
  logic       long_header;

  assign format = header[31:29];
  assign tlp_type = header[28:24];
  assign length = header[9:0];
  assign has_data = format[1];
  assign long_header = format[0];

  // kind and class
  logic       memory_read;
  logic       memory_write;
  logic       atomic;
  logic       completion;
  logic       message;
  logic [1:0] header_class;

  assign memory_read = (tlp_type == 5'b00000) && (format[2:1] == 2'b00);
  assign memory_write = (tlp_type == 5'b00000) && (format[2:1] == 2'b01);
  assign atomic = (format[2:1] == 2'b01)
               && ((tlp_type == 5'b01100) || (tlp_type == 5'b01101) || (tlp_type == 5'b01110));
  assign completion = (tlp_type == 5'b01010) && ((format == 3'b000) || (format == 3'b010));
  assign message = tlp_type[4:3] == 2'b10;

  always_comb begin
    if (completion) begin
      header_class = 2'(CLASS_COMPLETION);
    end else if (memory_write || message) begin
      header_class = 2'(CLASS_POSTED);
    end else begin
      header_class = 2'(CLASS_NONPOSTED);
    end
  end

  // Length 0 means 1024 doublewords, which the wrap of length - 1 gives for free.
  logic [9:0] last_dword_offset;
  logic [6:0] header_beats;

  assign last_dword_offset = length - 10'd1;
  assign header_beats = has_data ? 7'(last_dword_offset[9:4]) + 7'd1 : 7'd0;

  // Page range. The offset within the page carries into the page number exactly
  // when it exceeds the complement of length - 1, and bit 28 of the sum is 2^40.
  logic [31:0] address_high;
  logic [29:0] address_low;
  logic [37:0] first_dword;
  logic        page_carry;
  logic [28:0] last_page;
  logic        range_fault;

  assign address_high = long_header ? header[95:64] : 32'd0;
  assign address_low = long_header ? header[127:98] : header[95:66];
  assign first_dword = {address_high[7:0], address_low};
  assign page_carry = first_dword[9:0] > ~last_dword_offset;
  assign last_page = {1'b0, first_dword[37:10]} + 29'(page_carry);
  assign range_fault = (address_high[31:8] != 24'd0) || last_page[28];

  // beat tracking
  logic [6:0] beats_left;
  logic [1:0] current_class;
  logic       starts_data;
  logic       beat_in;

  assign starts_data = header_in && has_data;
  assign beat_in = data_in && (starts_data || (beats_left != 7'd0));

  always_ff @(posedge clk) begin
    if (reset || !rx_active) begin
      beats_left <= 7'd0;
    end else if (starts_data) begin
      beats_left <= header_beats - 7'd1;
    end else if (beat_in) begin
      beats_left <= beats_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (starts_data) begin
      current_class <= header_class;
    end
  end

  // arrival numbers
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_sequence <= 8'd0;
    end else if (header_in) begin
      arrival_sequence <= arrival_sequence + 8'd1;
    end
  end

  // beat check bytes
  logic [63:0] beat_check;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_code
    impu_secded_encode #(
      .DATA_BITS (64),
      .CHECK_BITS(8)
    ) u_encode (
      .data (data[64*lane+:64]),
      .check(beat_check[8*lane+:8])
    );
  end

  // outputs to lookup and delivery
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      descriptor_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      lookup_valid <= header_in && !completion;
      descriptor_valid <= header_in;
      beat_valid <= beat_in;
    end
  end

  always_ff @(posedge clk) begin
    lookup_class <= header_class;
    lookup_requester <= header[63:48];
    lookup_first_page <= first_dword[37:10];
    lookup_last_page <= last_page[27:0];
    lookup_read <= memory_read || atomic;
    lookup_write <= memory_write || atomic;
    lookup_range_fault <= range_fault;
    lookup_unsupported <= !(memory_read || memory_write || atomic || completion);

    descriptor_class <= header_class;
    descriptor_header <= header;
    descriptor_beats <= header_beats;
    descriptor_checked <= !completion;
    descriptor_sequence <= arrival_sequence;

    beat_class <= starts_data ? header_class : current_class;
    beat_data <= {beat_check, data};
  end

  // Credit return. A pulse goes out in the cycle after the free at the earliest,
  // and the counters drop whatever is freed while rx_active is 0, because the
  // controller gets its initial credits back when rx_active rises.
  logic [2:0][5:0] headers_owed;
  logic [2:0][8:0] beats_owed;
  logic [2:0]      header_return;
  logic [2:0]      beat_return;

  for (genvar class_index = 0; class_index < 3; class_index++) begin : g_credit
    assign header_return[class_index] = (headers_owed[class_index] != 6'd0)
                                     || free_header[class_index];
    assign beat_return[class_index] = (beats_owed[class_index] != 9'd0)
                                   || (free_beats[class_index] != 7'd0);

    always_ff @(posedge clk) begin
      if (reset || !rx_active) begin
        headers_owed[class_index] <= 6'd0;
        beats_owed[class_index] <= 9'd0;
      end else begin
        headers_owed[class_index] <= headers_owed[class_index]
                                   + 6'(free_header[class_index])
                                   - 6'(header_return[class_index]);
        beats_owed[class_index] <= beats_owed[class_index]
                                 + 9'(free_beats[class_index])
                                 - 9'(beat_return[class_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !rx_active) begin
      rx_hdr_credit <= 3'd0;
      rx_data_credit <= 3'd0;
    end else begin
      rx_hdr_credit <= header_return;
      rx_data_credit <= beat_return;
    end
  end

endmodule
