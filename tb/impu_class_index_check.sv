// Class indices that reach the delivery's three-entry arrays. Synthesis is
// free to give any value for index 3, and the equivalence check takes the
// RTL's x there as a don't-care, so the bench shows that index 3 never comes.
module impu_class_index_check (
  input logic       clk,
  input logic       reset,
  input logic       descriptor_valid,
  input logic [1:0] descriptor_class,
  input logic       beat_valid,
  input logic [1:0] beat_class,
  input logic       verdict_valid,
  input logic [1:0] verdict_class,
  input logic       engine_busy,
  input logic [1:0] engine_class
);

  always @(posedge clk) begin
    if (!reset) begin
      if (descriptor_valid && descriptor_class == 2'd3) $error("class index 3 on a descriptor");
      if (beat_valid && beat_class == 2'd3) $error("class index 3 on a beat");
      if (verdict_valid && verdict_class == 2'd3) $error("class index 3 on a verdict");
      if (engine_busy && engine_class == 2'd3) $error("class index 3 at the egress engine");
    end
  end

endmodule

bind impu_delivery impu_class_index_check u_class_index_check (.*);
