// Harness of the reset-window check (tests/reset_window.py): one copy of the block, whose aligner line 246
// reads an unknown where the design and the surviving mutant differ, powered up in any defined state (the
// same state for the design and the mutant), with rst_n and reg_rst_n low for the first RESET_CYCLES
// cycles and every other input defined and free. test_mode and scan_en are 0.
module window_top #(
  parameter int RESET_CYCLES = 6
) (
  input  logic         clk,
  input  logic [511:0] in_tdata,
  input  logic [63:0]  in_tpar,
  input  logic [63:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [63:0]  in_tdesc,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tpar,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  // read data of the SRAM stubs, tied to them by the check's script: any defined value in every cycle
  input  logic [1151:0] ram_payload,
  input  logic [511:0]  ram_template,
  input  logic [27:0]   ram_parity
);

  logic [7:0] cyc = 8'd0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (cyc != 8'hff) cyc <= cyc + 8'd1;
  end

  assign rst_n = (cyc >= 8'(RESET_CYCLES));

  tx_gso dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (in_tdata),
    .in_tpar    (in_tpar),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdesc   (in_tdesc),
    .out_tdata  (out_tdata),
    .out_tpar   (out_tpar),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .reg_clk    (clk),
    .reg_rst_n  (rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
