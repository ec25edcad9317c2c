// Reset synchronizer
module reset_synchronizer (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Sample the pin
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
  end

  // The pin clears the second stage at once, so that the reset reaches the
  // ports before the next edge, also from a power-on state. Release still
  // passes both stages.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      second_stage <= 1'b0;
    end else begin
      second_stage <= first_stage;
    end
  end

  // Hand the pin straight to the flops in test mode
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
