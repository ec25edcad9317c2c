// Stack unit inputs in the search tile
module stack_reset_inputs_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  scan_in,
  input  logic        query_valid,
  input  logic [56:0] query_data,
  input  logic        result_credit,
  input  logic        fill_valid,
  input  logic [11:0] fill_addr,
  input  logic [63:0] fill_data
);

  logic [1:0]  scan_out;
  logic        query_credit;
  logic        result_valid;
  logic [30:0] result_data;

  logic        reset_seen = 1'b0;
  logic        reset_acted = 1'b0;
  logic        quiet;

  // Scan is off, as the sign-off holds it outside scan shift.
  search_tile u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .query_valid   (query_valid),
    .query_data    (query_data),
    .query_credit  (query_credit),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data)
  );

  // sample the stack unit's reset as its flops do
  always @(posedge clk) begin
    reset_seen <= !u_tile.core_rst_n;
    if (!u_tile.core_rst_n)
      reset_acted <= 1'b1;
  end

  // After an edge in reset the stack unit sees no pop, push or fill write,
  // and once reset has acted a push never meets a pop's read. The second
  // task checks the first cycle of a reset as well, and must fail.
`ifdef FIRST_RESET_CYCLE
  assign quiet = !u_tile.core_rst_n;
`else
  assign quiet = reset_seen;
`endif

  always @* begin
    if (quiet)
      assert (!u_tile.issue_pop && !u_tile.push_write && u_tile.fill_stack_write == 2'b00);
    if (reset_acted && u_tile.push_write)
      assert (!u_tile.u_stack_unit.early_valid[2]);
  end

endmodule
