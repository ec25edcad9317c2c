// Fill FIFO against its copy without the full check
module fill_fifo_stall_check (
  input  logic        fabric_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        fill_valid,
  input  logic        fill_bit
);

  logic [15:0] fill_addr;
  logic [63:0] fill_data;

  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_fabric_n;
  logic fabric_reset_core_n;
  logic fill_write_reset_n;
  logic fill_read_reset_n;

  localparam int RESET_CORE_CYCLES = 20;
  localparam int RESET_FABRIC_CYCLES = 10;

  logic        stall;
  logic        stall_before;
  logic        stall_earlier;

  logic        clk_before;
  logic        fabric_clk_before;
  logic        rst_n_before;
  logic        fabric_rst_n_before;
  logic [4:0]  core_low_edges;
  logic [3:0]  core_low_fabric_edges;
  logic [4:0]  fabric_low_edges;
  logic [3:0]  fabric_low_fabric_edges;
  logic        clk_rise;
  logic        fabric_clk_rise;
  logic [1:0]  core_edges;

  logic        fifo_stall;
  logic        beat_valid;
  logic [15:0] beat_addr;
  logic [63:0] beat_data;
  logic        empty;

  logic        unchecked_stall;
  logic        unchecked_beat_valid;
  logic [15:0] unchecked_beat_addr;
  logic [63:0] unchecked_beat_data;
  logic        unchecked_empty;

  // The queue's control reads no beat bit, and it stores and reads each bit on
  // its own, so one free bit on every address and data bit covers any beat.
  assign fill_addr = {16{fill_bit}};
  assign fill_data = {64{fill_bit}};

  // resets wired as at the top
  reset_synchronizer u_core_reset (
    .clk(clk),
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer u_fabric_reset (
    .clk(fabric_clk),
    .test_mode(test_mode),
    .reset_in_n(fabric_rst_n),
    .reset_out_n(fabric_reset_n)
  );

  reset_synchronizer u_core_reset_fabric (
    .clk(fabric_clk),
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_fabric_n)
  );

  reset_synchronizer u_fabric_reset_core (
    .clk(clk),
    .test_mode(test_mode),
    .reset_in_n(fabric_rst_n),
    .reset_out_n(fabric_reset_core_n)
  );

  assign fill_write_reset_n = fabric_reset_n && core_reset_fabric_n;
  assign fill_read_reset_n = core_reset_n && fabric_reset_core_n;

  fill_fifo u_fill_fifo (
    .write_clk(fabric_clk),
    .write_rst_n(fill_write_reset_n),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_stall(fifo_stall),
    .read_clk(clk),
    .read_rst_n(fill_read_reset_n),
    .beat_valid(beat_valid),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .empty(empty)
  );

  fill_fifo_unchecked u_unchecked (
    .write_clk(fabric_clk),
    .write_rst_n(fill_write_reset_n),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_stall(unchecked_stall),
    .read_clk(clk),
    .read_rst_n(fill_read_reset_n),
    .beat_valid(unchecked_beat_valid),
    .beat_addr(unchecked_beat_addr),
    .beat_data(unchecked_beat_data),
    .empty(unchecked_empty)
  );

  // the port's fill_stall and its last two fabric cycles
  assign stall = fifo_stall || !fill_write_reset_n;

  always @(posedge fabric_clk) begin
    stall_before <= stall;
    stall_earlier <= stall_before;
  end

  // The master stops within two cycles of fill_stall. The proof's second
  // task leaves this out, and must then fail.
`ifndef IGNORED_STALL
  always @* begin
    assume (!(fill_valid && stall && stall_before && stall_earlier));
  end
`endif

  // Both clocks run, with one to three core edges to each fabric edge.
  assign clk_rise = clk && !clk_before;
  assign fabric_clk_rise = fabric_clk && !fabric_clk_before;

  always @($global_clock) begin
    if (fabric_clk_rise)
      core_edges <= 0;
    else if (clk_rise)
      core_edges <= core_edges + 1;
  end

  always @* begin
    if (fabric_clk_rise)
      assume (core_edges + clk_rise >= 1);
    if (clk_rise && !fabric_clk_rise)
      assume (core_edges < 3);
  end

  // count both clocks' edges while each pin is low
  always @($global_clock) begin
    clk_before <= clk;
    fabric_clk_before <= fabric_clk;
    rst_n_before <= rst_n;
    fabric_rst_n_before <= fabric_rst_n;
    if (rst_n) begin
      core_low_edges <= 0;
      core_low_fabric_edges <= 0;
    end else begin
      if (clk_rise && core_low_edges < 31)
        core_low_edges <= core_low_edges + 1;
      if (fabric_clk_rise && core_low_fabric_edges < 15)
        core_low_fabric_edges <= core_low_fabric_edges + 1;
    end
    if (fabric_rst_n) begin
      fabric_low_edges <= 0;
      fabric_low_fabric_edges <= 0;
    end else begin
      if (clk_rise && fabric_low_edges < 31)
        fabric_low_edges <= fabric_low_edges + 1;
      if (fabric_clk_rise && fabric_low_fabric_edges < 15)
        fabric_low_fabric_edges <= fabric_low_fabric_edges + 1;
    end
  end

  // Both pins start low, and each is held for its minimum length of 20
  // core and 10 fabric cycles (Pungwe-NNE interface, Resets).
  always @* begin
    if (rst_n && !rst_n_before)
      assume (core_low_edges >= RESET_CORE_CYCLES && core_low_fabric_edges >= RESET_FABRIC_CYCLES);
    if (fabric_rst_n && !fabric_rst_n_before)
      assume (fabric_low_edges >= RESET_CORE_CYCLES && fabric_low_fabric_edges >= RESET_FABRIC_CYCLES);
  end

  // Every output of the two copies matches, the beat wherever it is valid.
  // The fill distributor takes a beat's address and data only with its valid.
  always @* begin
    assert (unchecked_stall == fifo_stall);
    assert (unchecked_beat_valid == beat_valid);
    assert (unchecked_empty == empty);
    if (beat_valid) begin
      assert (unchecked_beat_addr == beat_addr);
      assert (unchecked_beat_data == beat_data);
    end
  end

endmodule
