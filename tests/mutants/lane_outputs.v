// Distance lanes with free outputs
module distance_lane (
  input         clk,
  input         enable,
  input         test_enable,
  input  [47:0] query,
  input  [63:0] point,
  output        valid,
  output [33:0] distance,
  output [23:0] e
);
  assign valid = $anyseq;
  assign distance = $anyseq;
  assign e = $anyseq;
endmodule
