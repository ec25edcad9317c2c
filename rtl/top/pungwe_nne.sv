// Pungwe-NNE top level
module pungwe_nne
  import pungwe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // points
  input  logic        point_valid,
  output logic        point_ready,
  input  logic [63:0] point_data,

  // scores
  output logic        score_valid,
  input  logic        score_ready,
  output logic [31:0] score_data,

  // map fill
  input  logic        fill_valid,
  input  logic [15:0] fill_addr,
  input  logic [63:0] fill_data,
  output logic        fill_stall,

  // AHB-Lite registers
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  // verilator lint_off UNUSEDSIGNAL
  // Every access is 32 bits wide.
  input  logic [2:0]  ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // test
  input  logic        scan_enable,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 10 and 11 are stitched by the flow.
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out
);

  localparam int TILES = 4;

  // resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_fabric_n;
  logic fabric_reset_core_n;
  logic fill_write_reset_n;
  logic fill_read_reset_n;

  // port handshakes before the reset gates
  logic transform_point_ready;
  logic output_score_valid;
  logic fifo_fill_stall;

  // transform to router
  logic                                transform_query_valid;
  logic [QUERY_WIDTH-1:0]              transform_query_data;
  logic                                transform_query_credit;

  // router to tiles, tiles to merge
  logic [TILES-1:0]                    tile_query_valid;
  logic [TILES-1:0][QUERY_WIDTH-1:0]   tile_query_data;
  logic [TILES-1:0]                    tile_query_credit;
  logic [TILES-1:0]                    tile_result_valid;
  logic [TILES-1:0][RESULT_WIDTH-1:0]  tile_result_data;
  logic [TILES-1:0]                    tile_result_credit;

  // outside-map scores
  logic                                outside_valid;
  logic [RESULT_WIDTH-1:0]             outside_result;
  logic                                outside_taken;

  // merged results
  logic                                merged_valid;
  logic [RESULT_WIDTH-1:0]             merged_result;

  // segments
  logic                                routed_valid;
  logic                                routed_parity;
  logic                                routed_last;
  logic                                scored_valid;
  logic                                scored_bank;
  logic                                segment_done;
  logic                                done_bank;
  logic [1:0]                          bank_busy;
  logic [1:0]                          segment_closing;
  logic [1:0]                          segment_closed;
  logic [15:0]                         segments;

  // score drain
  logic                                drain_read;
  logic [5:0]                          drain_hypothesis;
  logic                                drain_bank;
  logic                                drain_granted;
  logic                                drain_data_valid;
  logic [31:0]                         drain_data;
  logic                                clear_valid;
  logic [5:0]                          clear_hypothesis;
  logic                                clear_bank;

  // fill
  logic                                beat_valid;
  logic [15:0]                         beat_addr;
  logic [63:0]                         beat_data;
  logic                                fill_empty;
  logic                                distributor_busy;
  logic                                fill_idle;
  logic [TILES-1:0]                    tile_fill_valid;
  logic                                transform_fill_valid;
  logic                                table_fill_valid;
  logic [FILL_ADDR_WIDTH-1:0]          partition_fill_addr;
  logic [FILL_DATA_WIDTH-1:0]          partition_fill_data;

  // registers
  logic                                register_request;
  logic [11:0]                         register_address;
  logic                                register_write;
  logic [31:0]                         register_write_data;
  logic                                register_acknowledge;
  logic [31:0]                         register_read_data;
  logic [23:0]                         trunc;

  // Synchronize each reset into both clocks
  reset_synchronizer u_core_reset (
    .clk(clk),
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer u_fabric_reset (
    .clk(fabric_clk),
    .test_mode(test_mode),
    .reset_in_n(fabric_rst_n),
    .reset_out_n(fabric_reset_n)
  );

  reset_synchronizer u_core_reset_fabric (
    .clk(fabric_clk),
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_fabric_n)
  );

  reset_synchronizer u_fabric_reset_core (
    .clk(clk),
    .test_mode(test_mode),
    .reset_in_n(fabric_rst_n),
    .reset_out_n(fabric_reset_core_n)
  );

  // Clear both sides of the fill FIFO on either reset
  assign fill_write_reset_n = fabric_reset_n && core_reset_fabric_n;
  assign fill_read_reset_n = core_reset_n && fabric_reset_core_n;

  // Refuse transfers on every port while its reset is asserted
  // The flops behind the ports take the reset only at the next edge, and from
  // power-on they may hold a transfer until then.
  assign point_ready = transform_point_ready && core_reset_n;
  assign score_valid = output_score_valid && core_reset_n;
  assign fill_stall = fifo_fill_stall || !fill_write_reset_n;

  // Register access
  ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .rst_pin_n(fabric_rst_n),
    .core_rst_n(core_reset_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .request(register_request),
    .address(register_address),
    .write(register_write),
    .write_data(register_write_data),
    .acknowledge(register_acknowledge),
    .read_data(register_read_data)
  );

  assign fill_idle = fill_empty && !beat_valid && !distributor_busy;

  control_registers u_control_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .fabric_rst_n(fabric_reset_core_n),
    .request(register_request),
    .address(register_address),
    .write(register_write),
    .write_data(register_write_data),
    .acknowledge(register_acknowledge),
    .read_data(register_read_data),
    .bank_busy(bank_busy),
    .fill_idle(fill_idle),
    .segments(segments),
    .trunc(trunc)
  );

  // Map fill
  fill_fifo u_fill_fifo (
    .write_clk(fabric_clk),
    .write_rst_n(fill_write_reset_n),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_stall(fifo_fill_stall),
    .read_clk(clk),
    .read_rst_n(fill_read_reset_n),
    .beat_valid(beat_valid),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .empty(fill_empty)
  );

  fill_distributor u_fill_distributor (
    .clk(clk),
    .rst_n(fill_read_reset_n),
    .beat_valid(beat_valid),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .tile_fill_valid(tile_fill_valid),
    .transform_fill_valid(transform_fill_valid),
    .table_fill_valid(table_fill_valid),
    .fill_addr(partition_fill_addr),
    .fill_data(partition_fill_data),
    .busy(distributor_busy)
  );

  // Partitions
  pose_transform u_transform (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .point_valid(point_valid),
    .point_data(point_data),
    .point_ready(transform_point_ready),
    .query_valid(transform_query_valid),
    .query_data(transform_query_data),
    .query_credit(transform_query_credit),
    .fill_valid(transform_fill_valid),
    .fill_addr(partition_fill_addr),
    .fill_data(partition_fill_data)
  );

  search_tile u_tile0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .query_valid(tile_query_valid[0]),
    .query_data(tile_query_data[0]),
    .query_credit(tile_query_credit[0]),
    .result_valid(tile_result_valid[0]),
    .result_data(tile_result_data[0]),
    .result_credit(tile_result_credit[0]),
    .fill_valid(tile_fill_valid[0]),
    .fill_addr(partition_fill_addr),
    .fill_data(partition_fill_data)
  );

  search_tile u_tile1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .query_valid(tile_query_valid[1]),
    .query_data(tile_query_data[1]),
    .query_credit(tile_query_credit[1]),
    .result_valid(tile_result_valid[1]),
    .result_data(tile_result_data[1]),
    .result_credit(tile_result_credit[1]),
    .fill_valid(tile_fill_valid[1]),
    .fill_addr(partition_fill_addr),
    .fill_data(partition_fill_data)
  );

  search_tile u_tile2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .query_valid(tile_query_valid[2]),
    .query_data(tile_query_data[2]),
    .query_credit(tile_query_credit[2]),
    .result_valid(tile_result_valid[2]),
    .result_data(tile_result_data[2]),
    .result_credit(tile_result_credit[2]),
    .fill_valid(tile_fill_valid[2]),
    .fill_addr(partition_fill_addr),
    .fill_data(partition_fill_data)
  );

  search_tile u_tile3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .query_valid(tile_query_valid[3]),
    .query_data(tile_query_data[3]),
    .query_credit(tile_query_credit[3]),
    .result_valid(tile_result_valid[3]),
    .result_data(tile_result_data[3]),
    .result_credit(tile_result_credit[3]),
    .fill_valid(tile_fill_valid[3]),
    .fill_addr(partition_fill_addr),
    .fill_data(partition_fill_data)
  );

  // The flop chains of the top are stitched after synthesis.
  assign scan_out[11:10] = 2'b00;

  // Queries and results
  query_router u_query_router (
    .clk(clk),
    .rst_n(core_reset_n),
    .query_valid(transform_query_valid),
    .query_data(transform_query_data),
    .query_credit(transform_query_credit),
    .tile_query_valid(tile_query_valid),
    .tile_query_data(tile_query_data),
    .tile_query_credit(tile_query_credit),
    .outside_valid(outside_valid),
    .outside_result(outside_result),
    .outside_taken(outside_taken),
    .segment_closing(segment_closing),
    .routed_valid(routed_valid),
    .routed_parity(routed_parity),
    .routed_last(routed_last)
  );

  result_merge u_result_merge (
    .clk(clk),
    .rst_n(core_reset_n),
    .tile_result_valid(tile_result_valid),
    .tile_result_data(tile_result_data),
    .tile_result_credit(tile_result_credit),
    .outside_valid(outside_valid),
    .outside_result(outside_result),
    .outside_taken(outside_taken),
    .merged_valid(merged_valid),
    .merged_result(merged_result)
  );

  // Likelihoods and scores
  likelihood_table u_likelihood_table (
    .clk(clk),
    .rst_n(core_reset_n),
    .trunc(trunc),
    .result_valid(merged_valid),
    .result_data(merged_result),
    .fill_valid(table_fill_valid),
    .fill_address(partition_fill_addr[5:0]),
    .fill_data(partition_fill_data),
    .drain_read(drain_read),
    .drain_hypothesis(drain_hypothesis),
    .drain_bank(drain_bank),
    .drain_granted(drain_granted),
    .drain_data_valid(drain_data_valid),
    .drain_data(drain_data),
    .clear_valid(clear_valid),
    .clear_hypothesis(clear_hypothesis),
    .clear_bank(clear_bank),
    .scored_valid(scored_valid),
    .scored_bank(scored_bank)
  );

  segment_tracker u_segment_tracker (
    .clk(clk),
    .rst_n(core_reset_n),
    .routed_valid(routed_valid),
    .routed_parity(routed_parity),
    .routed_last(routed_last),
    .scored_valid(scored_valid),
    .scored_bank(scored_bank),
    .segment_done(segment_done),
    .done_bank(done_bank),
    .bank_busy(bank_busy),
    .segment_closing(segment_closing),
    .segment_closed(segment_closed),
    .segments(segments)
  );

  score_output u_score_output (
    .clk(clk),
    .rst_n(core_reset_n),
    .segment_closed(segment_closed),
    .segment_done(segment_done),
    .done_bank(done_bank),
    .drain_read(drain_read),
    .drain_hypothesis(drain_hypothesis),
    .drain_bank(drain_bank),
    .drain_granted(drain_granted),
    .drain_data_valid(drain_data_valid),
    .drain_data(drain_data),
    .clear_valid(clear_valid),
    .clear_hypothesis(clear_hypothesis),
    .clear_bank(clear_bank),
    .score_valid(output_score_valid),
    .score_data(score_data),
    .score_ready(score_ready)
  );

endmodule
