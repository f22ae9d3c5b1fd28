// The three macro wrappers with the write data held at zero except on a write. A macro stores wd_in only while
// ce_in and we_in are high, so this changes nothing that it stores or returns, and its pins no longer show
// what a write register holds between writes.

module gso_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata & {64{ce & we}}),
    .rd_out  (rdata)
  );

endmodule

module gso_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata & {256{ce & we}}),
    .rd_out  (rdata)
  );

endmodule

module gso_sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  fakeram7_64x28 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata & {28{ce & we}}),
    .rd_out  (rdata)
  );

endmodule
