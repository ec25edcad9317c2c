// Pose table fill writer
module transform_fill_writer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         fill_valid,
  input  logic [7:0]   fill_addr,
  input  logic [63:0]  fill_data,
  output logic         pose_write,
  output logic [5:0]   pose_write_address,
  output logic [255:0] pose_write_data
);

  logic             beat_valid;
  logic [7:0]       beat_address;
  logic [63:0]      beat_data;
  logic [2:0][63:0] held_beat;
  logic [1:0]       beat_number;

  // register the fill port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_address <= fill_addr;
    beat_data <= fill_data;
  end

  assign beat_number = beat_address[1:0];

  // hold beats 0 to 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_beat <= '0;
    end else if (beat_valid && beat_number != 2'd3) begin
      held_beat[beat_number] <= beat_data;
    end
  end

  // write the word at beat 3
  assign pose_write = beat_valid && beat_number == 2'd3;
  assign pose_write_address = beat_address[7:2];
  assign pose_write_data = {beat_data, held_beat};

endmodule
