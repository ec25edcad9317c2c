// Search context state
module search_context
  import search_tile_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  take,
  input  logic [QUERY_BITS-1:0] take_query,
  input  logic                  deposit,
  input  logic                  result_taken,
  input  logic                  write,
  input  context_update_t       update,
  output logic                  busy,
  output logic                  done,
  output logic                  result_full,
  output logic [6:0]            result_key,
  output logic [12:0]           result_plane,
  output logic [QUERY_BITS-1:0] query,
  output logic [8:0]            node,
  output logic                  pop,
  output logic                  phase,
  output logic [33:0]           best,
  output logic [1:0]            leaves,
  output logic [3:0]            depth,
  output logic                  cache_valid,
  output logic [8:0]            cache_node,
  output logic [10:0]           cache_a,
  output logic [10:0]           min_a
);

  logic        state_clk;
  logic [12:0] plane;

  // track searching, finished and a result waiting for the sender
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      result_full <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (write && update.done) begin
        busy <= 1'b0;
      end
      if (write && update.done) begin
        done <= 1'b1;
      end else if (deposit) begin
        done <= 1'b0;
      end
      if (deposit) begin
        result_full <= 1'b1;
      end else if (result_taken) begin
        result_full <= 1'b0;
      end
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take | write | deposit),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  // keep the finished search's result while a new query starts
  always_ff @(posedge state_clk) begin
    if (deposit) begin
      result_key <= query[QUERY_BITS-1:48];
      result_plane <= plane;
    end
  end

  // start a query, or apply an operation's result
  always_ff @(posedge state_clk) begin
    if (take) begin
      query <= take_query;
      node <= 9'd1;
      pop <= 1'b0;
      best <= BEST_START;
      plane <= PLANE_SATURATED;
      leaves <= '0;
      depth <= '0;
      cache_valid <= 1'b0;
      min_a <= A_SATURATED;
    end else if (write) begin
      pop <= update.pop;
      if (update.node_write) begin
        node <= update.node;
      end
      if (update.best_write) begin
        best <= update.best;
        plane <= update.plane;
      end
      if (update.leaves_write) begin
        leaves <= update.leaves;
      end
      if (update.depth_write) begin
        depth <= update.depth;
      end
      if (update.cache_write) begin
        cache_valid <= update.cache_valid;
        cache_node <= update.cache_node;
        cache_a <= update.cache_a;
      end
      if (update.min_a_write) begin
        min_a <= update.min_a;
      end
    end
  end

  // keep the leaf phase only for two lanes
  if (LANES == 2) begin : g_phase
    always_ff @(posedge state_clk) begin
      if (take) begin
        phase <= 1'b0;
      end else if (write) begin
        phase <= update.phase;
      end
    end
  end else begin : g_no_phase
    assign phase = 1'b0;
  end

endmodule
