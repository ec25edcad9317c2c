// Carry-save adder tree
module transform_carry_save_tree #(
  parameter int TERMS = 3,
  parameter int WIDTH = 8
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  localparam int STEPS = TERMS - 2;

  logic [WIDTH-1:0] queue [TERMS + 2 * STEPS];

  for (genvar t = 0; t < TERMS; t++) begin : g_input
    assign queue[t] = terms[t];
  end

  // Compress the three oldest terms into two new ones at the back of the
  // queue. Taken in this order the tree is as shallow as a Wallace tree.
  for (genvar n = 0; n < STEPS; n++) begin : g_step
    assign queue[TERMS + 2 * n] = queue[3 * n] ^ queue[3 * n + 1] ^ queue[3 * n + 2];
    assign queue[TERMS + 2 * n + 1] = ((queue[3 * n] & queue[3 * n + 1]) | (queue[3 * n] & queue[3 * n + 2]) | (queue[3 * n + 1] & queue[3 * n + 2])) << 1;
  end

  assign sum = queue[3 * STEPS];
  assign carry = queue[3 * STEPS + 1];

endmodule
