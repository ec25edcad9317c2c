// Reset release at the point port
`timescale 1ns/1ps

module pungwe_nne_release_tb;

  // reset timing
  localparam int RESET_FABRIC_CYCLES = 10;
  localparam int RESET_CORE_CYCLES = 20;
  localparam int ROUNDS = 24;

  // The release passes the two synchronizer flops, the transform's register of
  // the core reset and the register of point_ready, so point_ready may rise
  // at the fourth core edge after rst_n rises and no earlier.
  localparam int RELEASE_EDGES = 4;

  // edges allowed for point_ready to rise once the release has passed
  localparam int RISE_LIMIT = 16;

  // ports
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic point_valid = 1'b0;
  logic point_ready;
  logic [63:0] point_data = '0;
  logic score_valid;
  logic score_ready = 1'b1;
  logic [31:0] score_data;
  logic fill_valid = 1'b0;
  logic [15:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic fill_stall;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  pungwe_nne dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_data(point_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_stall(fill_stall),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  // run options
  int seed;
  real core_period;
  real fabric_period;
  real reset_ns;

  // progress and errors
  int error_count = 0;
  int points_taken = 0;
  longint core_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  always @(posedge clk)
    if (point_valid && point_ready)
      points_taken <= points_taken + 1;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR core cycle %0d, %0.3f ns: %s", core_cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    $display("bench: %0d points taken, %0d errors", points_taken, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // a one-point segment, with reserved bits set
  function automatic logic [63:0] random_point();
    logic [63:0] point;
    point = {$urandom, $urandom};
    point[54] = 1'b1;
    return point;
  endfunction

  // Release rst_n inside a core period, with a point already offered, and
  // count the core edges until point_ready rises.
  task automatic release_round(int round, bit both);
    int edges;
    real offset;

    @(negedge clk);
    rst_n = 1'b0;
    if (both)
      fabric_rst_n = 1'b0;
    #(reset_ns);
    @(posedge clk);
    offset = (0.1 + 0.8 * $urandom_range(1000, 0) / 1000.0) * core_period;
    #(offset);
    point_valid = 1'b1;
    point_data = random_point();
    rst_n = 1'b1;
    if (both)
      fabric_rst_n = 1'b1;

    // Judge point_ready a little after each edge, before the next one.
    edges = 0;
    while (edges < RELEASE_EDGES + RISE_LIMIT) begin
      @(posedge clk);
      edges++;
      #(core_period / 4.0);
      if (point_ready)
        break;
    end
    if (!point_ready)
      report_error($sformatf("round %0d: point_ready still low %0d core edges after rst_n rose", round, edges));
    else if (edges < RELEASE_EDGES)
      report_error($sformatf("round %0d: point_ready rose at core edge %0d after rst_n, not at %0d or later",
                             round, edges, RELEASE_EDGES));

    // The offered point is taken at the next edge.
    @(posedge clk);
    #(core_period / 4.0);
    point_valid = 1'b0;
    point_data = {$urandom, $urandom};
    $display("bench: round %0d (%s reset, release %0.3f ns into the period): point_ready rose at core edge %0d",
             round, both ? "both" : "core", offset, edges);

    // let the point's queries run for a while before the next reset
    repeat ($urandom_range(200, 0)) @(posedge clk);
  endtask

  initial begin : main
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    void'($urandom(seed));

    // The fabric clock runs at half the core rate, a little off so that the
    // release walks over the crossings.
    fabric_period = 2.0 * core_period * (1.0 + ((seed % 5) - 2) * 0.0015);
    reset_ns = RESET_FABRIC_CYCLES * fabric_period;
    if (reset_ns < RESET_CORE_CYCLES * core_period)
      reset_ns = RESET_CORE_CYCLES * core_period;
    $display("bench: seed %0d, clk %0.4f ns, fabric_clk %0.4f ns, resets %0.3f ns", seed, core_period,
             fabric_period, reset_ns);

    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #($urandom_range(999, 0) * fabric_period / 1000.0);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    // Drop both pins before the first edge, so that their clears apply.
    #(core_period / 4.0);
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(reset_ns);
    fabric_rst_n = 1'b1;

    // release the core reset alone, and every third round both resets
    for (int round = 0; round < ROUNDS; round++)
      release_round(round, round % 3 == 2);
    finish_run();
  end

  // port rule during the reset itself
  logic core_pin_low;

  assign #0.01 core_pin_low = !rst_n;

  assert property (@(posedge clk) core_pin_low |-> !point_ready)
    else report_error("point_ready is high while rst_n is low");

  // watchdog
  initial begin : watchdog
    wait (core_period > 0.0);
    #(20000 * core_period);
    report_error("watchdog: the run is still going after 20000 core cycles");
    finish_run();
  end

endmodule
