// Plane scorer
module plane_scorer (
  input  logic [12:0] plane,
  output logic [23:0] score
);

  logic [23:0] square;

  // square the clamped plane distance
  squarer #(
    .WIDTH (12)
  ) u_squarer (
    .value  (plane[11:0]),
    .square (square)
  );

  // saturate at 4096, whose square no longer fits
  assign score = plane[12] ? 24'hff_ffff : square;

endmodule
