// Query queue and credit sender
module transform_query_sender
  import pungwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        issue,
  output logic        issue_allowed,
  input  logic        result_valid,
  input  logic [56:0] result_query,
  output logic        query_valid,
  output logic [56:0] query_data,
  input  logic        query_credit
);

  // Reserve a queue entry at issue, so that the pipeline never stalls. Eight
  // entries cover the six cycles from issue to send at one query a cycle.
  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;
  localparam int CREDIT_WIDTH = $clog2(ROUTER_DEPTH + 1);

  logic [56:0]              queue_entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] reserved;
  logic [CREDIT_WIDTH-1:0]  credits;
  logic                     credit_returned;
  logic                     queue_empty;
  logic                     send;

  // register the credit port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= query_credit;
    end
  end

  // write the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (result_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      queue_entry[write_pointer[POINTER_WIDTH-2:0]] <= result_query;
    end
  end

  // send while credits last
  assign queue_empty = write_pointer == read_pointer;
  assign send = !queue_empty && (credits != '0 || credit_returned);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      credits <= CREDIT_WIDTH'(ROUTER_DEPTH);
    end else begin
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      credits <= credits + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(send);
    end
  end

  // count entries from issue to send
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + POINTER_WIDTH'(issue) - POINTER_WIDTH'(send);
    end
  end

  assign issue_allowed = reserved != POINTER_WIDTH'(DEPTH);

  // drive the query port
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      query_data <= queue_entry[read_pointer[POINTER_WIDTH-2:0]];
    end
  end

endmodule
