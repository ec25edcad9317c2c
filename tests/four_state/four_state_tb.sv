// Pungwe-NNE four-state check after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real FABRIC_PERIOD = 2.352;
  localparam int RESET_FABRIC_CYCLES = 10;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  wire point_ready;
  wire score_valid;
  wire [31:0] score_data;
  wire fill_stall;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [11:0] scan_out;

  // An output that nothing drives, watched instead of scan_out[0] with +undriven
  // to show that the check fails.
  wire undriven;

  pungwe_nne dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .point_valid(1'b0),
    .point_ready(point_ready),
    .point_data(64'h0),
    .score_valid(score_valid),
    .score_ready(1'b0),
    .score_data(score_data),
    .fill_valid(1'b0),
    .fill_addr(16'h0),
    .fill_data(64'h0),
    .fill_stall(fill_stall),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in(12'h0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  int passed = 0;
  int failed = 0;
  bit checking = 1'b0;
  bit watch_undriven = 1'b0;
  wire [11:0] watched_scan = watch_undriven ? {scan_out[11:1], undriven} : scan_out;

  // Count one sample of an output as passed or failed.
  task automatic check_known(input string name, input logic [11:0] value, input int width);
    logic [11:0] mask;
    mask = (12'h1 << width) - 12'h1;
    if ((^(value & mask)) === 1'bx) begin
      failed++;
      if (failed <= 20)
        $display("four_state: %s is %b at %0.3f ns", name, value & mask, $realtime);
    end else begin
      passed++;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_known("point_ready", {11'h0, point_ready}, 1);
      check_known("score_valid", {11'h0, score_valid}, 1);
      check_known("scan_out", watched_scan, 12);
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      check_known("fill_stall", {11'h0, fill_stall}, 1);
      check_known("ahb_hreadyout", {11'h0, ahb_hreadyout}, 1);
      check_known("ahb_hresp", {11'h0, ahb_hresp}, 1);
      check_known("scan_out", watched_scan, 12);
    end
  end

  initial begin
    watch_undriven = $test$plusargs("undriven");

    // hold both resets for the minimum length
    $display("four_state: resets held for %0d fabric cycles", RESET_FABRIC_CYCLES);
    repeat (RESET_FABRIC_CYCLES) @(posedge fabric_clk);
    #(0.2);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // check the control outputs after the release
    @(posedge clk);
    checking = 1'b1;
    $display("four_state: checking control outputs for %0d core cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("four_state: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "four_state: control outputs are unknown after reset");
    $finish;
  end

endmodule
