// Point buffer and group sequencer
module transform_point_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        point_valid,
  input  logic [54:0] point_data,
  output logic        point_ready,
  input  logic        issue_allowed,
  input  logic        pose_busy,
  output logic        issue,
  output logic        pose_read,
  output logic [5:0]  pose_read_address,
  output logic        slot_valid,
  output logic        slot_first,
  output logic [7:0]  slot_tag,
  output logic [53:0] slot_point
);

  logic                  point_taken;
  logic [54:0]           point_word;
  logic [53:0]           point_store [8];
  logic [1:0][2:0]       bank_count;
  logic [1:0]            bank_full;
  logic [1:0]            bank_last;
  logic                  write_bank;
  logic                  read_bank;
  logic [5:0]            hypothesis;
  logic [1:0]            index;
  logic                  parity;
  logic                  slot_bank;
  logic [1:0]            slot_index;

  logic [2:0]            write_count;
  logic                  closes;
  logic                  first;
  logic                  hypothesis_done;
  logic                  group_done;
  logic                  segment_done;
  logic                  group_close;
  logic                  group_release;
  logic [1:0]            full_next;
  logic                  write_bank_next;
  logic                  ready_next;

  // register the point port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_taken <= 1'b0;
    end else begin
      point_taken <= point_valid && point_ready;
    end
  end

  always_ff @(posedge clk) begin
    point_word <= point_data;
  end

  // close a group at four points or at the last point
  assign write_count = bank_count[write_bank];
  assign closes = point_word[54] || write_count == 3'd3;

  // walk the full bank, hypothesis-major
  assign first = index == 2'd0;
  assign issue = bank_full[read_bank] && issue_allowed && !(first && pose_busy);
  assign hypothesis_done = {1'b0, index} + 3'd1 == bank_count[read_bank];
  assign group_done = hypothesis_done && hypothesis == 6'd63;
  assign segment_done = group_done && bank_last[read_bank];
  assign pose_read = issue && first;
  assign pose_read_address = hypothesis;

  // update the banks
  assign group_close = point_taken && closes;
  assign group_release = issue && group_done;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign full_next[b] = (bank_full[b] && !(group_release && read_bank == 1'(b))) || (group_close && write_bank == 1'(b));
  end

  assign write_bank_next = write_bank ^ group_close;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_full <= '0;
      bank_count <= '0;
      write_bank <= 1'b0;
    end else begin
      bank_full <= full_next;
      write_bank <= write_bank_next;
      if (point_taken) begin
        bank_count[write_bank] <= write_count + 3'd1;
      end
      if (group_release) begin
        bank_count[read_bank] <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_taken) begin
      point_store[{write_bank, write_count[1:0]}] <= point_word[53:0];
      bank_last[write_bank] <= point_word[54];
    end
  end

  // advance the sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_bank <= 1'b0;
      hypothesis <= 6'd0;
      index <= 2'd0;
      parity <= 1'b0;
    end else if (issue) begin
      if (hypothesis_done) begin
        index <= 2'd0;
        hypothesis <= hypothesis + 6'd1;
      end else begin
        index <= index + 2'd1;
      end
      if (group_done) begin
        read_bank <= !read_bank;
      end
      if (segment_done) begin
        parity <= !parity;
      end
    end
  end

  // register the slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    slot_first <= first;
    slot_bank <= read_bank;
    slot_index <= index;
    slot_tag <= {segment_done, parity, hypothesis};
  end

  assign slot_point = point_store[{slot_bank, slot_index}];

  // Take a point only where the one possibly in flight still fits. That one
  // may close its group, so a following point needs the other bank free.
  assign ready_next = !full_next[write_bank_next] && (!point_ready || !full_next[!write_bank_next]);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      point_ready <= 1'b0;
    end else begin
      point_ready <= ready_next;
    end
  end

endmodule
