// Distance lane
module distance_lane (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic [47:0] query,
  input  logic [63:0] point,
  output logic        valid,
  output logic [33:0] distance,
  output logic [23:0] e
);

  logic               lane_clk;
  logic [15:0]        magnitude        [3];
  logic signed [5:0]  oriented_normal  [3];
  logic [15:0]        stage2_magnitude [3];
  logic signed [5:0]  stage2_normal    [3];
  logic               stage2_empty;
  logic [31:0]        square           [3];
  logic [31:0]        stage3_square    [3];
  logic signed [21:0] stage3_product   [3];
  logic               stage3_empty;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [15:0]       query_coordinate;
    logic [15:0]       point_coordinate;
    logic [16:0]       forward;
    logic [15:0]       backward;
    logic signed [5:0] normal;

    // take the difference as magnitude and sign
    assign query_coordinate = query[16*axis +: 16];
    assign point_coordinate = point[16*axis +: 16];
    assign forward = {query_coordinate[15], query_coordinate} - {point_coordinate[15], point_coordinate};
    assign backward = point_coordinate - query_coordinate;
    assign magnitude[axis] = forward[16] ? backward : forward[15:0];

    // turn the normal so that it multiplies the magnitude
    assign normal = 6'($signed(point[48 + 5*axis +: 5]));
    assign oriented_normal[axis] = forward[16] ? -normal : normal;

    always_ff @(posedge lane_clk) begin
      stage2_magnitude[axis] <= magnitude[axis];
      stage2_normal[axis] <= oriented_normal[axis];
    end

    // square and project at offset 2
    squarer #(
      .WIDTH (16)
    ) u_squarer (
      .value  (stage2_magnitude[axis]),
      .square (square[axis])
    );

    always_ff @(posedge lane_clk) begin
      stage3_square[axis] <= square[axis];
      stage3_product[axis] <= stage2_normal[axis] * $signed({1'b0, stage2_magnitude[axis]});
    end
  end

  always_ff @(posedge lane_clk) begin
    stage2_empty <= point[63];
    stage3_empty <= stage2_empty;
  end

  // add the axes at offset 3
  always_ff @(posedge lane_clk) begin
    valid <= !stage3_empty;
    distance <= {2'b00, stage3_square[0]} + {2'b00, stage3_square[1]} + {2'b00, stage3_square[2]};
    e <= 24'(stage3_product[0]) + 24'(stage3_product[1]) + 24'(stage3_product[2]);
  end

endmodule
