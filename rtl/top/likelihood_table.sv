// Likelihood table
module likelihood_table
  import pungwe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [23:0]             trunc,

  // merged results
  input  logic                    result_valid,
  input  logic [RESULT_WIDTH-1:0] result_data,

  // fill writes
  input  logic                    fill_valid,
  input  logic [5:0]              fill_address,
  input  logic [63:0]             fill_data,

  // score drain
  input  logic                    drain_read,
  input  logic [5:0]              drain_hypothesis,
  input  logic                    drain_bank,
  output logic                    drain_granted,
  output logic                    drain_data_valid,
  output logic [31:0]             drain_data,
  input  logic                    clear_valid,
  input  logic [5:0]              clear_hypothesis,
  input  logic                    clear_bank,

  // segment tracker
  output logic                    scored_valid,
  output logic                    scored_bank
);

  logic [63:0] read_word;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [127:0] written;

  // result fields
  logic [5:0]  result_hypothesis;
  logic        result_bank;
  logic [23:0] result_distance;

  // read stage
  logic        read_valid;
  logic        read_drain;
  logic        read_bank;
  logic [6:0]  read_key;
  logic [23:0] read_amount;

  // add stage
  logic        add_valid;
  logic [6:0]  add_key;
  logic [23:0] add_amount;
  logic [31:0] add_old_sum;
  logic        add_from_first;
  logic        add_from_second;
  logic        add_from_third;
  logic        add_from_table;
  logic [31:0] add_operand;
  logic [32:0] add_total;

  // written sums, newest first
  logic        first_valid;
  logic [6:0]  first_key;
  logic [31:0] first_sum;
  logic        second_valid;
  logic [6:0]  second_key;
  logic [31:0] second_sum;
  logic [31:0] third_sum;

  logic        match_add;
  logic        match_first;
  logic        match_second;
  logic        read_written;

  assign result_hypothesis = result_data[5:0];
  assign result_bank = result_data[6];
  assign result_distance = result_data[30:7];

  // Give the read port to results first
  assign drain_granted = drain_read && !result_valid;

  likelihood_ram u_likelihood_ram (
    .clk(clk),
    .read_enable(result_valid || drain_read),
    .read_address(result_valid ? result_hypothesis : drain_hypothesis),
    .read_data(read_word),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  // Clip each distance to TRUNC while the word is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_drain <= 1'b0;
    end else begin
      read_valid <= result_valid;
      read_drain <= drain_granted;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= result_valid ? result_bank : drain_bank;
    read_key <= {result_bank, result_hypothesis};
    read_amount <= (result_distance < trunc) ? result_distance : trunc;
  end

  // Find the newest sum for this word that the table does not hold yet.
  // The add stage and the two writes behind it are still unseen by the
  // read, because a read never returns a write made at the same edge.
  assign match_add = add_valid && add_key == read_key;
  assign match_first = first_valid && first_key == read_key;
  assign match_second = second_valid && second_key == read_key;
  assign read_written = written[read_key];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
      drain_data_valid <= read_drain;
    end
  end

  always_ff @(posedge clk) begin
    add_key <= read_key;
    add_amount <= read_amount;
    add_old_sum <= read_bank ? read_word[63:32] : read_word[31:0];
    add_from_first <= match_add;
    add_from_second <= !match_add && match_first;
    add_from_third <= !match_add && !match_first && match_second;
    add_from_table <= !match_add && !match_first && !match_second && read_written;
  end

  assign drain_data = add_old_sum;

  // Add with saturation, or write the first value of a segment
  assign add_operand = ({32{add_from_first}} & first_sum)
                     | ({32{add_from_second}} & second_sum)
                     | ({32{add_from_third}} & third_sum)
                     | ({32{add_from_table}} & add_old_sum);

  assign add_total = {1'b0, add_operand} + {9'b0, add_amount};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= add_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_key <= add_key;
    first_sum <= add_total[32] ? 32'hffff_ffff : add_total[31:0];
    second_key <= first_key;
    second_sum <= first_sum;
    third_sum <= second_sum;
  end

  // Track written words per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (add_valid) begin
        written[add_key] <= 1'b1;
      end
      if (clear_valid) begin
        written[{clear_bank, clear_hypothesis}] <= 1'b0;
      end
    end
  end

  // Write the new sum into its own half, or a whole fill word
  always_comb begin
    write_enable = fill_valid || first_valid;
    write_address = first_key[5:0];
    write_data = {first_sum, first_sum};
    write_mask = first_key[6] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
    if (fill_valid) begin
      write_address = fill_address;
      write_data = fill_data;
      write_mask = '1;
    end
  end

  assign scored_valid = first_valid;
  assign scored_bank = first_key[6];

endmodule
