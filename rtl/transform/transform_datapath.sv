// Pose transform datapath
module transform_datapath (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         slot_valid,
  input  logic         slot_first,
  input  logic [7:0]   slot_tag,
  input  logic [53:0]  slot_point,
  input  logic [233:0] pose_data,
  output logic         result_valid,
  output logic [56:0]  result_query
);

  // Each product comes out 2^35 - 2^18 too large, and the rounding half is
  // 2^17, so one constant per row corrects both.
  localparam logic [41:0] PRODUCT_BIAS = (42'd1 << 35) - (42'd1 << 18);
  localparam logic [41:0] ROW_CONSTANT = (42'd1 << 17) - 42'd3 * PRODUCT_BIAS;

  logic [3:0]       stage_valid;
  logic [3:0][7:0]  stage_tag;

  logic [53:0]      operand_point;
  logic [233:0]     operand_pose;

  logic [8:0][35:0] multiplier_sum;
  logic [8:0][35:0] multiplier_carry;
  logic [8:0][35:0] product_sum;
  logic [8:0][35:0] product_carry;
  logic [2:0][23:0] product_translation;

  logic [2:0]       fits;
  logic [2:0][15:0] coordinate;

  // move the valid bits and tags along
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[2:0], slot_tag};
  end

  // capture the point and, on a hypothesis's first slot, the pose
  always_ff @(posedge clk) begin
    operand_point <= slot_point;
  end

  always_ff @(posedge clk) begin
    if (slot_valid && slot_first) begin
      operand_pose <= pose_data;
    end
  end

  // multiply, entry k = 3i + j taking coordinate j
  for (genvar k = 0; k < 9; k++) begin : g_product
    transform_multiplier u_multiplier (
      .coordinate (operand_point[18 * (k % 3) +: 18]),
      .rotation   (operand_pose[18 * k +: 18]),
      .sum        (multiplier_sum[k]),
      .carry      (multiplier_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    product_sum <= multiplier_sum;
    product_carry <= multiplier_carry;
    product_translation <= operand_pose[233:162];
  end

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [7:0][41:0] terms;
    logic [41:0]      sum;
    logic [41:0]      carry;
    logic             low_carry_next;
    logic [23:0]      upper_sum;
    logic [23:0]      upper_carry;
    logic             low_carry;
    logic [23:0]      rounded;

    // add the row and its translation in carry-save form
    for (genvar j = 0; j < 3; j++) begin : g_term
      assign terms[2 * j] = 42'(product_sum[3 * i + j]);
      assign terms[2 * j + 1] = 42'(product_carry[3 * i + j]);
    end
    assign terms[6] = 42'($signed({product_translation[i], 16'd0}));
    assign terms[7] = ROW_CONSTANT;

    transform_carry_save_tree #(
      .TERMS (8),
      .WIDTH (42)
    ) u_tree (
      .terms (terms),
      .sum   (sum),
      .carry (carry)
    );

    // Add the low 18 bits here, so that the next stage adds only 24 bits
    // and this carry.
    assign low_carry_next = 1'((19'(sum[17:0]) + 19'(carry[17:0])) >> 18);

    always_ff @(posedge clk) begin
      upper_sum <= sum[41:18];
      upper_carry <= carry[41:18];
      low_carry <= low_carry_next;
    end

    // finish the sum and drop 18 fraction bits
    always_ff @(posedge clk) begin
      rounded <= upper_sum + upper_carry + 24'(low_carry);
    end

    // saturate to the map range
    assign fits[i] = &rounded[23:15] || !(|rounded[23:15]);
    assign coordinate[i] = fits[i] ? rounded[15:0] : {rounded[23], {15{!rounded[23]}}};
  end

  assign result_valid = stage_valid[3];
  assign result_query = {!(&fits), stage_tag[3], coordinate};

endmodule
