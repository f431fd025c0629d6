// The class index check must stop a run that brings index 3 to the delivery.
module class_index_bad_tb;
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic beat_valid = 1'b0;
  logic [1:0] beat_class = 2'd0;

  impu_class_index_check u_check (
    .clk              (clk),
    .reset            (reset),
    .descriptor_valid (1'b0),
    .descriptor_class (2'd0),
    .beat_valid       (beat_valid),
    .beat_class       (beat_class),
    .verdict_valid    (1'b0),
    .verdict_class    (2'd0),
    .engine_busy      (1'b0),
    .engine_class     (2'd0)
  );

  always #1 clk = !clk;

  initial begin
    repeat (2) @(posedge clk);
    reset = 1'b0;
    @(negedge clk);
    beat_valid = 1'b1;
    beat_class = 2'd3;
    repeat (2) @(posedge clk);
    $display("beat of class 3 sent");
    $finish;
  end
endmodule
