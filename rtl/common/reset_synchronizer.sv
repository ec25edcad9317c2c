// Reset synchronizer
module reset_synchronizer (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_seen_n;

  synchronizer #(
    .WIDTH(1)
  ) u_synchronizer (
    .clk(clk),
    .data_in(reset_in_n),
    .data_out(reset_seen_n)
  );

  // Hand the pin straight to the flops in test mode
  assign reset_out_n = test_mode ? reset_in_n : reset_seen_n;

endmodule
