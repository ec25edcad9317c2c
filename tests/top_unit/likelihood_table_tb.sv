// Likelihood table unit test
module likelihood_table_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] trunc = 24'h03_8400;
  logic        result_valid = 1'b0;
  logic [30:0] result_data = '0;
  logic        fill_valid = 1'b0;
  logic [5:0]  fill_address = '0;
  logic [63:0] fill_data = '0;
  logic        drain_read = 1'b0;
  logic [5:0]  drain_hypothesis = '0;
  logic        drain_bank = 1'b0;
  logic        drain_granted;
  logic        drain_data_valid;
  logic [31:0] drain_data;
  logic        clear_valid = 1'b0;
  logic [5:0]  clear_hypothesis = '0;
  logic        clear_bank = 1'b0;
  logic        scored_valid;
  logic        scored_bank;

  longint unsigned expected [2][64];
  bit touched [2][64];
  int errors = 0;
  int scored = 0;

  likelihood_table dut (.*);

  always #1 clk = !clk;

  always @(posedge clk) begin
    if (scored_valid) begin
      scored++;
    end
  end

  task automatic send(input int hypothesis, input int bank, input int distance);
    longint unsigned amount;
    amount = (distance < trunc) ? distance : trunc;
    touched[bank][hypothesis] = 1'b1;
    expected[bank][hypothesis] = expected[bank][hypothesis] + amount;
    if (expected[bank][hypothesis] > 64'hffff_ffff) begin
      expected[bank][hypothesis] = 64'hffff_ffff;
    end
    result_valid <= 1'b1;
    result_data <= {24'(distance), 1'(bank), 6'(hypothesis)};
    @(posedge clk);
    result_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_bank(input int bank, input string name);
    int received;
    received = 0;
    fork
      begin
        for (int h = 0; h < 64; h++) begin
          drain_read <= 1'b1;
          drain_hypothesis <= 6'(h);
          drain_bank <= 1'(bank);
          @(posedge clk);
        end
        drain_read <= 1'b0;
      end
      begin
        while (received < 64) begin
          @(posedge clk);
          if (drain_data_valid) begin
            if (touched[bank][received] && 64'(drain_data) != expected[bank][received]) begin
              $display("FAIL %s: bank %0d hypothesis %0d read %0h expected %0h", name, bank, received, drain_data, expected[bank][received]);
              errors++;
            end
            received++;
          end
        end
      end
    join
    $display("checked %s bank %0d", name, bank);
  endtask

  task automatic clear_all(input int bank);
    for (int h = 0; h < 64; h++) begin
      clear_valid <= 1'b1;
      clear_hypothesis <= 6'(h);
      clear_bank <= 1'(bank);
      expected[bank][h] = 0;
      touched[bank][h] = 1'b0;
      @(posedge clk);
    end
    clear_valid <= 1'b0;
  endtask

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 64; h++) begin
        expected[b][h] = 0;
        touched[b][h] = 1'b0;
      end
    end
    idle(4);
    rst_n <= 1'b1;
    @(posedge clk);

    // Fill garbage so that a first result must not add to it
    $display("filling the table with a pattern");
    for (int h = 0; h < 64; h++) begin
      fill_valid <= 1'b1;
      fill_address <= 6'(h);
      fill_data <= {32'hdead_0000 + 32'(h), 32'hbeef_0000 + 32'(h)};
      @(posedge clk);
    end
    fill_valid <= 1'b0;

    // One result per hypothesis, then every gap between repeats
    $display("results with gaps of 0 to 5 cycles");
    for (int h = 0; h < 64; h++) begin
      send(h, 0, h * 3 + 1);
    end
    for (int gap = 0; gap <= 5; gap++) begin
      for (int n = 0; n < 6; n++) begin
        send(gap, 0, 1000 + n);
        idle(gap);
      end
    end
    idle(8);
    check_bank(0, "gaps");

    // Both banks of one hypothesis, interleaved back to back
    $display("both banks interleaved");
    clear_all(0);
    for (int n = 0; n < 16; n++) begin
      send(12, n % 2, 100 + n);
    end
    for (int n = 0; n < 8; n++) begin
      send(12, 1, 7);
      send(12, 1, 9);
      send(13, 1, 5);
      send(12, 0, 3);
    end
    idle(8);
    check_bank(0, "interleaved");
    check_bank(1, "interleaved");

    // Truncation and saturation
    $display("truncation and saturation");
    clear_all(0);
    clear_all(1);
    trunc <= 24'hff_ffff;
    @(posedge clk);
    for (int n = 0; n < 300; n++) begin
      send(40, 1, 24'hff_fffe);
    end
    trunc <= 24'h00_0100;
    @(posedge clk);
    send(41, 1, 24'h00_0200);
    send(41, 1, 24'h00_0010);
    idle(8);
    check_bank(1, "saturation");

    // Random traffic with random gaps
    $display("random traffic");
    clear_all(0);
    clear_all(1);
    trunc <= 24'h03_8400;
    @(posedge clk);
    for (int n = 0; n < 4000; n++) begin
      send($urandom_range(0, 5), $urandom_range(0, 1), $urandom_range(0, 24'h04_0000));
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(0, 4));
      end
    end
    idle(8);
    check_bank(0, "random");
    check_bank(1, "random");

    if (scored != 64 + 36 + 16 + 32 + 302 + 4000) begin
      $display("FAIL scored count %0d", scored);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
