// Squarer
module squarer #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  logic [2*WIDTH-1:0] rows [WIDTH];

  // form one row per bit, counting each cross product once at double weight
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      rows[i] = '0;
      rows[i][2*i] = value[i];
      for (int j = 0; j < WIDTH; j++) begin
        if (j > i) begin
          rows[i][i+j+1] = value[i] & value[j];
        end
      end
    end
  end

  // add the rows in one tree
  always_comb begin
    square = '0;
    for (int i = 0; i < WIDTH; i++) begin
      square = square + rows[i];
    end
  end

endmodule
