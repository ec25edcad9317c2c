// Pungwe-NNE shared sizes
package pungwe_pkg;

  // link widths
  localparam int QUERY_WIDTH = 57;
  localparam int RESULT_WIDTH = 31;
  localparam int FILL_ADDR_WIDTH = 12;
  localparam int FILL_DATA_WIDTH = 64;

  // link buffers, in credits
  localparam int QUEUE_DEPTH = 32;
  localparam int ROUTER_DEPTH = 4;
  localparam int RESULT_DEPTH = 2;

  // scan chains per partition
  localparam int PARTITION_CHAINS = 2;

endpackage
