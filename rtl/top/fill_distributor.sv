// Fill distributor
module fill_distributor
  import pungwe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // beats from the crossing FIFO
  input  logic                       beat_valid,
  input  logic [15:0]                beat_addr,
  input  logic [63:0]                beat_data,

  // to the partitions and the likelihood table
  output logic [3:0]                 tile_fill_valid,
  output logic                       transform_fill_valid,
  output logic                       table_fill_valid,
  output logic [FILL_ADDR_WIDTH-1:0] fill_addr,
  output logic [FILL_DATA_WIDTH-1:0] fill_data,
  output logic                       busy
);

  logic [3:0] partition;

  assign partition = beat_addr[15:12];

  // Select the partition by the upper address bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_fill_valid <= '0;
      transform_fill_valid <= 1'b0;
      table_fill_valid <= 1'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        tile_fill_valid[t] <= beat_valid && partition == 4'(t);
      end
      transform_fill_valid <= beat_valid && partition == 4'd4;
      table_fill_valid <= beat_valid && partition == 4'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fill_addr <= beat_addr[FILL_ADDR_WIDTH-1:0];
      fill_data <= beat_data;
    end
  end

  assign busy = (tile_fill_valid != '0) || transform_fill_valid || table_fill_valid;

endmodule
