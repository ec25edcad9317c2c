// Minimum tree
module minimum_tree
  import search_tile_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        lane_valid    [LANES],
  input  logic [33:0] lane_distance [LANES],
  input  logic [23:0] lane_e        [LANES],
  input  logic [33:0] best,
  input  logic [21:0] cache_square,
  input  logic [21:0] min_square,
  output logic        better,
  output logic [33:0] winner_distance,
  output logic [12:0] winner_plane,
  output logic        cache_below_winner,
  output logic        min_below_winner
);

  localparam int PAIRS = LANES / 2;

  logic        pair_valid       [PAIRS];
  logic [33:0] pair_distance    [PAIRS];
  logic [23:0] pair_e           [PAIRS];
  logic        pair_below_best  [PAIRS];
  logic        cache_below_pair [PAIRS];
  logic        min_below_pair   [PAIRS];
  logic [12:0] pair_plane       [PAIRS];
  logic        winner;

  // keep the lower point on a tie, and skip empty slots
  function automatic logic lower_wins(input logic lower_valid, input logic [33:0] lower_distance,
                                      input logic upper_valid, input logic [33:0] upper_distance);
    return lower_valid && (!upper_valid || (lower_distance <= upper_distance));
  endfunction

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [23:0] magnitude;

    // compare neighbouring lanes at offset 4
    always_ff @(posedge clk) begin
      if (lower_wins(lane_valid[2*p], lane_distance[2*p], lane_valid[2*p+1], lane_distance[2*p+1])) begin
        pair_distance[p] <= lane_distance[2*p];
        pair_e[p] <= lane_e[2*p];
      end else begin
        pair_distance[p] <= lane_distance[2*p+1];
        pair_e[p] <= lane_e[2*p+1];
      end
      pair_valid[p] <= lane_valid[2*p] || lane_valid[2*p+1];
    end

    // compare each pair with the radius and the stack bounds at offset 5
    assign pair_below_best[p] = pair_valid[p] && (pair_distance[p] < best);
    assign cache_below_pair[p] = ({12'd0, cache_square} < pair_distance[p]);
    assign min_below_pair[p] = ({12'd0, min_square} < pair_distance[p]);

    // clamp the plane distance where its square saturates
    assign magnitude = pair_e[p][23] ? -pair_e[p] : pair_e[p];
    assign pair_plane[p] = (magnitude >= 24'd4096) ? PLANE_SATURATED : magnitude[12:0];
  end

  // pick the nearer pair
  if (PAIRS == 1) begin : g_single
    assign winner = 1'b0;
  end else begin : g_two
    assign winner = !lower_wins(pair_valid[0], pair_distance[0], pair_valid[1], pair_distance[1]);
  end

  always_ff @(posedge clk) begin
    better <= pair_below_best[winner];
    winner_distance <= pair_distance[winner];
    winner_plane <= pair_plane[winner];
    cache_below_winner <= cache_below_pair[winner];
    min_below_winner <= min_below_pair[winner];
  end

endmodule
