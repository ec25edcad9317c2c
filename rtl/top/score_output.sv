// Score output
module score_output (
  input  logic        clk,
  input  logic        rst_n,

  // segment tracker
  input  logic [1:0]  segment_closed,
  output logic        segment_done,
  output logic        done_bank,

  // table read port and written bits
  output logic        drain_read,
  output logic [5:0]  drain_hypothesis,
  output logic        drain_bank,
  input  logic        drain_granted,
  input  logic        drain_data_valid,
  input  logic [31:0] drain_data,
  output logic        clear_valid,
  output logic [5:0]  clear_hypothesis,
  output logic        clear_bank,

  // score port
  output logic        score_valid,
  output logic [31:0] score_data,
  input  logic        score_ready
);

  localparam int QUEUE_SLOTS = 4;

  logic                   draining;
  logic [6:0]             read_count;
  logic [5:0]             leave_count;
  logic [1:0]             in_flight;
  logic [QUEUE_SLOTS-1:0] occupied;
  logic [QUEUE_SLOTS-1:0] kept;
  logic [31:0]            queue [QUEUE_SLOTS];
  logic                   room;
  logic                   leave;
  logic                   last_leave;

  // Drain the closed segments in the order they were sent
  assign drain_bank = done_bank;
  assign drain_hypothesis = read_count[5:0];

  // Read only what the queue can take when it returns
  always_comb begin
    case (in_flight)
      2'd0:    room = !occupied[QUEUE_SLOTS-1];
      2'd1:    room = !occupied[QUEUE_SLOTS-2];
      default: room = !occupied[QUEUE_SLOTS-3];
    endcase
  end

  assign drain_read = draining && !read_count[6] && room;

  assign leave = occupied[0] && score_ready;
  assign last_leave = leave && leave_count == 6'd63;
  assign segment_done = last_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      done_bank <= 1'b0;
      read_count <= '0;
      leave_count <= '0;
    end else begin
      if (!draining && segment_closed[done_bank]) begin
        draining <= 1'b1;
      end
      if (drain_granted) begin
        read_count <= read_count + 1'b1;
      end
      if (leave) begin
        leave_count <= leave_count + 1'b1;
      end
      if (last_leave) begin
        draining <= 1'b0;
        done_bank <= !done_bank;
        read_count <= '0;
      end
    end
  end

  // Count reads on their way back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + drain_granted - drain_data_valid;
    end
  end

  // Shift the queue towards the port, head first
  assign kept = leave ? (occupied >> 1) : occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (drain_data_valid) begin
      occupied <= {kept[QUEUE_SLOTS-2:0], 1'b1};
    end else begin
      occupied <= kept;
    end
  end

  for (genvar i = 0; i < QUEUE_SLOTS; i++) begin : g_slot
    logic fill_here;

    if (i == 0) begin : g_head
      assign fill_here = drain_data_valid && !kept[0];
    end else begin : g_body
      assign fill_here = drain_data_valid && !kept[i] && kept[i-1];
    end

    if (i == QUEUE_SLOTS - 1) begin : g_tail
      always_ff @(posedge clk) begin
        if (fill_here) begin
          queue[i] <= drain_data;
        end
      end
    end else begin : g_shift
      always_ff @(posedge clk) begin
        if (fill_here) begin
          queue[i] <= drain_data;
        end else if (leave) begin
          queue[i] <= queue[i+1];
        end
      end
    end
  end

  assign score_valid = occupied[0];
  assign score_data = queue[0];

  // Clear each written bit as its score leaves
  assign clear_valid = leave;
  assign clear_hypothesis = leave_count;
  assign clear_bank = done_bank;

endmodule
