// Pose transform partition
module pose_transform
  import pungwe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // Scan ports are connected when the flow stitches the chains.
  input  logic                        scan_enable,
  input  logic                        test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PARTITION_CHAINS-1:0] scan_out,
  input  logic                        point_valid,
  // bits 63:55 reserved
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                 point_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        point_ready,
  output logic                        query_valid,
  output logic [QUERY_WIDTH-1:0]      query_data,
  input  logic                        query_credit,
  input  logic                        fill_valid,
  // bits 11:8 not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FILL_ADDR_WIDTH-1:0]  fill_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [FILL_DATA_WIDTH-1:0]  fill_data
);

  logic         rst_n_q;
  logic         reset_n;
  logic         port_reset_n;

  logic         issue;
  logic         issue_allowed;
  logic         pose_read;
  logic [5:0]   pose_read_address;
  logic         slot_valid;
  logic         slot_first;
  logic [7:0]   slot_tag;
  logic [53:0]  slot_point;

  logic         pose_write;
  logic [5:0]   pose_write_address;
  logic [255:0] pose_write_data;
  // bits 255:234 reserved
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] pose_read_data;
  // verilator lint_on UNUSEDSIGNAL

  logic         result_valid;
  logic [56:0]  result_query;

  // register the reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_n_q;

  // Clear the port handshakes from the pin as well, so that no transfer is
  // made in the first cycle of the registered reset.
  assign port_reset_n = rst_n && reset_n;

  // collect points and walk the groups
  transform_point_buffer u_point_buffer (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_reset_n      (port_reset_n),
    .point_valid       (point_valid),
    .point_data        (point_data[54:0]),
    .point_ready       (point_ready),
    .issue_allowed     (issue_allowed),
    .pose_busy         (pose_write),
    .issue             (issue),
    .pose_read         (pose_read),
    .pose_read_address (pose_read_address),
    .slot_valid        (slot_valid),
    .slot_first        (slot_first),
    .slot_tag          (slot_tag),
    .slot_point        (slot_point)
  );

  // assemble pose words from fill beats
  transform_fill_writer u_fill_writer (
    .clk                (clk),
    .reset_n            (reset_n),
    .fill_valid         (fill_valid),
    .fill_addr          (fill_addr[7:0]),
    .fill_data          (fill_data),
    .pose_write         (pose_write),
    .pose_write_address (pose_write_address),
    .pose_write_data    (pose_write_data)
  );

  // hold the poses
  pose_ram u_pose_ram (
    .clk          (clk),
    .read_enable  (pose_read),
    .write_enable (pose_write),
    .address      (pose_write ? pose_write_address : pose_read_address),
    .write_data   (pose_write_data),
    .read_data    (pose_read_data)
  );

  // transform each slot
  transform_datapath u_datapath (
    .clk          (clk),
    .reset_n      (reset_n),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_tag     (slot_tag),
    .slot_point   (slot_point),
    .pose_data    (pose_read_data[233:0]),
    .result_valid (result_valid),
    .result_query (result_query)
  );

  // send queries against credits
  transform_query_sender u_query_sender (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_reset_n  (port_reset_n),
    .issue         (issue),
    .issue_allowed (issue_allowed),
    .result_valid  (result_valid),
    .result_query  (result_query),
    .query_valid   (query_valid),
    .query_data    (query_data),
    .query_credit  (query_credit)
  );

  // tie off the scan outputs
  assign scan_out = '0;

endmodule
