// Fill crossing FIFO
module fill_fifo (
  // fabric side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        fill_valid,
  input  logic [15:0] fill_addr,
  input  logic [63:0] fill_data,
  output logic        fill_stall,

  // core side
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        beat_valid,
  output logic [15:0] beat_addr,
  output logic [63:0] beat_data,
  output logic        empty
);

  localparam int DEPTH = 8;
  localparam int STALL_LEVEL = DEPTH / 2;

  logic [79:0] storage [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] occupancy_next;
  logic       full;
  logic       take;

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;

  // Bring the read pointer over
  synchronizer #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .data_in(read_gray),
    .data_out(read_gray_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : g_gray_to_binary
    assign read_pointer_seen[i] = ^(read_gray_seen >> i);
  end

  // Take a beat in every cycle it is sent
  assign full = (write_pointer - read_pointer_seen) == 4'(DEPTH);
  assign take = fill_valid && !full;
  assign write_pointer_next = write_pointer + take;
  assign occupancy_next = write_pointer_next - read_pointer_seen;

  always_ff @(posedge write_clk) begin
    if (take) begin
      storage[write_pointer[2:0]] <= {fill_addr, fill_data};
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Stall from half full, and throughout either reset
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      fill_stall <= 1'b1;
    end else begin
      fill_stall <= occupancy_next >= 4'(STALL_LEVEL);
    end
  end

  // Bring the write pointer over
  synchronizer #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .data_in(write_gray),
    .data_out(write_gray_seen)
  );

  // Read one beat per cycle
  assign empty = read_gray == write_gray_seen;
  assign read_pointer_next = read_pointer + !empty;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      beat_valid <= !empty;
    end
  end

  // The slot was written at least two read cycles before its pointer
  // arrived, so it is stable while it is read here.
  always_ff @(posedge read_clk) begin
    if (!empty) begin
      {beat_addr, beat_data} <= storage[read_pointer[2:0]];
    end
  end

endmodule
