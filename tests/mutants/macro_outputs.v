// Search tile macros with free read data
module fakeram7_128x64 (
  output [63:0] rd_out,
  input  [6:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = $anyseq;
endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = $anyseq;
endmodule

module fakeram7_64x28 (
  output [27:0] rd_out,
  input  [5:0]  addr_in,
  input         we_in,
  input  [27:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = $anyseq;
endmodule
