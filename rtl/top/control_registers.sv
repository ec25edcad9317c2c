// Control and status registers
module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,

  // request from the AHB slave, held until acknowledged
  input  logic        request,
  input  logic [11:0] address,
  input  logic        write,
  // verilator lint_off UNUSEDSIGNAL
  // No register is wider than 24 bits.
  input  logic [31:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        acknowledge,
  output logic [31:0] read_data,

  // status
  input  logic [1:0]  bank_busy,
  input  logic        fill_idle,
  input  logic [15:0] segments,

  output logic [23:0] trunc
);

  localparam logic [11:0] STATUS_OFFSET = 12'h000;
  localparam logic [11:0] TRUNC_OFFSET = 12'h004;
  localparam logic [11:0] SEGMENTS_OFFSET = 12'h008;
  localparam logic [23:0] TRUNC_RESET = 24'h03_8400;

  logic        request_seen;
  logic        fabric_reset_registered_n;
  logic        fabric_reset_seen_n;
  logic        access;
  logic        fill_lost;
  logic [31:0] selected;

  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_seen)
  );

  // Delay the fabric reset's assertion to the next edge
  // The fabric reset falls asynchronously, possibly just before an edge, where
  // it would let a register write reach only some of its bits. Its release
  // comes from a synchronizer in this clock and is taken at once.
  always_ff @(posedge clk) begin
    fabric_reset_registered_n <= fabric_rst_n;
  end

  assign fabric_reset_seen_n = fabric_rst_n || fabric_reset_registered_n;

  // Serve a new request once, then hold the answer until it drops.
  // Serve nothing during a reset, because the slave may still be sampling
  // read_data behind an acknowledge that the reset has just cleared.
  assign access = request_seen && !acknowledge && rst_n && fabric_reset_seen_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_reset_seen_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Read back
  always_comb begin
    case (address)
      STATUS_OFFSET:   selected = {28'b0, fill_idle, bank_busy, fill_lost};
      TRUNC_OFFSET:    selected = {8'b0, trunc};
      SEGMENTS_OFFSET: selected = {16'b0, segments};
      default:         selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

  // Set FILL_LOST by either reset, clear it by writing 1
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_reset_seen_n) begin
      fill_lost <= 1'b1;
    end else if (access && write && address == STATUS_OFFSET && write_data[0]) begin
      fill_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunc <= TRUNC_RESET;
    end else if (access && write && address == TRUNC_OFFSET) begin
      trunc <= write_data[23:0];
    end
  end

endmodule
