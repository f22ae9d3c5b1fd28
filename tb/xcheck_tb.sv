module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 24;
  localparam int CHECK_CYCLES = 300;
  localparam realtime REG_PERIOD = 10ns;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         out_tready = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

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
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #0.5ns clk = ~clk;

  initial begin
    #3.37ns;
    forever begin
      #(REG_PERIOD / 2);
      reg_clk = ~reg_clk;
    end
  end

  string       case_path = "tests/cases/short/ingress.hex";
  logic [719:0] beats [BEATS];
  bit          checking = 1'b0;
  int          cycle = 0;
  int          unknown = 0;
  int          taken = 0;
  int          sent = 0;
  int          acks = 0;

  // control outputs, sampled at every clk edge once both resets are through their synchronizers
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({in_tready, out_tvalid, out_tlast, reg_ack})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("XCHECK unknown at cycle %0d: in_tready %b out_tvalid %b out_tlast %b reg_ack %b",
                   cycle, in_tready, out_tvalid, out_tlast, reg_ack);
        end
      end
      if (out_tvalid === 1'b1) begin
        sent++;
      end
    end
  end

  // ingress: the first beats of the case, each held until taken
  initial begin
    void'($value$plusargs("case=%s", case_path));
    $readmemh(case_path, beats);
    #(40ns);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #0.3ns;
    rst_n = 1'b1;

    // four reg_clk edges bring reg_rst_n through its synchronizer and retiming flops
    repeat (5) @(posedge reg_clk);
    @(posedge clk);
    checking = 1'b1;

    for (int i = 0; i < BEATS; i++) begin
      #0.3ns;
      in_tvalid = 1'b1;
      in_tdesc = beats[i][711:648];
      in_tlast = beats[i][640];
      in_tkeep = beats[i][639:576];
      in_tpar = beats[i][575:512];
      in_tdata = beats[i][511:0];
      do @(posedge clk); while (in_tready !== 1'b1);
      taken++;
    end
    #0.3ns;
    in_tvalid = 1'b0;
  end

  // one register read of ID
  initial begin
    wait (checking);
    @(posedge reg_clk);
    #1ns;
    reg_addr = 10'h000;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      #(200ns);
    join_any
    if (reg_ack === 1'b1) begin
      acks++;
    end
    @(posedge reg_clk);
    #1ns;
    reg_req = 1'b0;
  end

  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("XCHECK %0d cycles checked, %0d ingress beats taken, %0d egress cycles valid, %0d register read acknowledged",
             CHECK_CYCLES, taken, sent, acks);
    if (unknown != 0) begin
      $display("XCHECK FAIL: a control output was unknown at %0d clk edges", unknown);
      $fatal(1, "unknown control output");
    end
    if (taken == 0 || sent == 0 || acks == 0) begin
      $display("XCHECK FAIL: nothing moved through the ports");
      $fatal(1, "no traffic");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
