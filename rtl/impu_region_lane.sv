// One region entry against the request's page pair, results registered.
module impu_region_lane (
  input  logic        clk,
  input  logic [57:0] entry,
  input  logic [27:0] first_page,
  input  logic [27:0] last_page,
  input  logic        read,
  input  logic        write,
  output logic        allow,
  output logic        deny,
  output logic        partial
);

  logic [27:0] base;
  logic [27:0] limit;
  logic        read_enable;
  logic        write_enable;
  logic        enabled;
  logic        contains;
  logic        overlaps;
  logic        permits;

  assign base = entry[27:0];
  assign limit = entry[55:28];
  assign read_enable = entry[56];
  assign write_enable = entry[57];
  assign enabled = read_enable || write_enable;

  // A region whose base lies above its limit contains nothing, which the two
  // bounds already give, and overlaps nothing, which needs its own compare.
  assign contains = (base <= first_page) && (last_page <= limit);
  assign overlaps = (base <= limit) && (first_page <= limit) && (base <= last_page);
  assign permits = (read_enable || !read) && (write_enable || !write);

  always_ff @(posedge clk) begin
    allow <= enabled && contains && permits;
    deny <= enabled && contains && !permits;
    partial <= enabled && overlaps && !contains;
  end

endmodule
