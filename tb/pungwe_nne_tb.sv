// Pungwe-NNE top-level testbench
`timescale 1ns/1ps

module pungwe_nne_tb;

  // case sizes
  localparam int FILL_LIMIT = 16384;
  localparam int POINT_LIMIT = 4096;
  localparam int SEGMENT_LIMIT = 1024;
  localparam int SCORE_LIMIT = 64 * SEGMENT_LIMIT;
  localparam int HYPOTHESES = 64;
  // the goal for the workload segment (specification, Throughput)
  localparam int SEGMENT_CYCLE_GOAL = 35000;
  localparam int BURST_BEATS = 8;

  // Each of a tile's eight contexts issues one operation every eight cycles.
  localparam int ROTATION_CYCLES = 8;

  // register map
  localparam logic [11:0] STATUS_OFFSET = 12'h000;
  localparam logic [11:0] TRUNC_OFFSET = 12'h004;
  localparam logic [11:0] SEGMENTS_OFFSET = 12'h008;
  localparam logic [31:0] TRUNC_RESET = 32'h0003_8400;
  localparam logic [31:0] FILL_LOST = 32'h1;
  localparam logic [31:0] BANK0_BUSY = 32'h2;
  localparam logic [31:0] BANK1_BUSY = 32'h4;
  localparam logic [31:0] FILL_IDLE = 32'h8;

  // reset timing
  localparam int RESET_FABRIC_CYCLES = 10;
  localparam int RESET_CORE_CYCLES = 20;

  // The fill master stops ten fabric cycles into a reset, after the stall and
  // its two trailing beats.
  localparam int FILL_STOP_AGE = 10;

  // The AHB slave is reset through its own two-flop synchronizer.
  localparam int AHB_SETTLE = 4;

  // An access may still end OKAY until rst_n has passed the slave's register of
  // the core reset and its response register.
  localparam int AHB_RESET_WINDOW = 5;

  // time limits
  localparam int AHB_TIMEOUT = 400;
  localparam int STALL_TIMEOUT = 2000;
  localparam int POINT_TIMEOUT = 40000;
  localparam int SCORE_TIMEOUT = 40000;

  typedef enum {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;

  typedef struct packed {
    logic [31:0] score;
    logic [15:0] segment;
    logic [5:0] hypothesis;
  } expectation_t;

  // ports
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic point_valid = 1'b0;
  logic point_ready;
  logic [63:0] point_data = '0;
  logic score_valid;
  logic score_ready = 1'b0;
  logic [31:0] score_data;
  logic fill_valid;
  logic [15:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic fill_stall;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  pungwe_nne dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_data(point_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_stall(fill_stall),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The block is the only slave on its bus.
  assign ahb_hready = ahb_hreadyout;

  // run options
  string test_name;
  int seed;
  real core_period;
  real fabric_period;
  real fabric_phase;
  real reset_ns;

  // progress and errors
  string scenario = "start";
  int error_count = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR [%s] core cycle %0d, fabric cycle %0d, %0.3f ns: %s",
               scenario, core_cycle, fabric_cycle, $realtime, message);
  endfunction

  // Tasks marked no_inline_task are called rather than copied into every caller
  // by Verilator, which keeps the bench quick to compile. Mark only tasks that
  // drive no signal, because Verilator does not schedule the logic that reads
  // what such a task writes.
  // verilator lint_off IMPURE
  task automatic finish_run(); /*verilator no_inline_task*/
    if (error_count == 0) begin
      $display("bench: %s finished at core cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("bench: %s finished at core cycle %0d with %0d errors", test_name, core_cycle, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop the run, and this process with it.
  task automatic give_up(string message); /*verilator no_inline_task*/
    report_error(message);
    finish_run();
    wait (1'b0);
  endtask

  function automatic string reset_name(int domain);
    case (domain)
      0: return "core";
      1: return "fabric";
      2: return "simultaneous";
      default: return "overlapping";
    endcase
  endfunction

  task automatic begin_scenario(string name); /*verilator no_inline_task*/
    scenario = name;
    $display("bench: [%s] starts at core cycle %0d", name, core_cycle);
  endtask

  task automatic end_scenario(); /*verilator no_inline_task*/
    $display("bench: [%s] ends at core cycle %0d, %0d errors so far", scenario, core_cycle, error_count);
  endtask

  // case data
  logic [31:0] case_meta [0:7];
  logic [79:0] fill_image [0:FILL_LIMIT-1];
  logic [63:0] point_image [0:POINT_LIMIT-1];
  logic [31:0] score_image [0:SCORE_LIMIT-1];
  string case_name;
  int fill_beats;
  int point_count;
  int score_count;
  int segment_count;
  logic [31:0] case_trunc;
  int segment_first [0:SEGMENT_LIMIT-1];
  int segment_last [0:SEGMENT_LIMIT-1];
  logic [255:0] case_poses [0:HYPOTHESES-1];
  logic [31:0] slot_image [0:SCORE_LIMIT-1];

  task automatic load_case(string name); /*verilator no_inline_task*/
    string directory = {"tests/cases/", name, "/"};
    int segment = 0;

    // mark unread entries
    for (int i = 0; i < 8; i++)
      case_meta[i] = '1;
    for (int i = 0; i < FILL_LIMIT; i++)
      fill_image[i] = '1;
    for (int i = 0; i < POINT_LIMIT; i++)
      point_image[i] = '1;
    for (int i = 0; i < SCORE_LIMIT; i++)
      score_image[i] = '1;

    // read the model's files
    $readmemh({directory, "meta.hex"}, case_meta);
    $readmemh({directory, "fill.hex"}, fill_image);
    $readmemh({directory, "points.hex"}, point_image);
    $readmemh({directory, "scores.hex"}, score_image);
    case_name = name;
    fill_beats = int'(case_meta[0]);
    point_count = int'(case_meta[1]);
    score_count = int'(case_meta[2]);
    case_trunc = case_meta[3];
    segment_count = int'(case_meta[4]);

    // check the counts against the files
    if (case_meta[4] === '1 || fill_beats > FILL_LIMIT || point_count > POINT_LIMIT || point_count == 0
        || segment_count > SEGMENT_LIMIT || score_count != HYPOTHESES * segment_count)
      give_up($sformatf("case %s: meta.hex is unreadable or out of range", name));
    if ((fill_beats > 0 && fill_image[fill_beats - 1] === '1)
        || (fill_beats < FILL_LIMIT && fill_image[fill_beats] !== '1))
      give_up($sformatf("case %s: fill.hex does not hold %0d beats", name, fill_beats));
    if (point_image[point_count - 1] === '1 || (point_count < POINT_LIMIT && point_image[point_count] !== '1))
      give_up($sformatf("case %s: points.hex does not hold %0d points", name, point_count));
    if (score_image[score_count - 1] === '1 || (score_count < SCORE_LIMIT && score_image[score_count] !== '1))
      give_up($sformatf("case %s: scores.hex does not hold %0d scores", name, score_count));

    // collect the pose table
    for (int h = 0; h < HYPOTHESES; h++)
      case_poses[h] = '0;
    for (int i = 0; i < fill_beats; i++)
      if (fill_image[i][79:76] == 4'd4)
        case_poses[fill_image[i][71:66]][64 * fill_image[i][65:64] +: 64] = fill_image[i][63:0];

    // find the segments
    segment_first[0] = 0;
    for (int i = 0; i < point_count; i++) begin
      if (point_image[i][54]) begin
        segment_last[segment] = i;
        segment++;
        if (segment < SEGMENT_LIMIT)
          segment_first[segment] = i + 1;
      end
    end
    if (segment != segment_count || !point_image[point_count - 1][54])
      give_up($sformatf("case %s: points.hex ends %0d segments, meta.hex says %0d", name, segment, segment_count));
    $display("bench: case %s has %0d fill beats, %0d points in %0d segments, TRUNC 0x%06x",
             name, fill_beats, point_count, segment_count, case_trunc);
  endtask

  function automatic int segment_length(int segment);
    return segment_last[segment] - segment_first[segment] + 1;
  endfunction

  // reset state seen from each clock
  int core_reset_age = 0;
  int fill_reset_age = 0;
  int fabric_reset_age = 0;

  always @(posedge clk) core_reset_age <= rst_n ? 0 : core_reset_age + 1;

  always @(posedge fabric_clk) begin
    fill_reset_age <= (rst_n && fabric_rst_n) ? 0 : fill_reset_age + 1;
    fabric_reset_age <= fabric_rst_n ? 0 : fabric_reset_age + 1;
  end

  // port rules during resets
  // A pin counts as low from 10 ps after it falls, so that a pin falling with a
  // clock edge is judged from the next edge.
  logic core_pin_low;
  logic either_pin_low;

  assign #0.01 core_pin_low = !rst_n;
  assign #0.01 either_pin_low = !(rst_n && fabric_rst_n);

  assert property (@(posedge clk) core_pin_low |-> !point_ready)
    else report_error("point_ready is high while rst_n is low");

  assert property (@(posedge clk) core_pin_low |-> !score_valid)
    else report_error("score_valid is high while rst_n is low");

  assert property (@(posedge fabric_clk) either_pin_low |-> fill_stall)
    else report_error($sformatf("fill_stall is low %0d fabric cycles into a reset", fill_reset_age));

  assert property (@(posedge fabric_clk) fabric_reset_age >= AHB_SETTLE |-> ahb_hreadyout && !ahb_hresp)
    else report_error("the AHB slave does not answer OKAY during the fabric reset");

  // score handshake
  assert property (@(posedge clk) disable iff (!rst_n)
                   score_valid && !score_ready |=> score_valid && $stable(score_data))
    else report_error("score_valid fell or score_data changed before the score was taken");

  // AHB response rules
  logic ahb_data_phase = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      ahb_data_phase <= 1'b0;
    else if (ahb_hready)
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
                   ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else report_error("the ERROR response does not end in its second cycle");

  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
                   ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else report_error("the ERROR response has no first cycle");

  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
                   !ahb_data_phase |-> ahb_hreadyout && !ahb_hresp)
    else report_error("the AHB slave waits or answers ERROR outside a data phase");

  // score checker
  expectation_t expected [$];
  int segments_done = 0;
  int segments_expected = 0;
  longint first_point_cycle = 0;
  longint last_score_cycle = 0;
  int ready_percent = 100;

  always @(posedge clk) score_ready <= $urandom_range(99, 0) < ready_percent;

  always @(posedge clk) begin
    expectation_t entry;
    if (score_valid && score_ready) begin
      if (expected.size() == 0) begin
        report_error($sformatf("score 0x%08x leaves with no score expected", score_data));
      end else begin
        entry = expected.pop_front();
        if (score_data !== entry.score)
          report_error($sformatf("case %s segment %0d hypothesis %0d: expected score 0x%08x, seen 0x%08x",
                                 case_name, entry.segment, entry.hypothesis, entry.score, score_data));
        if (entry.hypothesis == 6'(HYPOTHESES - 1)) begin
          segments_done++;
          last_score_cycle = core_cycle;
        end
      end
    end
  end

  // Scores of a segment are expected once its last point has been taken.
  function automatic void expect_segment(int segment);
    expectation_t entry;
    for (int h = 0; h < HYPOTHESES; h++) begin
      entry.score = score_image[HYPOTHESES * segment + h];
      entry.segment = 16'(segment);
      entry.hypothesis = 6'(h);
      expected.push_back(entry);
    end
    segments_expected++;
  endfunction

  task automatic wait_for_scores(); /*verilator no_inline_task*/
    int idle = 0;
    int left = expected.size();
    while (expected.size() > 0) begin
      @(posedge clk);
      if (expected.size() != left) begin
        idle = 0;
        left = expected.size();
      end else if (idle++ > SCORE_TIMEOUT) begin
        give_up($sformatf("no score has left for %0d cycles, %0d still expected, next for segment %0d hypothesis %0d",
                          SCORE_TIMEOUT, left, expected[0].segment, expected[0].hypothesis));
      end
    end
  endtask

  // point driver
  int point_gap_percent = 0;
  int point_gap_limit = 8;
  bit point_stop = 1'b0;
  bit point_busy = 1'b0;

  task automatic send_points(int first, int last);
    int waited;
    point_busy = 1'b1;
    for (int i = first; i <= last && !point_stop; i++) begin
      // insert a random gap
      if (point_gap_percent > 0 && $urandom_range(99, 0) < point_gap_percent) begin
        @(negedge clk);
        point_valid = 1'b0;
        point_data = {$urandom, $urandom};
        repeat ($urandom_range(point_gap_limit, 1)) @(posedge clk);
      end

      // offer the point until it is taken
      @(negedge clk);
      point_valid = 1'b1;
      point_data = point_image[i];
      waited = 0;
      @(posedge clk);
      while (!point_ready && !point_stop) begin
        waited++;
        if (waited > POINT_TIMEOUT && rst_n)
          give_up($sformatf("point %0d of case %s not taken for %0d cycles", i, case_name, POINT_TIMEOUT));
        @(posedge clk);
      end
      if (point_stop)
        break;

      // note the point taken at this edge
      if (i == 0 || point_image[i - 1][54])
        first_point_cycle = core_cycle;
      if (point_image[i][54])
        for (int s = 0; s < segment_count; s++)
          if (segment_last[s] == i)
            expect_segment(s);
    end
    @(negedge clk);
    point_valid = 1'b0;
    point_data = {$urandom, $urandom};
    point_busy = 1'b0;
  endtask

  task automatic run_segments(int first, int last);
    send_points(segment_first[first], segment_last[last]);
    wait_for_scores();
  endtask

  // fill master
  int fill_plan [$];
  int fill_gap_limit = 4;
  int fill_trailing = -1;
  bit fill_garbage = 1'b0;
  bit fill_stop = 1'b0;
  bit fill_busy = 1'b0;
  int fill_taken = 0;
  logic fill_offer = 1'b0;
  logic fill_drop = 1'b0;
  logic fill_stall_before = 1'b1;

  // A beat may be taken two cycles after the stall that it sees, so fill_drop
  // lets a burst stop before its first trailing beat.
  assign fill_valid = fill_offer && !(fill_drop && fill_stall);

  always @(posedge fabric_clk) fill_stall_before <= fill_stall;

  // Beats known to be in the macros, by address. A reset during a fill of
  // new contents leaves them unknown.
  logic [63:0] map_contents [logic [15:0]];
  bit fill_rewrite = 1'b0;

  function automatic logic [15:0] word_address(logic [15:0] address);
    if (address[15:12] < 4'd4 && (address[11:9] == 3'd1 || address[11:9] == 3'd2))
      return {address[15:1], 1'b0};
    if (address[15:12] == 4'd4)
      return {address[15:2], 2'b00};
    return address;
  endfunction

  // Plan the words of the case that differ from the macros' contents.
  function automatic void plan_changes();
    int first = 0;
    int last;
    bit differs;
    fill_plan.delete();
    while (first < fill_beats) begin
      last = first;
      while (last + 1 < fill_beats
             && word_address(fill_image[last + 1][79:64]) == word_address(fill_image[first][79:64]))
        last++;
      differs = 1'b0;
      for (int i = first; i <= last; i++)
        if (!map_contents.exists(fill_image[i][79:64]) || map_contents[fill_image[i][79:64]] !== fill_image[i][63:0])
          differs = 1'b1;
      if (differs)
        for (int i = first; i <= last; i++)
          fill_plan.push_back(i);
      first = last + 1;
    end
  endfunction

  function automatic void note_fill_done();
    foreach (fill_plan[i])
      map_contents[fill_image[fill_plan[i]][79:64]] = fill_image[fill_plan[i]][63:0];
  endfunction

  function automatic void plan_full_fill();
    fill_plan.delete();
    for (int i = 0; i < fill_beats; i++)
      fill_plan.push_back(i);
  endfunction

  // Plan every beat of the tiles' given macro, or of the pose table for region 8.
  function automatic void plan_region(int region);
    fill_plan.delete();
    for (int i = 0; i < fill_beats; i++) begin
      if (region == 8 ? fill_image[i][79:76] == 4'd4 : fill_image[i][79:76] < 4'd4 && fill_image[i][75:73] == 3'(region))
        fill_plan.push_back(i);
    end
  endfunction

  // Each word's beats go lowest first, or highest first with +fill_order=descending.
  // The interface forbids the second order, which a run uses only to see the
  // interleaved fill scenario fail.
  string fill_order;

  // Plan the leaf words of every tile, and the pose words when asked, as one
  // stream per partition that sends a beat in turn.
  function automatic void plan_interleaved(bit poses);
    int streams [int];
    int length [5] = '{default: 0};
    int taken [5] = '{default: 0};
    logic [15:0] address;
    int stream;
    int first;
    int last;
    int beat;
    bit more;

    // split the case's beats by partition
    for (int i = 0; i < fill_beats; i++) begin
      address = fill_image[i][79:64];
      stream = int'(address[15:12]);
      if ((stream < 4 && (address[11:9] == 3'd1 || address[11:9] == 3'd2)) || (poses && stream == 4)) begin
        streams[FILL_LIMIT * stream + length[stream]] = i;
        length[stream]++;
      end
    end

    // reverse each word's beats for the bad order
    if (fill_order == "descending") begin
      for (int s = 0; s < 5; s++) begin
        first = 0;
        while (first < length[s]) begin
          last = first;
          while (last + 1 < length[s]
                 && word_address(fill_image[streams[FILL_LIMIT * s + last + 1]][79:64])
                    == word_address(fill_image[streams[FILL_LIMIT * s + first]][79:64]))
            last++;
          for (int k = 0; k < (last - first + 1) / 2; k++) begin
            beat = streams[FILL_LIMIT * s + first + k];
            streams[FILL_LIMIT * s + first + k] = streams[FILL_LIMIT * s + last - k];
            streams[FILL_LIMIT * s + last - k] = beat;
          end
          first = last + 1;
        end
      end
    end

    // take one beat of each partition in turn
    fill_plan.delete();
    do begin
      more = 1'b0;
      for (int s = 0; s < 5; s++) begin
        if (taken[s] < length[s]) begin
          fill_plan.push_back(streams[FILL_LIMIT * s + taken[s]]);
          taken[s]++;
          more = 1'b1;
        end
      end
    end while (more);
  endfunction

  // A beat is held when a later beat of its word follows in the plan. It is
  // exposed when beats of other partitions come between and all carry other data,
  // so a partition that took one of them would write a wrong word.
  function automatic void count_held_beats(output int held, output int exposed);
    logic [79:0] beat;
    logic [79:0] other;
    int foreign;
    bit differs;
    held = 0;
    exposed = 0;
    for (int p = 0; p < fill_plan.size(); p++) begin
      beat = fill_image[fill_plan[p]];
      foreign = 0;
      differs = 1'b1;
      for (int q = p + 1; q < fill_plan.size(); q++) begin
        other = fill_image[fill_plan[q]];
        if (word_address(other[79:64]) == word_address(beat[79:64])) begin
          held++;
          if (foreign > 0 && differs)
            exposed++;
          break;
        end
        if (other[79:76] != beat[79:76]) begin
          foreign++;
          if (other[63:0] === beat[63:0])
            differs = 1'b0;
        end
      end
    end
  endfunction

  task automatic send_fill();
    int next = 0;
    int burst_left = 0;
    int gap = 0;
    int trailing = 2;
    int stalled = 0;
    bit offer;
    logic [79:0] beat;

    if (fill_plan.size() == 0)
      return;
    fill_taken = 0;
    fill_busy = 1'b1;
    @(posedge fabric_clk);
    while (!fill_stop) begin
      // count the beat taken at this edge
      if (fill_valid) begin
        next++;
        fill_taken++;
        burst_left--;
      end
      if (next >= fill_plan.size())
        break;

      // start a burst after a random gap
      if (burst_left == 0) begin
        burst_left = BURST_BEATS;
        gap = $urandom_range(fill_gap_limit, 0);
        trailing = fill_trailing >= 0 ? fill_trailing : $urandom_range(2, 0);
      end
      beat = fill_image[fill_plan[next]];
      if (fill_garbage)
        beat[63:0] = {$urandom, $urandom};

      // offer the next beat unless stalled
      offer = 1'b0;
      if (gap > 0) begin
        gap--;
      end else if (fill_stall_before || (trailing < 2 && fill_stall)) begin
        stalled++;
        if (stalled > STALL_TIMEOUT)
          give_up($sformatf("fill_stall high for %0d fabric cycles", STALL_TIMEOUT));
      end else begin
        stalled = 0;
        offer = 1'b1;
      end
      @(negedge fabric_clk);
      fill_offer = offer;
      fill_drop = trailing == 0;
      fill_addr = beat[79:64];
      fill_data = beat[63:0];
      @(posedge fabric_clk);
    end
    @(negedge fabric_clk);
    fill_offer = 1'b0;
    fill_addr = 16'($urandom);
    fill_data = {$urandom, $urandom};
    fill_busy = 1'b0;
  endtask

  // AHB response in a fabric reset (interface, Resets): from the first fabric_clk edge after
  // fabric_rst_n falls until the pin rises, the slave drives ahb_hreadyout high with OKAY, whatever
  // access was under way and from any power-on state. Checked after every such edge of every run.
  realtime fabric_fall_time = 0.0;
  int reset_response_edges = 0;

  always @(negedge fabric_rst_n) fabric_fall_time = $realtime;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && $realtime > fabric_fall_time) begin
      #(fabric_period / 4.0);
      reset_response_edges++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        report_error($sformatf("ahb_hreadyout %b and ahb_hresp %b after a fabric edge in a fabric reset that began at %0.3f ns",
                               ahb_hreadyout, ahb_hresp, fabric_fall_time));
    end
  end

  // The master drives IDLE from the moment its reset falls (AMBA AHB, Clock and reset).
  always @(negedge fabric_rst_n) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  // AHB master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output ahb_result_t result);
    int waited = 0;
    read_data = '0;
    result = AHB_ABORTED;

    // address phase
    @(negedge fabric_clk);
    if (!fabric_rst_n)
      return;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'($urandom_range(2, 0));
    do
      @(posedge fabric_clk);
    while (!ahb_hready && fabric_rst_n);

    // data phase
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwdata = write ? write_data : $urandom;
    while (fabric_rst_n) begin
      @(posedge fabric_clk);
      if (!fabric_rst_n)
        break;
      if (ahb_hready) begin
        result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        read_data = ahb_hrdata;
        break;
      end
      waited++;
      if (waited > AHB_TIMEOUT)
        give_up($sformatf("AHB access (write %0d) of offset 0x%03x hangs for %0d fabric cycles",
                          write, address, AHB_TIMEOUT));
    end
    @(negedge fabric_clk);
    ahb_hwdata = $urandom;
  endtask

  // Reads and writes retry on ERROR only while the core domain may still be in reset.
  longint core_release_cycle = 0;

  function automatic bit core_reset_recent();
    return !rst_n || fabric_cycle - core_release_cycle <= 24;
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    ahb_result_t result;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ahb_transfer(1'b0, address, '0, value, result);
      if (result == AHB_OKAY)
        return;
      if (result == AHB_ERROR && !core_reset_recent())
        give_up($sformatf("read of offset 0x%03x answers ERROR", address));
      @(posedge fabric_clk);
    end
    give_up($sformatf("read of offset 0x%03x keeps failing after a reset", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_result_t result;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ahb_transfer(1'b1, address, value, unused, result);
      if (result == AHB_OKAY)
        return;
      if (result == AHB_ERROR && !core_reset_recent())
        give_up($sformatf("write of offset 0x%03x answers ERROR", address));
      @(posedge fabric_clk);
    end
    give_up($sformatf("write of offset 0x%03x keeps failing after a reset", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] seen;
    read_register(address, seen);
    if ((seen & mask) !== (value & mask))
      report_error($sformatf("%s: expected 0x%08x under mask 0x%08x at offset 0x%03x, seen 0x%08x",
                             what, value, mask, address, seen));
  endtask

  task automatic wait_fill_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(STATUS_OFFSET, status);
      if ((status & FILL_IDLE) != 0)
        return;
    end
    give_up("STATUS.FILL_IDLE stays low after the fill");
  endtask

  // FILL_LOST is set by every reset and cleared by the bench.
  bit fill_lost = 1'b1;

  task automatic clear_fill_lost();
    expect_register(STATUS_OFFSET, FILL_LOST, fill_lost ? FILL_LOST : 32'h0, "STATUS.FILL_LOST");
    write_register(STATUS_OFFSET, fill_lost ? 32'hffff_ffff : ~FILL_LOST);
    fill_lost = 1'b0;
    expect_register(STATUS_OFFSET, FILL_LOST, 32'h0, "STATUS.FILL_LOST after clearing");
  endtask

  task automatic check_segments_register();
    expect_register(SEGMENTS_OFFSET, 32'hffff_ffff, 32'(segments_done[15:0]), "SEGMENTS");
  endtask

  // Fill the words that the case changes, check that nothing was lost and program its TRUNC.
  task automatic prepare_case(string name);
    load_case(name);
    clear_fill_lost();
    plan_changes();
    $display("bench: filling %0d of the case's %0d beats", fill_plan.size(), fill_beats);
    if (fill_plan.size() > 0) begin
      send_fill();
      note_fill_done();
      wait_fill_idle();
      expect_register(STATUS_OFFSET, FILL_LOST, 32'h0, "STATUS.FILL_LOST after the fill");
    end
    write_register(TRUNC_OFFSET, case_trunc);
    expect_register(TRUNC_OFFSET, 32'hffff_ffff, case_trunc & 32'h00ff_ffff, "TRUNC");
  endtask

  // resets
  task automatic hold_reset(bit core, bit fabric, real length_ns);
    if (core)
      rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    fill_lost = 1'b1;
    if (fill_busy && (fill_garbage || !fill_rewrite))
      map_contents.delete();
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
      expected.delete();
      segments_done = 0;
      core_release_cycle = fabric_cycle;
    end
    if (fabric)
      fabric_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    begin_scenario("power-on reset");
    repeat (RESET_FABRIC_CYCLES + 2) @(posedge fabric_clk);
    #($urandom_range(999, 0) * fabric_period / 1000.0);
    if ($urandom_range(1, 0))
      fabric_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    #($urandom_range(999, 0) * core_period / 1000.0);
    fabric_rst_n = 1'b1;
    rst_n = 1'b1;
    core_release_cycle = fabric_cycle;
    @(posedge fabric_clk);
    expect_register(STATUS_OFFSET, 32'hffff_ffff, FILL_LOST | FILL_IDLE, "STATUS after reset");
    expect_register(TRUNC_OFFSET, 32'hffff_ffff, TRUNC_RESET, "TRUNC after reset");
    expect_register(SEGMENTS_OFFSET, 32'hffff_ffff, 32'h0, "SEGMENTS after reset");
    end_scenario();
  endtask

  task automatic check_idle_status();
    expect_register(STATUS_OFFSET, 32'hffff_ffff, FILL_IDLE, "STATUS at rest");
    check_segments_register();
  endtask

  // workload runs
  task automatic measure_segment(string case_label, string figure);
    begin_scenario({case_label, " segment"});
    prepare_case(case_label);
    point_gap_percent = 0;
    ready_percent = 100;
    run_segments(0, 0);
    $display("bench: %0d points in %0d cycles, from the first point taken to the last score taken",
             segment_length(0), last_score_cycle - first_point_cycle);
    $display("FIGURE %s %0d", figure, last_score_cycle - first_point_cycle);
    if (figure == "segment_cycles" && last_score_cycle - first_point_cycle >= SEGMENT_CYCLE_GOAL)
      report_error($sformatf("the workload segment took %0d cycles, not under %0d",
                             last_score_cycle - first_point_cycle, SEGMENT_CYCLE_GOAL));
    if (segment_count > 1)
      run_segments(1, segment_count - 1);
    check_idle_status();
    end_scenario();
  endtask

  // A case run with random point gaps and score backpressure.
  task automatic run_case(string case_label, int gaps, int ready);
    begin_scenario({case_label, " case"});
    prepare_case(case_label);
    point_gap_percent = gaps;
    ready_percent = ready;
    run_segments(0, segment_count - 1);
    ready_percent = 100;
    check_idle_status();
    end_scenario();
  endtask

  // Hold scores back for a while, then check that both banks are busy.
  bit held_sending = 1'b0;

  task automatic run_with_scores_held(int repeats, int hold_cycles);
    logic [31:0] status;
    int closed;
    ready_percent = 0;
    held_sending = 1'b1;
    fork
      begin
        for (int r = 0; r < repeats; r++)
          send_points(0, point_count - 1);
        held_sending = 1'b0;
      end
    join_none
    repeat (hold_cycles) @(posedge clk);
    closed = expected.size() / HYPOTHESES;
    read_register(STATUS_OFFSET, status);
    $display("bench: scores held for %0d cycles with %0d segments sent, STATUS 0x%x", hold_cycles, closed, status);
    if (closed >= 2 && (status & (BANK0_BUSY | BANK1_BUSY)) != (BANK0_BUSY | BANK1_BUSY))
      report_error($sformatf("two segments wait on score_ready but STATUS reads 0x%08x", status));
    ready_percent = 60;
    wait (!held_sending);
    wait_for_scores();
    ready_percent = 100;
  endtask

  // segments of every length after a segment followed by idle input
  task automatic run_segment_lengths(string case_label);
    begin_scenario({case_label, " segments"});
    prepare_case(case_label);
    point_gap_percent = 0;
    ready_percent = 100;
    send_points(segment_first[0], segment_last[0]);
    wait_for_scores();
    $display("bench: segment 0 of %0d points closed on idle input", segment_length(0));
    for (int s = 1; s < segment_count; s++)
      $display("bench: segment %0d has %0d points", s, segment_length(s));
    point_gap_percent = 10;
    ready_percent = 70;
    run_segments(1, segment_count - 1);
    ready_percent = 100;
    check_idle_status();
    end_scenario();
  endtask

  // A case sent more than once with its first scores held, so that both banks fill.
  task automatic run_held_case(string case_label, int repeats);
    begin_scenario({case_label, " case with held scores"});
    prepare_case(case_label);
    point_gap_percent = 5;
    run_with_scores_held(repeats, 3000);
    check_idle_status();
    end_scenario();
  endtask

  // Alternate two segments, with the second one's point later each time.
  task automatic run_bank_sweep(string case_label, int rounds);
    begin_scenario({case_label, " bank sweep"});
    prepare_case(case_label);
    if (segment_count != 2)
      give_up($sformatf("case %s needs two segments", case_label));
    ready_percent = 100;
    point_gap_percent = 0;
    for (int round = 0; round < rounds; round++) begin
      send_points(segment_first[0], segment_last[0]);
      repeat (4 * round) @(posedge clk);
      send_points(segment_first[1], segment_last[1]);
    end
    wait_for_scores();
    check_idle_status();
    end_scenario();
  endtask

  // Transform a sensor point by the case's pose h on one axis, before saturation.
  function automatic longint map_value(logic [63:0] point, int h, int i);
    logic [255:0] pose = case_poses[h];
    longint total = longint'(signed'(pose[162 + 24 * i +: 24])) * 65536;
    for (int j = 0; j < 3; j++)
      total += longint'(signed'(pose[18 * (3 * i + j) +: 18])) * longint'(signed'(point[18 * j +: 18]));
    return (total + 131072) >>> 18;
  endfunction

  // Tell whether the case's pose h takes a sensor point outside the map.
  function automatic bit outside_map(logic [63:0] point, int h);
    bit outside = 1'b0;
    for (int i = 0; i < 3; i++)
      if (map_value(point, h, i) > 32767 || map_value(point, h, i) < -32768)
        outside = 1'b1;
    return outside;
  endfunction

  // Find the tile of the quadrant that pose h takes a sensor point to.
  function automatic int query_tile(logic [63:0] point, int h);
    return 2 * int'(map_value(point, h, 1) < 0) + int'(map_value(point, h, 0) < 0);
  endfunction

  // Append a segment of sensor-range corners, each outside the map for every
  // hypothesis and so scored as TRUNC, with its four queries in consecutive cycles.
  task automatic append_corner_segment(int points);
    logic [63:0] point;
    longint total = longint'(points) * longint'(case_trunc);
    for (int k = 0; k < points; k++) begin
      point = '0;
      for (int j = 0; j < 3; j++)
        point[18 * j +: 18] = ((k + segment_count) >> j) & 1 ? 18'h20000 : 18'h1ffff;
      point[54] = k == points - 1;
      for (int h = 0; h < HYPOTHESES; h++)
        if (!outside_map(point, h))
          give_up($sformatf("corner point 0x%016x lies inside the map for hypothesis %0d", point, h));
      point_image[point_count + k] = point;
    end
    segment_first[segment_count] = point_count;
    segment_last[segment_count] = point_count + points - 1;
    for (int h = 0; h < HYPOTHESES; h++)
      score_image[HYPOTHESES * segment_count + h] = total > 64'hffff_ffff ? 32'hffff_ffff : 32'(total);
    point_count += points;
    segment_count++;
  endtask

  // Two segments of four outside points, the second while the first's scores wait.
  task automatic run_outside_groups(string case_label);
    int first;
    begin_scenario({case_label, " groups of four outside points"});
    prepare_case(case_label);
    first = segment_count;
    append_corner_segment(4);
    append_corner_segment(4);
    ready_percent = 0;
    send_points(segment_first[first], segment_last[first + 1]);
    repeat (1000) @(posedge clk);
    expect_register(STATUS_OFFSET, BANK0_BUSY | BANK1_BUSY, BANK0_BUSY | BANK1_BUSY, "STATUS banks with two segments waiting");
    ready_percent = 100;
    wait_for_scores();
    check_idle_status();
    end_scenario();
  endtask

  // Read the model's slot count of each query, 0 for a query outside the map.
  task automatic load_slots(string name);
    int queries = HYPOTHESES * point_count;
    for (int i = 0; i < SCORE_LIMIT; i++)
      slot_image[i] = '1;
    $readmemh({"tests/cases/", name, "/slots.hex"}, slot_image);
    if (queries > SCORE_LIMIT || slot_image[queries - 1] === '1
        || (queries < SCORE_LIMIT && slot_image[queries] !== '1))
      give_up($sformatf("case %s: slots.hex does not hold %0d queries", name, queries));
  endtask

  // A lone search takes one slot every eight cycles, so each one-point segment
  // whose only searched query is its last one must leave its scores a fixed
  // number of cycles plus eight per slot after its point. The fixed number is
  // taken from the first segment of each tile.
  task automatic run_slot_timing(string case_label);
    int searched;
    int slots;
    int tile;
    longint latency;
    longint fixed_part;
    longint first_fixed_part [4];
    bit tile_seen [4] = '{default: 1'b0};
    begin_scenario({case_label, " search times"});
    prepare_case(case_label);
    load_slots(case_label);
    point_gap_percent = 0;
    ready_percent = 100;
    for (int s = 0; s < segment_count; s++) begin
      // find the segment's searched query and its tile
      if (segment_length(s) != 1)
        give_up($sformatf("case %s: segment %0d has %0d points, not one", case_label, s, segment_length(s)));
      searched = 0;
      for (int h = 0; h < HYPOTHESES; h++)
        if (slot_image[HYPOTHESES * s + h] != 0)
          searched++;
      slots = int'(slot_image[HYPOTHESES * s + HYPOTHESES - 1]);
      if (searched != 1 || slots == 0 || outside_map(point_image[segment_first[s]], HYPOTHESES - 1))
        give_up($sformatf("case %s: segment %0d does not search its last query alone", case_label, s));
      tile = query_tile(point_image[segment_first[s]], HYPOTHESES - 1);

      // time the segment from its point to its last score
      run_segments(s, s);
      latency = last_score_cycle - first_point_cycle;
      fixed_part = latency - longint'(ROTATION_CYCLES * slots);
      $display("bench: segment %0d searches for %0d slots in tile %0d, its last score leaves %0d cycles after its point",
               s, slots, tile, latency);
      if (!tile_seen[tile]) begin
        tile_seen[tile] = 1'b1;
        first_fixed_part[tile] = fixed_part;
        $display("bench: tile %0d takes %0d cycles plus %0d per slot", tile, fixed_part, ROTATION_CYCLES);
      end else if (fixed_part != first_fixed_part[tile]) begin
        report_error($sformatf("segment %0d takes %0d cycles for %0d slots in tile %0d, where its first segment gives %0d plus %0d per slot",
                               s, latency, slots, tile, first_fixed_part[tile], ROTATION_CYCLES));
      end
    end
    check_idle_status();
    end_scenario();
  endtask

  // A sum that passes 2**32 - 1 saturates there.
  task automatic run_saturation(string case_label);
    int first;
    begin_scenario({case_label, " saturated scores"});
    prepare_case(case_label);
    case_trunc = 32'h00ff_ffff;
    write_register(TRUNC_OFFSET, case_trunc);
    first = segment_count;
    append_corner_segment(260);
    point_gap_percent = 0;
    ready_percent = 100;
    run_segments(first, first);
    check_idle_status();
    end_scenario();
  endtask

  // fill writes against searches
  bit search_running = 1'b0;

  // Repeat the case's segments until the split nodes, leaves and poses have been rewritten.
  task automatic run_fill_during_search(string case_label);
    int regions [9] = '{0, 0, 1, 0, 0, 2, 0, 0, 8};
    begin_scenario({case_label, " fill during search"});
    prepare_case(case_label);
    point_gap_percent = 10;
    ready_percent = 90;
    search_running = 1'b1;
    fork
      begin
        while (search_running)
          send_points(0, point_count - 1);
      end
    join_none

    // rewrite the regions with their own contents
    fill_rewrite = 1'b1;
    fill_gap_limit = 0;
    foreach (regions[i]) begin
      plan_region(regions[i]);
      send_fill();
    end
    search_running = 1'b0;
    fill_gap_limit = 4;
    fill_rewrite = 1'b0;
    $display("bench: %0d segments searched during 9 region rewrites", segments_expected);
    wait (!point_busy);
    wait_for_scores();
    wait_fill_idle();
    check_idle_status();
    end_scenario();
  endtask

  // Rewrite the pose table with its own contents while the case's segments
  // go back to back, so that pose writes meet the pose reads of new groups.
  task automatic run_pose_rewrites(string case_label, int rewrites);
    int first;
    begin_scenario({case_label, " pose rewrites during segments"});
    prepare_case(case_label);
    first = segments_expected;
    point_gap_percent = 0;
    ready_percent = 100;
    search_running = 1'b1;
    fork
      begin
        while (search_running)
          send_points(0, point_count - 1);
      end
    join_none

    // rewrite the poses without gaps
    fill_rewrite = 1'b1;
    fill_gap_limit = 0;
    for (int i = 0; i < rewrites; i++) begin
      plan_region(8);
      send_fill();
    end
    search_running = 1'b0;
    fill_gap_limit = 4;
    fill_rewrite = 1'b0;
    $display("bench: %0d segments sent during %0d pose table rewrites", segments_expected - first, rewrites);
    wait (!point_busy);
    wait_for_scores();
    wait_fill_idle();
    check_idle_status();
    end_scenario();
  endtask

  // Rewrite the tiles' leaf words with the partitions' beats interleaved, then
  // with the pose words among them, and search after each rewrite.
  task automatic run_interleaved_fill(string case_label);
    int held;
    int exposed;
    begin_scenario({case_label, " setup for interleaved fill"});
    prepare_case(case_label);
    if (fill_order == "descending")
      $display("bench: the interleaved words send their beats highest first, which the interface forbids");
    end_scenario();

    for (int pass = 0; pass < 2; pass++) begin
      begin_scenario({case_label, pass == 0 ? " after tile beats interleaved" : " after tile and pose beats interleaved"});
      plan_interleaved(pass == 1);
      count_held_beats(held, exposed);
      $display("bench: %0d beats interleaved, %0d of %0d held beats exposed to other partitions' beats",
               fill_plan.size(), exposed, held);
      if (held == 0 || exposed != held)
        give_up($sformatf("%0d of %0d held beats are not exposed to other partitions' data", held - exposed, held));
      send_fill();
      if (fill_order == "descending")
        map_contents.delete();
      wait_fill_idle();
      expect_register(STATUS_OFFSET, FILL_LOST, 32'h0, "STATUS.FILL_LOST after the interleaved fill");

      // search the rewritten map
      point_gap_percent = 10;
      ready_percent = 80;
      run_segments(0, segment_count - 1);
      ready_percent = 100;
      check_idle_status();
      end_scenario();
    end
  endtask

  // each reset alone at each beat of a burst
  task automatic run_fill_resets(string case_label);
    load_case(case_label);
    clear_fill_lost();
    map_contents.delete();
    for (int domain = 0; domain < 2; domain++) begin
      for (int beat = 0; beat < BURST_BEATS; beat++) begin
        begin_scenario($sformatf("%s reset at fill beat %0d", reset_name(domain), beat));

        // stream garbage beats that stop only on fill_stall, with two trailing beats
        plan_full_fill();
        fill_plan = fill_plan[0:3 * BURST_BEATS - 1];
        fill_garbage = 1'b1;
        fill_trailing = 2;
        fill_gap_limit = 0;
        fork
          send_fill();
        join_none
        wait (fill_busy && fill_taken == beat && fill_valid);
        #($urandom_range(999, 0) * fabric_period / 1000.0);
        fork
          hold_reset(domain == 0, domain == 1, reset_ns);
        join_none
        wait (!(rst_n && fabric_rst_n));

        // stop the master once the stall and its trailing beats have passed
        @(posedge fabric_clk);
        while (fill_reset_age < FILL_STOP_AGE)
          @(posedge fabric_clk);
        $display("bench: %0d beats taken before the stall", fill_taken);
        fill_stop = 1'b1;
        wait (!fill_busy);
        fill_stop = 1'b0;
        wait (rst_n && fabric_rst_n);
        clear_fill_lost();
        end_scenario();
      end
    end
    fill_garbage = 1'b0;
    fill_trailing = -1;
    fill_gap_limit = 4;

    // refill and check the search
    run_case(case_label, 10, 80);
  endtask

  // resets in each cycle of a register access
  logic [31:0] access_value;
  ahb_result_t access_result;
  longint access_done_cycle;
  realtime access_done_time;

  task automatic run_register_resets();
    logic [31:0] value;
    longint start_cycle;
    longint reset_cycle;
    realtime reset_time;
    int latency;

    begin_scenario("register access latency");
    write_register(TRUNC_OFFSET, 32'h0001_2345);
    start_cycle = fabric_cycle;
    read_register(TRUNC_OFFSET, value);
    latency = int'(fabric_cycle - start_cycle);
    $display("bench: a register read takes %0d fabric cycles", latency);
    end_scenario();

    run_fabric_reset_sweep(latency);

    for (int domain = 0; domain < 3; domain++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= 2 * latency + 2; offset++) begin
          string access = write == 1 ? "write" : "read";
          begin_scenario($sformatf("%s reset %0d core cycles into a register %s", reset_name(domain), offset, access));
          write_register(TRUNC_OFFSET, 32'h0001_2345);
          access_result = AHB_ABORTED;
          access_done_cycle = 0;
          fork
            begin
              ahb_transfer(write[0], TRUNC_OFFSET, 32'h0006_789a, access_value, access_result);
              access_done_cycle = fabric_cycle;
              access_done_time = $realtime;
            end
          join_none

          // assert the reset inside the access
          @(posedge fabric_clk);
          repeat (offset) @(posedge clk);
          #($urandom_range(999, 0) * core_period / 1000.0);
          reset_cycle = fabric_cycle;
          reset_time = $realtime;
          fork
            hold_reset(domain != 1, domain != 0, reset_ns);
          join_none
          wait (!(rst_n && fabric_rst_n));
          wait (access_done_cycle != 0);
          wait (rst_n && fabric_rst_n);

          // The access ends with ERROR unless it finished before the reset reached the slave.
          $display("bench: reset at %0.3f ns, the access ended %s at %0.3f ns, %0d fabric cycles later", reset_time,
                   access_result.name(), access_done_time, access_done_cycle - reset_cycle);
          if (domain == 0) begin
            if (access_result == AHB_ABORTED)
              report_error("the access was aborted without a fabric reset");
            else if (access_result == AHB_OKAY && access_done_cycle - reset_cycle > longint'(AHB_RESET_WINDOW))
              report_error($sformatf("the access ended OKAY %0d fabric cycles after rst_n fell",
                                     access_done_cycle - reset_cycle));
            else if (access_result == AHB_OKAY && write == 0 && access_value !== 32'h0001_2345)
              report_error($sformatf("the read ended OKAY at %0.3f ns with 0x%08x, expected ERROR or 0x00012345",
                                     access_done_time, access_value));
          end

          // access in the first fabric cycle after the reset
          @(posedge fabric_clk);
          read_register(TRUNC_OFFSET, value);
          if (domain != 1 && value !== TRUNC_RESET)
            report_error($sformatf("TRUNC after the core reset is 0x%08x, expected 0x%08x", value, TRUNC_RESET));
          if (domain == 1 && value !== 32'h0001_2345 && !(write == 1 && value === 32'h0006_789a))
            report_error($sformatf("TRUNC after the fabric reset is 0x%08x", value));
          clear_fill_lost();
          end_scenario();
        end
      end
    end
  endtask

  // fabric_rst_n swept over the half cycles of a waiting register access
  // The pin falls a random part of a half cycle after each half-cycle point from the fabric edge
  // before the access's address phase to past its end, alone or with rst_n. The check after every
  // fabric edge of the reset (above) judges the response; after the release, an access in the first
  // fabric cycle is answered normally.
  task automatic run_fabric_reset_sweep(int latency);
    logic [31:0] value;
    ahb_result_t result;
    realtime fall_time;
    realtime release_time;
    for (int with_core = 0; with_core < 2; with_core++) begin
      for (int write = 0; write < 2; write++) begin
        for (int half = 0; half <= 2 * latency + 6; half++) begin
          string access = write == 1 ? "write" : "read";
          string resets = with_core == 1 ? "fabric reset with rst_n" : "fabric reset";
          begin_scenario($sformatf("%s %0d half cycles into a register %s", resets, half, access));
          write_register(TRUNC_OFFSET, 32'h0001_2345);
          access_result = AHB_ABORTED;
          access_done_cycle = 0;

          // The access's address phase is taken at the second fabric edge from here.
          @(posedge fabric_clk);
          fork
            begin
              ahb_transfer(write[0], TRUNC_OFFSET, 32'h0006_789a, access_value, access_result);
              access_done_cycle = fabric_cycle;
            end
          join_none
          #(half * fabric_period / 2.0 + $urandom_range(450, 50) * fabric_period / 1000.0);
          fall_time = $realtime;
          if (with_core == 1)
            rst_n = 1'b0;
          fabric_rst_n = 1'b0;
          fill_lost = 1'b1;
          wait (access_done_cycle != 0);
          repeat (RESET_FABRIC_CYCLES) @(posedge fabric_clk);

          // Release rst_n first, so that the core domain answers the access after the fabric release.
          if (with_core == 1) begin
            rst_n = 1'b1;
            expected.delete();
            segments_done = 0;
            core_release_cycle = fabric_cycle;
            repeat (8) @(posedge fabric_clk);
          end

          // Release the pin in either half of a cycle; the master drives the address at the next
          // falling edge, so it is taken at the first or the second edge after the release.
          #($urandom_range(950, 50) * fabric_period / 1000.0);
          release_time = $realtime;
          fabric_rst_n = 1'b1;
          ahb_transfer(1'b0, TRUNC_OFFSET, '0, value, result);
          $display("bench: fall at %0.3f ns, the access ended %s; release at %0.3f ns, the next read %s 0x%08x",
                   fall_time, access_result.name(), release_time, result.name(), value);
          if (result != AHB_OKAY)
            report_error($sformatf("the read in the first fabric cycle after the release ended %s", result.name()));
          else if (with_core == 0 && value !== 32'h0001_2345 && !(write == 1 && value === 32'h0006_789a))
            report_error($sformatf("TRUNC after the fabric reset reads 0x%08x", value));
          else if (with_core == 1 && value !== TRUNC_RESET)
            report_error($sformatf("TRUNC after the resets reads 0x%08x, expected 0x%08x", value, TRUNC_RESET));
          clear_fill_lost();
          end_scenario();
        end
      end
    end
    $display("bench: the AHB response was checked after %0d fabric edges in a fabric reset", reset_response_edges);
  endtask

  // background traffic for the reset tests
  bit traffic_stop = 1'b0;
  bit point_traffic_stop = 1'b0;
  int traffic_running = 0;
  int point_traffic_running = 0;

  task automatic register_traffic();
    logic [31:0] value;
    ahb_result_t result;
    int done_before;
    longint release_before;
    bit settled;
    traffic_running++;
    while (!traffic_stop) begin
      done_before = segments_done;
      release_before = core_release_cycle;
      settled = rst_n && fabric_cycle - core_release_cycle > 24;
      case ($urandom_range(3, 0))
        0: begin
          ahb_transfer(1'b0, STATUS_OFFSET, '0, value, result);
          if (result == AHB_OKAY && value[31:4] != 0)
            report_error($sformatf("STATUS reads 0x%08x", value));
        end
        1: begin
          ahb_transfer(1'b0, TRUNC_OFFSET, '0, value, result);
          if (result == AHB_OKAY && value !== case_trunc && value !== TRUNC_RESET)
            report_error($sformatf("TRUNC reads 0x%08x", value));
        end
        2: begin
          ahb_transfer(1'b0, SEGMENTS_OFFSET, '0, value, result);
          if (result == AHB_OKAY && settled && rst_n && core_release_cycle == release_before
              && (int'(value) < done_before - 1 || int'(value) > segments_done + 1))
            report_error($sformatf("SEGMENTS reads %0d with %0d to %0d segments done", value, done_before, segments_done));
        end
        default: begin
          ahb_transfer(1'b0, 12'h00c + 12'($urandom_range(200, 0) * 4), '0, value, result);
          if (result == AHB_OKAY && value !== 0)
            report_error($sformatf("an unused offset reads 0x%08x", value));
        end
      endcase
      if (result == AHB_ERROR && settled && rst_n && core_release_cycle == release_before)
        report_error("a register read answers ERROR outside a core reset");
      repeat ($urandom_range(6, 0)) @(posedge fabric_clk);
    end
    traffic_running--;
  endtask

  // Rewrite the map with its own contents.
  task automatic fill_traffic();
    int regions [4] = '{0, 1, 2, 8};
    traffic_running++;
    fill_rewrite = 1'b1;
    while (!traffic_stop) begin
      plan_region(regions[$urandom_range(3, 0)]);
      send_fill();
    end
    fill_rewrite = 1'b0;
    traffic_running--;
  endtask

  // Send whole segments, starting again with a new one after a core reset.
  task automatic point_traffic();
    int segment = 0;
    point_traffic_running++;
    while (!point_traffic_stop) begin
      send_points(segment_first[segment], segment_last[segment]);
      segment = (segment + 1) % segment_count;
      while (!point_traffic_stop && !rst_n)
        @(posedge clk);
    end
    point_traffic_running--;
  endtask

  // Stop the register and fill traffic, and the points either at once or at the end of a segment.
  task automatic stop_traffic(bit points, bit at_once);
    traffic_stop = 1'b1;
    fill_stop = 1'b1;
    point_traffic_stop = points;
    point_stop = points && at_once;
    wait (traffic_running == 0 && !fill_busy);
    if (points)
      wait (point_traffic_running == 0 && !point_busy);
    traffic_stop = 1'b0;
    fill_stop = 1'b0;
    point_traffic_stop = 1'b0;
    point_stop = 1'b0;
  endtask

  task automatic reset_in_traffic(int kind);
    real length = reset_ns * (1.0 + $urandom_range(100, 0) / 100.0);
    case (kind)
      0: hold_reset(1'b1, 1'b0, reset_ns);
      1: hold_reset(1'b0, 1'b1, reset_ns);
      2: hold_reset(1'b1, 1'b1, reset_ns);
      default: begin
        fork
          hold_reset(1'b1, 1'b0, length);
        join_none
        #($urandom_range(4 * RESET_CORE_CYCLES, 1) * core_period / 4.0);
        hold_reset(1'b0, 1'b1, reset_ns);
        wait (rst_n);
      end
    endcase
  endtask

  // each reset in mid-traffic, at minimum length, alone and together
  bit first_read_done;

  task automatic run_traffic_resets(string case_label, int rounds);
    begin_scenario({case_label, " setup"});
    prepare_case(case_label);
    end_scenario();

    for (int round = 0; round < rounds; round++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bit core = kind != 1;
        begin_scenario($sformatf("round %0d, %s reset in mid-traffic", round, reset_name(kind)));

        // start from a random state
        point_gap_percent = $urandom_range(30, 0);
        ready_percent = $urandom_range(100, 50);
        fork
          point_traffic();
          fill_traffic();
          register_traffic();
        join_none
        repeat ($urandom_range(1500, 100)) @(posedge clk);
        #($urandom_range(999, 0) * core_period / 1000.0);

        // stop the traffic of the reset domains while the reset is held
        fork
          reset_in_traffic(kind);
        join_none
        wait (!(rst_n && fabric_rst_n));
        stop_traffic(core, 1'b1);
        if (rst_n && fabric_rst_n)
          $display("bench: traffic stopped only after the reset had ended");
        wait (rst_n && fabric_rst_n);

        // access the ports in the first cycle after the reset
        first_read_done = 1'b0;
        fork
          begin
            @(posedge fabric_clk);
            ahb_transfer(1'b0, TRUNC_OFFSET, '0, access_value, access_result);
            if (access_result == AHB_OKAY && access_value !== (core ? TRUNC_RESET : case_trunc))
              report_error($sformatf("the first read after the reset gives TRUNC 0x%08x", access_value));
            if (access_result != AHB_OKAY && !core)
              report_error("the first read after the fabric reset does not answer OKAY");
            first_read_done = 1'b1;
          end
        join_none

        if (core) begin
          // A new segment after a core reset uses bank 0.
          ready_percent = 0;
          point_gap_percent = 0;
          if (case_trunc != TRUNC_RESET) begin
            wait (first_read_done);
            write_register(TRUNC_OFFSET, case_trunc);
          end
          send_points(segment_first[0], segment_last[0]);
          wait (first_read_done);
          wait (score_valid);
          expect_register(STATUS_OFFSET, BANK0_BUSY | BANK1_BUSY, BANK0_BUSY, "STATUS banks after a core reset");
          ready_percent = 70;
          wait_for_scores();
          check_segments_register();
          expect_register(TRUNC_OFFSET, 32'hffff_ffff, case_trunc, "TRUNC");
        end else begin
          // Points and scores go on across a fabric reset.
          wait (first_read_done);
          repeat (200) @(posedge clk);
          stop_traffic(1'b1, 1'b0);
          wait_for_scores();
        end
        clear_fill_lost();
        wait_fill_idle();
        end_scenario();
      end
    end

    // finish with clean segments
    begin_scenario({case_label, " after the resets"});
    ready_percent = 100;
    point_gap_percent = 0;
    run_segments(0, segment_count - 1);
    check_idle_status();
    end_scenario();
  endtask

  // register map and protocol corners
  task automatic run_register_map();
    logic [31:0] value;
    ahb_result_t result;
    begin_scenario("register map");
    write_register(TRUNC_OFFSET, 32'hffab_cdef);
    expect_register(TRUNC_OFFSET, 32'hffff_ffff, 32'h00ab_cdef, "TRUNC keeps bits 23:0");
    write_register(SEGMENTS_OFFSET, 32'h0000_1234);
    expect_register(SEGMENTS_OFFSET, 32'hffff_ffff, 32'h0, "SEGMENTS ignores writes");
    write_register(STATUS_OFFSET, 32'hffff_fffe);
    expect_register(STATUS_OFFSET, 32'hffff_ffff, fill_lost ? FILL_LOST | FILL_IDLE : FILL_IDLE,
                    "STATUS ignores writes of its other bits");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address = 12'h00c + 12'($urandom_range(1000, 0) * 4);
      write_register(address, $urandom);
      expect_register(address, 32'hffff_ffff, 32'h0, "an unused offset");
    end
    expect_register(TRUNC_OFFSET, 32'hffff_ffff, 32'h00ab_cdef, "TRUNC after writes to unused offsets");

    // A transfer without ahb_hsel is for another slave.
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = TRUNC_OFFSET;
    ahb_hwrite = 1'b1;
    @(negedge fabric_clk);
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0001;
    @(negedge fabric_clk);
    ahb_hwdata = $urandom;
    expect_register(TRUNC_OFFSET, 32'hffff_ffff, 32'h00ab_cdef, "TRUNC after a transfer to another slave");

    // An IDLE transfer is answered at once and does nothing.
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = TRUNC_OFFSET;
    ahb_hwrite = 1'b1;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_hwdata = 32'h0000_0002;
    @(negedge fabric_clk);
    expect_register(TRUNC_OFFSET, 32'hffff_ffff, 32'h00ab_cdef, "TRUNC after an IDLE transfer");

    // pipelined write and read
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = TRUNC_OFFSET;
    ahb_hwrite = 1'b1;
    do
      @(posedge fabric_clk);
    while (!ahb_hready);
    @(negedge fabric_clk);
    ahb_hwdata = 32'h0000_5a5a;
    ahb_hwrite = 1'b0;
    do
      @(posedge fabric_clk);
    while (!ahb_hready);
    if (ahb_hresp)
      report_error("the write of a pipelined pair answers ERROR");
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = $urandom;
    do
      @(posedge fabric_clk);
    while (!ahb_hready);
    if (ahb_hresp || ahb_hrdata !== 32'h0000_5a5a)
      report_error($sformatf("the read of a pipelined pair gives 0x%08x, response %0d", ahb_hrdata, ahb_hresp));

    // back-to-back accesses
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(1'b1, TRUNC_OFFSET, 32'(i), value, result);
      ahb_transfer(1'b0, TRUNC_OFFSET, '0, value, result);
      if (result != AHB_OKAY || value !== 32'(i))
        report_error($sformatf("back-to-back write and read of TRUNC give 0x%08x", value));
    end
    write_register(TRUNC_OFFSET, TRUNC_RESET);
    end_scenario();
  endtask

  // In test_mode the reset pins reach the flops without a synchronizer.
  // scan_enable stays low: with it high a scan netlist's flops take their chain inputs, so no port
  // follows a reset during a shift (the interface's scan ports).
  task automatic run_test_mode_resets(string case_label);
    begin_scenario("resets in test mode");
    @(negedge clk);
    scan_enable = 1'b0;
    test_mode = 1'b1;
    for (int domain = 0; domain < 3; domain++) begin
      #($urandom_range(999, 0) * fabric_period / 1000.0);
      fork
        hold_reset(domain != 1, domain != 0, reset_ns);
      join_none
      wait (!(rst_n && fabric_rst_n));
      if (domain != 1) begin
        repeat (2) @(posedge clk);
        #(core_period / 4.0);
        if (point_ready || score_valid)
          report_error("point_ready or score_valid is high two core cycles into a core reset in test mode");
      end
      if (domain != 0) begin
        repeat (2) @(posedge fabric_clk);
        #(fabric_period / 4.0);
        if (!fill_stall || !ahb_hreadyout || ahb_hresp)
          report_error("fill_stall or the AHB response is wrong two fabric cycles into a fabric reset in test mode");
      end
      wait (rst_n && fabric_rst_n);
      repeat (4) @(posedge fabric_clk);
    end

    // return to the func mode through a reset of both domains
    @(negedge clk);
    scan_enable = 1'b0;
    test_mode = 1'b0;
    hold_reset(1'b1, 1'b1, reset_ns);
    map_contents.delete();
    end_scenario();
    run_case(case_label, 10, 80);
  endtask

  // options, clocks and the run
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    if (!$value$plusargs("fill_order=%s", fill_order))
      fill_order = "ascending";
    void'($urandom(seed));

    // The fabric clock runs at half the core rate, a little off so that its
    // phase walks through every alignment of the crossings in a run.
    fabric_period = 2.0 * core_period * (1.0 + ((seed % 5) - 2) * 0.0015);
    fabric_phase = $urandom_range(999, 0) * fabric_period / 1000.0;
    reset_ns = RESET_FABRIC_CYCLES * fabric_period;
    if (reset_ns < RESET_CORE_CYCLES * core_period)
      reset_ns = RESET_CORE_CYCLES * core_period;
    $display("bench: test %s, seed %0d, clk %0.4f ns, fabric_clk %0.4f ns from %0.4f ns, resets %0.3f ns",
             test_name, seed, core_period, fabric_period, fabric_phase, reset_ns);

    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #(fabric_phase);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    // Drop both reset pins before the first clock edge. A pin that starts low
    // has no falling edge in simulation, so it would leave an asynchronous
    // clear unapplied where silicon applies it at power-on.
    #(core_period / 4.0);
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    if (fill_order != "ascending" && fill_order != "descending")
      give_up($sformatf("unknown fill order %s", fill_order));
    power_on_reset();
    case (test_name)
      "workload": measure_segment("workload", "segment_cycles");
      "one_quadrant": measure_segment("one_quadrant", "quadrant_segment_cycles");
      "search": begin
        run_case("backtrack", 20, 80);
        run_case("floor_plane", 20, 80);
        run_case("large_distances", 20, 80);
        run_outside_groups("floor_plane");
        run_saturation("floor_plane");
        run_held_case("outside_map", 2);
        run_slot_timing("lone_queries");
      end
      "segments": begin
        run_segment_lengths("segment_lengths");
        run_held_case("one_point_segments", 1);
        run_bank_sweep("both_banks", 16);
      end
      "fill_search": begin
        run_fill_during_search("small");
        run_interleaved_fill("backtrack");
      end
      "fill_reset": run_fill_resets("small");
      "register_reset": begin
        run_register_map();
        run_register_resets();
        run_test_mode_resets("small");
      end
      "traffic_reset": run_traffic_resets("backtrack", 2);
      "extremes": run_case("lane_extremes", 20, 80);
      "slot_timing": run_slot_timing("lone_queries");
      "transform": begin
        run_case("transform_range", 20, 80);
        run_pose_rewrites("transform_range", 4);
      end
      default: give_up($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    longint limit;
    wait (core_period > 0.0);
    limit = test_name == "one_quadrant" ? 1_500_000 : 600_000;
    #(limit * core_period);
    give_up($sformatf("watchdog: the run is still going after %0d core cycles", limit));
  end

endmodule
