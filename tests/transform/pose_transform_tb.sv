// Pose transform unit testbench
module pose_transform_tb;

  localparam int HYPOTHESES = 64;
  localparam int ROUTER_DEPTH = 4;
  localparam int RESET_CYCLES = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        point_valid = 1'b0;
  logic [63:0] point_data = '0;
  logic        point_ready;
  logic        query_valid;
  logic [56:0] query_data;
  logic        query_credit = 1'b0;
  logic        fill_valid = 1'b0;
  logic [11:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic [1:0]  scan_out;

  pose_transform dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (1'b0),
    .test_mode    (test_mode),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .point_valid  (point_valid),
    .point_data   (point_data),
    .point_ready  (point_ready),
    .query_valid  (query_valid),
    .query_data   (query_data),
    .query_credit (query_credit),
    .fill_valid   (fill_valid),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data)
  );

  // options
  string       test_name;
  string       case_path;
  bit          random_credits;
  bit          point_gaps;
  bit          refill;
  bit          reset_midway;
  int          seed;
  real         period_ns;

  // stimulus and expectations
  logic [79:0]  fill_beats [$];
  logic [63:0]  points [$];
  logic [56:0]  expected [$];
  logic [255:0] poses [HYPOTHESES];

  // progress
  int passed;
  int failed;
  int received;
  int point_index;
  int fill_index;
  bit sending_points;
  bit sending_fill;
  bit collecting;
  int outstanding;
  longint cycle;
  longint first_query_cycle;
  longint last_query_cycle;
  logic rst_n_seen;

  // generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns * 0.5ns);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pack a pose word
  function automatic logic [255:0] pack_pose(int rotation [9], int translation [3]);
    logic [255:0] word;
    word = '0;
    for (int k = 0; k < 9; k++) begin
      word[18 * k +: 18] = rotation[k][17:0];
    end
    for (int i = 0; i < 3; i++) begin
      word[162 + 24 * i +: 24] = translation[i][23:0];
    end
    return word;
  endfunction

  // pack a sensor point
  function automatic logic [63:0] pack_point(int x, int y, int z, bit last);
    logic [63:0] word;
    word = '0;
    word[17:0] = x[17:0];
    word[35:18] = y[17:0];
    word[53:36] = z[17:0];
    word[54] = last;
    return word;
  endfunction

  // transform one point by the formula of the specification
  function automatic logic [56:0] reference_query(logic [255:0] pose, logic [63:0] point, int hypothesis, bit parity, bit last);
    logic [56:0] query;
    longint total;
    longint value;
    longint coordinate;
    bit outside;
    outside = 1'b0;
    query = '0;
    for (int i = 0; i < 3; i++) begin
      total = longint'($signed(pose[162 + 24 * i +: 24])) * 65536;
      for (int j = 0; j < 3; j++) begin
        total += longint'($signed(pose[18 * (3 * i + j) +: 18])) * longint'($signed(point[18 * j +: 18]));
      end
      value = (total + 131072) >>> 18;
      coordinate = value;
      if (value > 32767) begin
        coordinate = 32767;
      end
      if (value < -32768) begin
        coordinate = -32768;
      end
      if (coordinate != value) begin
        outside = 1'b1;
      end
      query[16 * i +: 16] = coordinate[15:0];
    end
    query[53:48] = hypothesis[5:0];
    query[54] = parity;
    query[55] = last;
    query[56] = outside;
    return query;
  endfunction

  // list the queries of a point stream in the transform's order
  task automatic build_expected();
    logic [63:0] group [$];
    bit parity;
    parity = 1'b0;
    expected.delete();
    foreach (points[n]) begin
      group.push_back(points[n]);
      if (group.size() == 4 || points[n][54]) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
          foreach (group[p]) begin
            expected.push_back(reference_query(poses[h], group[p], h, parity,
                                               group[$][54] && h == HYPOTHESES - 1 && p == group.size() - 1));
          end
        end
        if (points[n][54]) begin
          parity = !parity;
        end
        group.delete();
      end
    end
  endtask

  // turn the pose table into fill beats
  task automatic build_fill();
    fill_beats.delete();
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int b = 0; b < 4; b++) begin
        fill_beats.push_back({4'd0, 12'(h * 4 + b), poses[h][64 * b +: 64]});
      end
    end
  endtask

  // read the model's vectors
  task automatic read_case(string path);
    int file;
    logic [79:0] value;
    file = $fopen({path, "/fill.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/fill.hex", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      fill_beats.push_back(value);
    end
    $fclose(file);
    file = $fopen({path, "/points.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/points.hex", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      points.push_back(value[63:0]);
    end
    $fclose(file);
    file = $fopen({path, "/queries.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/queries.hex", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      expected.push_back(value[56:0]);
    end
    $fclose(file);
    $display("case %s: %0d fill beats, %0d points, %0d queries", path, fill_beats.size(), points.size(), expected.size());
    if (fill_beats.size() == 0 || points.size() == 0 || expected.size() == 0) begin
      $fatal(1, "case %s is incomplete", path);
    end
  endtask

  // build the directed case
  task automatic build_directed();
    int identity [9];
    int turn [9];
    int rotation [9];
    int translation [3];
    identity = '{65536, 0, 0, 0, 65536, 0, 0, 0, 65536};
    turn = '{0, -65536, 0, 65536, 0, 0, 0, 0, 65536};

    // place the hand-checked poses
    poses[0] = pack_pose(identity, '{0, 0, 0});
    poses[1] = pack_pose(identity, '{2560, -1280, 256});
    poses[2] = pack_pose(turn, '{0, 0, 0});
    poses[3] = pack_pose(identity, '{8388607, 0, -8388608});

    // fill the rest with small random turns and shifts
    for (int h = 4; h < HYPOTHESES; h++) begin
      foreach (rotation[k]) begin
        rotation[k] = (k % 4 == 0) ? 65536 - $urandom_range(0, 2000) : $urandom_range(0, 8000) - 4000;
      end
      foreach (translation[i]) begin
        translation[i] = $urandom_range(0, 20000) - 10000;
      end
      if (h == HYPOTHESES - 1) begin
        rotation = '{131071, -131072, 131071, -131072, 131071, -131072, 131071, -131072, 131071};
        translation = '{8388607, -8388608, 8388607};
      end
      poses[h] = pack_pose(rotation, translation);
    end

    // send segments of 1, 5, 4 and 11 points and a group at the sensor range
    points.push_back(pack_point(256, 512, -768, 1'b1));
    points.push_back(pack_point(2, 1, -2, 1'b0));
    points.push_back(pack_point(-3, 3, 0, 1'b0));
    points.push_back(pack_point(131071, -131072, 131071, 1'b0));
    points.push_back(pack_point(-131072, 131071, -131072, 1'b0));
    points.push_back(pack_point(1000, -1000, 50, 1'b1));
    for (int n = 0; n < 4; n++) begin
      points.push_back(pack_point($urandom_range(0, 40000) - 20000, $urandom_range(0, 40000) - 20000,
                                  $urandom_range(0, 2000) - 1000, n == 3));
    end
    for (int n = 0; n < 11; n++) begin
      points.push_back(pack_point($urandom_range(0, 262143) - 131072, $urandom_range(0, 262143) - 131072,
                                  $urandom_range(0, 262143) - 131072, n == 10));
    end
    build_fill();
    build_expected();
  endtask

  // compare the hand-computed queries
  task automatic check_hand_values();
    logic [56:0] hand [7];
    int position [7];
    string label [7];

    // identity: (1 m, 2 m, -3 m) is (64, 128, -192) in map units
    hand[0] = {1'b0, 1'b0, 1'b0, 6'd0, 16'hff40, 16'd128, 16'd64};
    position[0] = 0;
    label[0] = "identity";

    // translation by (10, -5, 1) m
    hand[1] = {1'b0, 1'b0, 1'b0, 6'd1, 16'hff80, 16'hff40, 16'd704};
    position[1] = 1;
    label[1] = "translation";

    // quarter turn about z
    hand[2] = {1'b0, 1'b0, 1'b0, 6'd2, 16'hff40, 16'd64, 16'hff80};
    position[2] = 2;
    label[2] = "quarter turn";

    // x and z beyond the map
    hand[3] = {1'b1, 1'b0, 1'b0, 6'd3, 16'h8000, 16'd128, 16'h7fff};
    position[3] = 3;
    label[3] = "saturation";

    // (2, 1, -2) rounds to (1, 0, 0)
    hand[4] = {1'b0, 1'b0, 1'b1, 6'd0, 16'd0, 16'd0, 16'd1};
    position[4] = 64;
    label[4] = "rounding up";

    // (-3, 3, 0) rounds to (-1, 1, 0)
    hand[5] = {1'b0, 1'b0, 1'b1, 6'd0, 16'd0, 16'd1, 16'hffff};
    position[5] = 65;
    label[5] = "rounding down";

    // full-scale pose against a full-scale point
    hand[6] = {1'b1, 1'b0, 1'b1, 6'd63, 16'h7fff, 16'h8000, 16'h7fff};
    position[6] = 64 + 4 * 63 + 2;
    label[6] = "full scale";

    for (int n = 0; n < 7; n++) begin
      if (expected[position[n]] !== hand[n]) begin
        $display("FAIL hand value %s: reference %h, hand %h", label[n], expected[position[n]], hand[n]);
        failed++;
      end else begin
        $display("hand value %s: %h", label[n], hand[n]);
      end
    end

    // check the segment end of the single-point group
    if (!expected[64 + 4 * 64 + 63][55] || expected[64 + 4 * 64 + 62][55]) begin
      $display("FAIL segment end flag in the reference order");
      failed++;
    end
  endtask

  // drive points, holding each until taken
  always @(posedge clk) begin
    if (point_valid && point_ready) begin
      point_index <= point_index + 1;
    end
    if (sending_points && (point_index + (point_valid && point_ready) < points.size())
        && (!point_gaps || $urandom_range(0, 3) == 0 || (point_valid && !point_ready))) begin
      point_valid <= 1'b1;
      point_data <= points[point_index + (point_valid && point_ready)];
    end else begin
      point_valid <= 1'b0;
    end
  end

  // drive fill beats, from the word's first beat again after a reset
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_index <= fill_index & ~3;
    end else if (sending_fill && fill_index < fill_beats.size() && (!refill || $urandom_range(0, 1) == 0)) begin
      fill_valid <= 1'b1;
      fill_addr <= fill_beats[fill_index][75:64];
      fill_data <= fill_beats[fill_index][63:0];
      fill_index <= fill_index + 1;
    end else begin
      fill_valid <= 1'b0;
    end
  end

  // receive queries and return credits
  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    if (!rst_n_seen && (point_ready || query_valid)) begin
      $display("FAIL cycle %0d: point_ready %b query_valid %b during reset", cycle, point_ready, query_valid);
      failed++;
    end
    if (query_valid && collecting) begin
      if (received >= expected.size()) begin
        $display("FAIL cycle %0d: extra query %h", cycle, query_data);
        failed++;
      end else if (query_data !== expected[received]) begin
        $display("FAIL query %0d: got %h, expected %h", received, query_data, expected[received]);
        failed++;
      end else begin
        passed++;
      end
      if (received == 0) begin
        first_query_cycle = cycle;
      end
      last_query_cycle = cycle;
      received++;
      if (received % 1024 == 0) begin
        $display("cycle %0d: %0d of %0d queries", cycle, received, expected.size());
      end
    end
    if (!rst_n) begin
      outstanding = 0;
      query_credit <= 1'b0;
    end else begin
      outstanding = outstanding + int'(query_valid);
      if (outstanding > ROUTER_DEPTH) begin
        $display("FAIL cycle %0d: %0d queries outstanding against %0d credits", cycle, outstanding, ROUTER_DEPTH);
        failed++;
      end
      if (outstanding > 0 && (!random_credits || $urandom_range(0, 2) == 0)) begin
        outstanding--;
        query_credit <= 1'b1;
      end else begin
        query_credit <= 1'b0;
      end
    end
  end

  // Change the reset at the falling edge, away from the sampling edge.
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // run the point stream until every query has come back
  task automatic run_stream(int limit);
    point_index = 0;
    received = 0;
    collecting = 1'b1;
    sending_points = 1'b1;
    while (received < limit && cycle < 2000000) begin
      @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    random_credits = $test$plusargs("credits=random");
    point_gaps = $test$plusargs("gaps");
    refill = $test$plusargs("refill");
    reset_midway = $test$plusargs("reset");
    test_mode = $test$plusargs("test_mode");
    $display("test %s: random credits %0d, point gaps %0d, refill %0d, reset %0d, test mode %0d",
             test_name, random_credits, point_gaps, refill, reset_midway, test_mode);

    if (test_name == "vectors") begin
      if (!$value$plusargs("case=%s", case_path)) begin
        $fatal(1, "+case=DIR is needed with +test=vectors");
      end
      read_case(case_path);
    end else begin
      build_directed();
      check_hand_values();
    end

    // fill the pose table
    apply_reset();
    @(posedge clk);
    fill_index = 0;
    sending_fill = 1'b1;
    while (fill_index < fill_beats.size()) begin
      @(posedge clk);
    end
    sending_fill = 1'b0;
    repeat (4) @(posedge clk);
    $display("cycle %0d: %0d fill beats sent", cycle, fill_beats.size());

    // rewrite the table with the same words while queries flow
    if (refill) begin
      fill_index = 0;
      sending_fill = 1'b1;
    end

    // break off a run with a core reset, offering the first point again before it ends
    if (reset_midway) begin
      run_stream(expected.size() / 3 + 7);
      $display("cycle %0d: core reset after %0d queries", cycle, received);
      sending_points = 1'b0;
      collecting = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES - 2) @(negedge clk);
      point_index = 0;
      sending_points = 1'b1;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end

    run_stream(expected.size());
    sending_points = 1'b0;
    if (received < expected.size()) begin
      $display("FAIL timed out with %0d of %0d queries", received, expected.size());
      failed++;
    end
    repeat (100) @(posedge clk);
    if (fill_index < fill_beats.size() && refill) begin
      $display("refill sent %0d of %0d beats", fill_index, fill_beats.size());
    end
    sending_fill = 1'b0;
    if (point_index != points.size()) begin
      $display("FAIL %0d of %0d points taken", point_index, points.size());
      failed++;
    end
    $display("queries per cycle %0.3f (%0d queries in %0d cycles)",
             real'(received) / real'(last_query_cycle - first_query_cycle + 1), received,
             last_query_cycle - first_query_cycle + 1);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && received == expected.size()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(5ms);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
