// Tile query queue
module query_queue
  import search_tile_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  write,
  input  logic [QUERY_BITS-1:0] write_query,
  input  logic                  read,
  output logic                  ready,
  output logic [QUERY_BITS-1:0] head
);

  // The head register holds the oldest query, so the array needs one entry fewer than the queue.
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  logic [QUERY_BITS-1:0]   entries [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ENTRIES-1:0]      read_select;
  logic [COUNT_BITS-1:0]   stored;
  logic                    stored_any;
  logic                    head_load;
  logic                    head_clk;
  logic [QUERY_BITS-1:0]   stored_head;
  logic [QUERY_BITS-1:0]   next_head;

  // write each entry on its own gated clock
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  entry_clk;
    logic [QUERY_BITS-1:0] entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == POINTER_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_query;
    end

    assign entries[i] = entry;
  end

  // select the oldest stored entry
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      stored_head = stored_head | (entries[i] & {QUERY_BITS{read_select[i]}});
    end
  end

  // refill the head from the array, or straight from the input when the array is empty
  assign stored_any = (stored != '0);
  assign head_load = (read || !ready) && (stored_any || write);
  assign next_head = stored_any ? stored_head : write_query;

  // The head gate also opens in reset, so that the read select takes its reset value.
  clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_head;
  end

  // rotate the one-hot read select with each head load
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      read_select <= ENTRIES'(1);
    end else begin
      read_select <= (read_select << 1) | (read_select >> (ENTRIES - 1));
    end
  end

  // advance the write pointer and count the entries behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      stored <= '0;
      ready <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (write && !head_load) begin
        stored <= stored + 1'b1;
      end else if (head_load && !write) begin
        stored <= stored - 1'b1;
      end
      if (head_load) begin
        ready <= 1'b1;
      end else if (read) begin
        ready <= 1'b0;
      end
    end
  end

endmodule
