// Core clock that toggles at every formal step
module clock_steps (
  input clk
);
  reg clock_before;
  reg started = 1'b0;

  always @($global_clock) begin
    clock_before <= clk;
    started <= 1'b1;
  end

  always @* begin
    if (started)
      assume (clk != clock_before);
  end
endmodule
