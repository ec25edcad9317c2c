// Register and fill crossing unit test
`timescale 1ps / 1ps
module crossing_tb;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_fabric_n;
  logic fabric_reset_core_n;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        request;
  logic [11:0] address;
  logic        write;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [23:0] trunc;

  logic        fill_valid = 1'b0;
  logic [15:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        fill_stall;
  logic        beat_valid;
  logic [15:0] beat_addr;
  logic [63:0] beat_data;
  logic        fill_empty;
  logic [3:0]  tile_fill_valid;
  logic        transform_fill_valid;
  logic        table_fill_valid;
  logic [11:0] partition_fill_addr;
  logic [63:0] partition_fill_data;
  logic        distributor_busy;

  int errors = 0;
  logic [79:0] sent [$];
  int received = 0;
  bit lossy = 1'b0;

  // Clocks, with a fabric period a little off twice the core period so
  // that every phase between them is visited
  always #588 clk = !clk;
  always #1177 fabric_clk = !fabric_clk;

  reset_synchronizer u_core_reset (.clk(clk), .test_mode(test_mode), .reset_in_n(rst_n), .reset_out_n(core_reset_n));
  reset_synchronizer u_fabric_reset (.clk(fabric_clk), .test_mode(test_mode), .reset_in_n(fabric_rst_n), .reset_out_n(fabric_reset_n));
  reset_synchronizer u_core_reset_fabric (.clk(fabric_clk), .test_mode(test_mode), .reset_in_n(rst_n), .reset_out_n(core_reset_fabric_n));
  reset_synchronizer u_fabric_reset_core (.clk(clk), .test_mode(test_mode), .reset_in_n(fabric_rst_n), .reset_out_n(fabric_reset_core_n));

  ahb_slave u_ahb_slave (
    .clk(fabric_clk), .rst_n(fabric_reset_n), .rst_pin_n(fabric_rst_n), .core_rst_n(core_reset_fabric_n),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .request(request), .address(address), .write(write), .write_data(write_data),
    .acknowledge(acknowledge), .read_data(read_data)
  );

  control_registers u_control_registers (
    .clk(clk), .rst_n(core_reset_n), .fabric_rst_n(fabric_reset_core_n),
    .request(request), .address(address), .write(write), .write_data(write_data),
    .acknowledge(acknowledge), .read_data(read_data),
    .bank_busy(2'b10), .fill_idle(fill_empty && !beat_valid && !distributor_busy),
    .segments(16'h1234), .trunc(trunc)
  );

  fill_fifo u_fill_fifo (
    .write_clk(fabric_clk), .write_rst_n(fabric_reset_n && core_reset_fabric_n),
    .fill_valid(fill_valid), .fill_addr(fill_addr), .fill_data(fill_data), .fill_stall(fill_stall),
    .read_clk(clk), .read_rst_n(core_reset_n && fabric_reset_core_n),
    .beat_valid(beat_valid), .beat_addr(beat_addr), .beat_data(beat_data), .empty(fill_empty)
  );

  fill_distributor u_fill_distributor (
    .clk(clk), .rst_n(core_reset_n && fabric_reset_core_n),
    .beat_valid(beat_valid), .beat_addr(beat_addr), .beat_data(beat_data),
    .tile_fill_valid(tile_fill_valid), .transform_fill_valid(transform_fill_valid),
    .table_fill_valid(table_fill_valid), .fill_addr(partition_fill_addr),
    .fill_data(partition_fill_data), .busy(distributor_busy)
  );

  // Check every distributed beat against the sent order
  always @(posedge clk) begin
    if (tile_fill_valid != '0 || transform_fill_valid || table_fill_valid) begin
      logic [79:0] beat;
      logic [15:0] expected_address;
      if (sent.size() == 0) begin
        $display("FAIL fill beat with nothing sent");
        errors++;
      end else begin
        beat = sent.pop_front();
        // Skip beats that a reset may have dropped
        while (lossy && sent.size() != 0 && {12'(beat[75:64]), beat[63:0]} != {partition_fill_addr, partition_fill_data}) begin
          beat = sent.pop_front();
        end
        expected_address = beat[79:64];
        if (partition_fill_addr != expected_address[11:0] || partition_fill_data != beat[63:0]) begin
          $display("FAIL fill beat %0h %0h expected %0h %0h", partition_fill_addr, partition_fill_data, expected_address, beat[63:0]);
          errors++;
        end
        if (tile_fill_valid != ((expected_address[15:12] < 4) ? 4'(1 << expected_address[15:12]) : 4'b0)
            || transform_fill_valid != (expected_address[15:12] == 4)
            || table_fill_valid != (expected_address[15:12] == 5)) begin
          $display("FAIL fill partition select for address %0h", expected_address);
          errors++;
        end
      end
      received++;
    end
  end

  // Hold the stall rule: fill_stall is registered and high at half full
  always @(posedge fabric_clk) begin
    if (fabric_reset_n && core_reset_fabric_n && u_fill_fifo.occupancy_next > 4'd6) begin
      $display("FAIL fill queue above six beats");
      errors++;
    end
  end

  // Every task starts and ends just after a fabric clock edge
  task automatic next_fabric_cycle();
    @(posedge fabric_clk);
    #1;
  endtask

  task automatic ahb(input logic is_write, input logic [11:0] offset, input logic [31:0] value,
                     output logic [31:0] data, output logic error);
    int wait_cycles;
    logic first_error;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = offset;
    ahb_hwrite = is_write;
    while (!ahb_hreadyout) begin
      next_fabric_cycle();
    end
    next_fabric_cycle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    wait_cycles = 0;
    first_error = 1'b0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        first_error = 1'b1;
      end
      next_fabric_cycle();
      wait_cycles++;
      if (wait_cycles > 200) begin
        $display("FAIL AHB access hangs");
        errors++;
        break;
      end
    end
    if (ahb_hresp && !first_error) begin
      $display("FAIL ERROR response without its first cycle");
      errors++;
    end
    error = ahb_hresp;
    data = ahb_hrdata;
    next_fabric_cycle();
  endtask

  task automatic expect_read(input logic [11:0] offset, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic error;
    ahb(1'b0, offset, 32'h0, data, error);
    if (error || data !== value) begin
      $display("FAIL %s: read %0h error %0b expected %0h (TRUNC %0h)", name, data, error, value, trunc);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] offset, input logic [31:0] value, input logic expect_error, input string name);
    logic [31:0] data;
    logic error;
    ahb(1'b1, offset, value, data, error);
    if (error !== expect_error) begin
      $display("FAIL %s: write error %0b expected %0b", name, error, expect_error);
      errors++;
    end
  endtask

  // Send an eight-beat burst, stopping two cycles after fill_stall
  task automatic burst(input logic [15:0] base);
    int beat;
    logic [2:0] stall_seen;
    beat = 0;
    stall_seen = '0;
    while (beat < 8) begin
      stall_seen = {stall_seen[1:0], fill_stall};
      if (!stall_seen[2]) begin
        fill_valid = 1'b1;
        fill_addr = base + 16'(beat);
        fill_data = {$urandom, $urandom};
        if (fill_addr[15:12] <= 4'd5) begin
          sent.push_back({fill_addr, fill_data});
        end
        beat++;
      end else begin
        fill_valid = 1'b0;
      end
      next_fabric_cycle();
    end
    fill_valid = 1'b0;
  endtask

  task automatic hold_reset(input bit core, input bit fabric, input int cycles);
    if (core) begin
      rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
    end
    repeat (cycles) next_fabric_cycle();
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic drain_fill();
    repeat (20) next_fabric_cycle();
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    int error_count;

    error_count = 0;
    $display("reset both domains");
    repeat (10) next_fabric_cycle();
    if (!ahb_hreadyout || ahb_hresp || !fill_stall) begin
      $display("FAIL ports during reset");
      errors++;
    end
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    $display("access in the first fabric cycle after reset");
    expect_read(12'h004, 32'h0003_8400, "TRUNC after reset");
    expect_read(12'h000, 32'h0000_000d, "STATUS after reset");

    $display("register reads and writes");
    expect_write(12'h004, 32'hffab_cdef, 1'b0, "TRUNC write");
    expect_read(12'h004, 32'h00ab_cdef, "TRUNC read back");
    expect_write(12'h000, 32'h0000_0001, 1'b0, "FILL_LOST clear");
    expect_read(12'h000, 32'h0000_000c, "STATUS after clear");
    expect_read(12'h008, 32'h0000_1234, "SEGMENTS");
    expect_read(12'h00c, 32'h0, "unmapped offset");
    expect_read(12'h001, 32'h0, "unaligned offset");
    expect_write(12'h008, 32'hffff_ffff, 1'b0, "SEGMENTS write");

    $display("fill bursts to every partition");
    for (int p = 0; p < 7; p++) begin
      burst(16'(p << 12));
    end
    for (int n = 0; n < 40; n++) begin
      burst(16'($urandom_range(0, 5) << 12));
    end
    drain_fill();
    if (sent.size() != 0) begin
      $display("FAIL %0d fill beats missing", sent.size());
      errors++;
    end
    expect_read(12'h000, 32'h0000_000c, "STATUS idle after fill");

    $display("core reset in each cycle of a register read and write");
    for (int delay = 0; delay < 24; delay++) begin
      fork
        ahb(delay % 2 == 1, 12'h004, 32'h0000_0099, data, error);
        begin
          repeat (delay) @(posedge clk);
          #1;
          rst_n = 1'b0;
        end
      join
      repeat (10) next_fabric_cycle();
      rst_n = 1'b1;
      error_count += error;
      if (!error && delay % 2 == 0 && data !== 32'h00ab_cdef) begin
        $display("FAIL read across core reset returned %0h", data);
        errors++;
      end
      expect_read(12'h004, 32'h0003_8400, "TRUNC after core reset");
      expect_write(12'h004, 32'h00ab_cdef, 1'b0, "TRUNC rewrite");
    end

    $display("%0d of 24 accesses ended with ERROR", error_count);
    if (error_count < 8) begin
      $display("FAIL too few accesses met the core reset");
      errors++;
    end

    $display("access while the core domain is in reset");
    rst_n = 1'b0;
    repeat (4) next_fabric_cycle();
    ahb(1'b1, 12'h004, 32'h0000_0055, data, error);
    if (!error) begin
      $display("FAIL write during core reset was not an ERROR");
      errors++;
    end
    repeat (6) next_fabric_cycle();
    rst_n = 1'b1;
    expect_read(12'h004, 32'h0003_8400, "TRUNC after refused write");

    $display("fabric reset keeps the core registers");
    expect_write(12'h004, 32'h0000_0777, 1'b0, "TRUNC before fabric reset");
    expect_write(12'h000, 32'h0000_0001, 1'b0, "FILL_LOST clear before fabric reset");
    hold_reset(1'b0, 1'b1, 10);
    expect_read(12'h004, 32'h0000_0777, "TRUNC after fabric reset");
    expect_read(12'h000, 32'h0000_000d, "FILL_LOST after fabric reset");

    $display("either reset in each beat of a burst");
    for (int which = 0; which < 3; which++) begin
      for (int beat = 0; beat < 10; beat++) begin
        lossy = 1'b1;
        fork
          burst(16'h1000);
          begin
            repeat (beat) next_fabric_cycle();
            rst_n = (which == 1);
            fabric_rst_n = (which == 0);
            repeat (3) next_fabric_cycle();
            if (!fill_stall) begin
              $display("FAIL fill_stall low during reset");
              errors++;
            end
            repeat (7) next_fabric_cycle();
            rst_n = 1'b1;
            fabric_rst_n = 1'b1;
          end
        join
        drain_fill();
        lossy = 1'b0;
        sent.delete();
        burst(16'h2000);
        burst(16'h5000);
        drain_fill();
        if (sent.size() != 0) begin
          $display("FAIL %0d fill beats missing after reset", sent.size());
          errors++;
        end
      end
    end
    expect_read(12'h000, 32'h0000_000d, "STATUS after resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
