// Search tile types
package search_tile_pkg;

  localparam int CONTEXTS = 8;
  localparam int CONTEXT_BITS = 3;

  // query as held in the tile: x, y, z, hypothesis, parity
  localparam int QUERY_BITS = 55;

  // start values of a search
  localparam logic [33:0] BEST_START = 34'h3_ffff_ffff;
  localparam logic [10:0] A_SATURATED = 11'd2047;
  localparam logic [12:0] PLANE_SATURATED = 13'd4096;

  // context fields written at offset 7
  typedef struct packed {
    logic        valid;
    logic        done;
    logic        pop;
    logic        phase;
    logic        node_write;
    logic [8:0]  node;
    logic        best_write;
    logic [33:0] best;
    logic [12:0] plane;
    logic        leaves_write;
    logic [1:0]  leaves;
    logic        depth_write;
    logic [3:0]  depth;
    logic        cache_write;
    logic        cache_valid;
    logic [8:0]  cache_node;
    logic [10:0] cache_a;
    logic        min_a_write;
    logic [10:0] min_a;
  } context_update_t;

  // round a plane distance down to an eight-bit code of exponent and mantissa
  function automatic logic [7:0] distance_code(input logic [10:0] value);
    if (value[10]) begin
      return {3'd6, value[10:6]};
    end else if (value[9]) begin
      return {3'd5, value[9:5]};
    end else if (value[8]) begin
      return {3'd4, value[8:4]};
    end else if (value[7]) begin
      return {3'd3, value[7:3]};
    end else if (value[6]) begin
      return {3'd2, value[6:2]};
    end else if (value[5]) begin
      return {3'd1, value[5:1]};
    end else begin
      return {3'd0, value[4:0]};
    end
  endfunction

  function automatic logic [10:0] decode_distance(input logic [7:0] code);
    return 11'(code[4:0]) << code[7:5];
  endfunction

  // square a code's distance as the mantissa's square shifted by twice the exponent
  function automatic logic [21:0] decode_square(input logic [7:0] code);
    logic [9:0] mantissa_square;
    mantissa_square = code[4:0] * code[4:0];
    return {12'd0, mantissa_square} << {code[7:5], 1'b0};
  endfunction

endpackage
