// Search tile unit testbench
`timescale 1ns / 1ps

module search_tile_tb;

  parameter int LANES = 4;
  parameter int QUEUE_DEPTH = pungwe_pkg::QUEUE_DEPTH;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_QUERIES = 1024;
  localparam int WATCHDOG_CYCLES = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        query_valid = 1'b0;
  logic [56:0] query_data = '0;
  logic        query_credit;
  logic        result_valid;
  logic [30:0] result_data;
  logic        result_credit = 1'b0;
  logic        fill_valid = 1'b0;
  logic [11:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic [1:0]  scan_out;

  logic [79:0] fill_words   [MAX_BEATS];
  logic [63:0] query_words  [MAX_QUERIES];
  logic [31:0] result_words [MAX_QUERIES];
  logic [31:0] slot_words   [MAX_QUERIES];

  string       case_dir;
  int          beat_count;
  int          query_count;
  int          expected_index [128];
  longint      cycle = 0;
  longint      take_cycle   [MAX_QUERIES];
  longint      result_cycle [MAX_QUERIES];
  bit          received     [MAX_QUERIES];
  int          takes = 0;
  int          sent = 0;
  int          results = 0;
  int          passed = 0;
  int          failed = 0;
  int          credits = QUEUE_DEPTH;
  int          owed_credits = 0;
  longint      first_send_cycle = -1;
  longint      last_result_cycle = 0;
  bit          refill = 1'b0;
  bit          stall = 1'b0;
  bit          trickle = 1'b0;
  bit          mid_reset = 1'b0;
  bit          restart = 1'b0;
  string       options = "";
  bit          sending = 1'b0;
  bit          filling = 1'b0;
  int          fill_position = 0;
  int          refill_passes = 0;

  search_tile #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .query_valid   (query_valid),
    .query_data    (query_data),
    .query_credit  (query_credit),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data)
  );

  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d of %0d results after %0d cycles", results, query_count, cycle);
      $display("%0d passed, %0d failed", passed, failed + query_count - results);
      $display("TEST FAIL");
      $finish;
    end
  end

  // send queries while the tile holds queue space, one every 37 cycles under +trickle
  always @(posedge clk) begin
    query_valid <= 1'b0;
    if (restart) begin
      sent <= 0;
      credits <= QUEUE_DEPTH;
    end else if (sending && (sent < query_count) && (credits - (query_credit ? 0 : 1) >= 0)
                 && (!trickle || (cycle % 37 == 0))) begin
      query_valid <= 1'b1;
      query_data <= query_words[sent][56:0];
      if (first_send_cycle < 0) begin
        first_send_cycle <= cycle;
      end
      sent <= sent + 1;
      credits <= credits - 1 + (query_credit ? 1 : 0);
    end else if (query_credit) begin
      credits <= credits + 1;
    end
  end

  // note when each query leaves the queue
  always @(posedge clk) begin
    if (restart) begin
      takes <= 0;
    end else if (query_credit) begin
      take_cycle[takes] <= cycle;
      takes <= takes + 1;
    end
  end

  // check each result against the query with its hypothesis and parity
  always @(posedge clk) begin
    int index;
    int owed;
    owed = owed_credits;
    if (restart) begin
      owed = 0;
      results <= 0;
      passed <= 0;
      foreach (received[i]) received[i] <= 1'b0;
    end else if (result_valid && !rst_n) begin
      $display("result %08h during reset", {1'b0, result_data});
    end else if (result_valid) begin
      index = expected_index[result_data[6:0]];
      if (index < 0 || received[index]) begin
        $display("unexpected result %08h", {1'b0, result_data});
        failed <= failed + 1;
      end else begin
        received[index] <= 1'b1;
        result_cycle[index] <= cycle;
        if ({1'b0, result_data} == result_words[index]) begin
          passed <= passed + 1;
        end else begin
          failed <= failed + 1;
          $display("query %0d: result %08h, expected %08h", index, {1'b0, result_data}, result_words[index]);
        end
      end
      results <= results + 1;
      last_result_cycle <= cycle;
      owed = owed + 1;
    end

    // return credits at once, or every fourth cycle under +stall
    result_credit <= 1'b0;
    if (owed > 0 && (!stall || (cycle % 4 == 0))) begin
      result_credit <= 1'b1;
      owed = owed - 1;
    end
    owed_credits <= owed;
  end

  // write the map, and under +refill keep rewriting it during the search
  always @(posedge clk) begin
    fill_valid <= 1'b0;
    if (filling) begin
      fill_valid <= 1'b1;
      fill_addr <= fill_words[fill_position][75:64];
      fill_data <= fill_words[fill_position][63:0];
      if (fill_position + 1 == beat_count) begin
        fill_position <= 0;
        refill_passes <= refill_passes + 1;
      end else begin
        fill_position <= fill_position + 1;
      end
    end
  end

  initial begin
    real mean_slots;
    real cycles_per_query;
    int  slot_matches;
    int  slot_total;
    int  measured;

    // pick the case, and whether to rewrite the map during the search or hold result credits back
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/tile_small";
    end
    refill = $test$plusargs("refill");
    stall = $test$plusargs("stall");
    trickle = $test$plusargs("trickle");
    mid_reset = $test$plusargs("midreset");
    if (refill) options = {options, ", refill"};
    if (stall) options = {options, ", stall"};
    if (trickle) options = {options, ", trickle"};
    if (mid_reset) options = {options, ", reset halfway"};

    // read the case
    foreach (fill_words[i]) fill_words[i] = '1;
    foreach (query_words[i]) query_words[i] = '1;
    foreach (result_words[i]) result_words[i] = '1;
    foreach (slot_words[i]) slot_words[i] = '1;
    foreach (expected_index[i]) expected_index[i] = -1;
    $readmemh({case_dir, "/fill.hex"}, fill_words);
    $readmemh({case_dir, "/queries.hex"}, query_words);
    $readmemh({case_dir, "/results.hex"}, result_words);
    $readmemh({case_dir, "/slots.hex"}, slot_words);
    beat_count = 0;
    while (beat_count < MAX_BEATS && fill_words[beat_count][79:76] == 4'h0) begin
      beat_count++;
    end

    // add writes to stack words above any reachable depth, which share the RAMs but no entry
    if (refill) begin
      for (int word = 4; word < 64; word += 8) begin
        fill_words[beat_count] = {4'h0, 3'd3, 3'd0, 6'(word), 64'h0fff_ffff};
        fill_words[beat_count + 1] = {4'h0, 3'd4, 3'd0, 6'(word + 1), 64'h0fff_ffff};
        beat_count += 2;
      end
    end
    query_count = 0;
    while (query_count < MAX_QUERIES && query_words[query_count][63:57] == 7'h0) begin
      expected_index[result_words[query_count][6:0]] = query_count;
      query_count++;
    end
    $display("case %s: %0d fill beats, %0d queries, LANES=%0d, QUEUE_DEPTH=%0d%s", case_dir, beat_count,
             query_count, LANES, QUEUE_DEPTH, options);
    if (beat_count == 0 || query_count == 0) begin
      $display("case files missing or empty");
      $display("TEST FAIL");
      $finish;
    end

    // reset
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // fill the map
    $display("filling %0d beats", beat_count);
    filling = 1'b1;
    wait (refill_passes == 1);
    @(posedge clk);
    filling = 1'b0;
    repeat (4) @(posedge clk);

    // search, rewriting the map meanwhile under +refill
    $display("sending %0d queries", query_count);
    sending = 1'b1;
    if (refill) begin
      filling = 1'b1;
    end

    // under +midreset, reset the tile halfway through and send every query again
    if (mid_reset) begin
      wait (results >= query_count / 2);
      $display("reset after %0d results", results);
      rst_n <= 1'b0;
      sending = 1'b0;
      repeat (20) @(posedge clk);
      restart <= 1'b1;
      @(posedge clk);
      restart <= 1'b0;
      rst_n <= 1'b1;
      sending = 1'b1;
      $display("sending %0d queries again", query_count);
    end
    wait (results == query_count);
    filling = 1'b0;
    repeat (20) @(posedge clk);
    if (results != query_count) begin
      failed += query_count - results;
    end

    // compare the time each query spent in its context with the model's slots
    // Results wait for a credit only at their context's slot, so a held credit adds whole slots.
    slot_matches = 0;
    slot_total = 0;
    mean_slots = 0.0;
    for (int i = 0; i < query_count; i++) begin
      mean_slots += real'(slot_words[i]);
      if (received[i]) begin
        measured = int'((result_cycle[i] - take_cycle[i] - 1) / 8);
        slot_total++;
        if (measured == int'(slot_words[i])) begin
          slot_matches++;
        end else if (measured < int'(slot_words[i])) begin
          $display("query %0d: %0d slots, fewer than the model's %0d", i, measured, slot_words[i]);
          failed++;
        end
      end
    end
    mean_slots /= real'(query_count);
    cycles_per_query = real'(last_result_cycle - first_send_cycle) / real'(query_count);
    $display("slots per query: model %0.2f, measured %0.2f cycles per query, %0d of %0d slot counts equal",
             mean_slots, cycles_per_query, slot_matches, slot_total);
    if (refill) begin
      $display("map rewritten %0d times during the search", refill_passes);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $display("%s", failed == 0 ? "TEST PASS" : "TEST FAIL");
    $finish;
  end

endmodule
