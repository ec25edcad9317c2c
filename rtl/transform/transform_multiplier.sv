// Signed 18x18 multiplier to carry-save form
module transform_multiplier (
  input  logic [17:0] coordinate,
  input  logic [17:0] rotation,
  output logic [35:0] sum,
  output logic [35:0] carry
);

  logic [17:0][35:0] rows;

  // Form one row per rotation bit with its sign bit inverted, so that no row
  // is sign-extended. The row of negative weight takes the complement. This
  // leaves sum + carry = product + 2^35 - 2^18, which the caller removes.
  for (genvar k = 0; k < 18; k++) begin : g_row
    logic [17:0] selected;
    if (k < 17) begin : g_positive
      assign selected = rotation[k] ? coordinate : 18'd0;
    end else begin : g_negative
      assign selected = rotation[k] ? ~coordinate : 18'h3ffff;
    end
    assign rows[k] = 36'({!selected[17], selected[16:0]}) << k;
  end

  // reduce the rows
  transform_carry_save_tree #(
    .TERMS (18),
    .WIDTH (36)
  ) u_tree (
    .terms (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
