module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int MAX_REPORTS = 10;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // every chain is filled, then flushed through once more
  localparam int SHIFT_CYCLES = 2 * longest_chain() + 64;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [511:0] in_tdata = '0;
  logic [63:0]  in_tpar = '0;
  logic [63:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [63:0]  in_tdesc = '0;
  logic [511:0] out_tdata;
  logic [63:0]  out_tpar;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tx_gso dut (.*);

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) reg_clk = !reg_clk;

  // stimulus
  logic stimulus [CHAIN_COUNT][SHIFT_CYCLES];

  // Each chain gets runs of 0011 at its own phase, with one bit flipped at gaps that grow by one.
  // The runs alone would repeat every four cycles and hide a chain that is four flops short.
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int marker = chain;
      automatic int gap = 1;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        stimulus[chain][cycle] = ((cycle + chain) / 2) % 2 == 1;
        if (cycle == marker) begin
          stimulus[chain][cycle] = !stimulus[chain][cycle];
          gap++;
          marker += gap;
        end
      end
    end
  end

  // shift and compare
  initial begin
    int compared [CHAIN_COUNT];
    int wrong [CHAIN_COUNT];
    automatic int reports = 0;
    automatic int failed = 0;
    logic expected;

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = stimulus[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (reports < MAX_REPORTS) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
              reports++;
            end
          end
        end
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic string inversion = CHAIN_INVERTS[chain] ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               inversion, compared[chain], wrong[chain]);
      if (wrong[chain] > 0 || compared[chain] == 0) begin
        failed++;
      end
    end

    if (failed > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains lost bits", failed, CHAIN_COUNT);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAIN_COUNT, SHIFT_CYCLES);
    $finish;
  end
endmodule
