module gso_regs #(
  parameter int HDR_BYTES = 192,
  parameter int REVISION  = 1
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        xing_rst_n,
  input  logic        reg_clk,
  input  logic        reg_async_n,
  input  logic        reg_rst_n_sync,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_pass_all,
  output logic [23:0] cfg_tcp_flags,
  output logic        inj_bank,
  output logic        inj_tmpl,
  output logic        inj_rec,
  input  logic        inj_bank_done,
  input  logic        inj_tmpl_done,
  input  logic        inj_rec_done,
  input  logic        sts_idle,
  input  logic        ev_sp_in,
  input  logic        ev_seg_out,
  input  logic        ev_pass_whole,
  input  logic        ev_desc_err,
  input  logic        ev_par_in,
  input  logic        ev_par_bank,
  input  logic        ev_par_tmpl,
  input  logic        ev_poisoned
);

  localparam logic [31:0] ID_VALUE = {16'h6750, 8'(HDR_BYTES / 16), 8'(REVISION)};
  localparam logic [23:0] TCP_FLAGS_RESET = 24'h7F_76F6;

  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_TCP_FLAGS = 10'h002;
  localparam logic [9:0] ADDR_INJECT    = 10'h003;
  localparam logic [9:0] ADDR_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_SCRATCH   = 10'h005;
  localparam logic [6:0] ADDR_COUNT_HI  = 7'h02;

  localparam int COUNTERS = 8;

  // register side

  logic        req_q;
  logic        host_we_q;
  logic [9:0]  host_addr_q;
  logic [31:0] host_wdata_q;
  logic        ack_sync;
  logic        start;
  logic        complete;
  logic [31:0] read_data_q;

  assign start    = reg_req & ~reg_ack & ~req_q & ~ack_sync;
  assign complete = req_q & ack_sync;

  // Cleared at once as reg_rst_n falls, so that no access abandoned by the
  // reset completes in the cycles before the retimed reset arrives, and
  // released by the retimed reset as the core side is.
  always_ff @(posedge reg_clk or negedge reg_async_n) begin
    if (!reg_async_n) begin
      req_q     <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (!reg_rst_n_sync) begin
      req_q     <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        req_q <= 1'b1;
      end else if (complete) begin
        req_q <= 1'b0;
      end

      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end

      // read_data_q is qualified by ack_sync, as it is written once in the
      // core cycle that raises the acknowledge and held until the request falls
      if (complete) begin
        reg_rdata <= read_data_q;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      host_we_q    <= reg_we;
      host_addr_q  <= reg_addr;
      host_wdata_q <= reg_wdata;
    end
  end

  // core side of the crossing

  logic        req_sync;
  logic        pend_q;
  logic        hold_q;
  logic        ack_q;
  logic        take;
  logic        perform;
  logic        cmd_we_q;
  logic [9:0]  cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic        write_en;
  logic [31:0] read_word;

  gso_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  gso_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign take    = req_sync & ~pend_q & ~hold_q;
  assign perform = pend_q & core_rst_n;

  // leave reset in hold, waiting for the request to fall. a short reg_rst_n
  // pulse ends here before the register side has dropped req_q, and the
  // access in flight would otherwise be performed a second time
  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      pend_q <= 1'b0;
      hold_q <= 1'b1;
      ack_q  <= 1'b0;
    end else begin
      if (take) begin
        pend_q <= 1'b1;
      end else if (perform) begin
        pend_q <= 1'b0;
      end

      if (perform) begin
        hold_q <= 1'b1;
        ack_q  <= 1'b1;
      end else if (!req_sync) begin
        hold_q <= 1'b0;
        ack_q  <= 1'b0;
      end
    end
  end

  // host_* are qualified by req_sync, as the register side sets them before
  // it raises req_q and holds them until the acknowledge comes back
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_we_q    <= host_we_q;
      cmd_addr_q  <= host_addr_q;
      cmd_wdata_q <= host_wdata_q;
    end
  end

  assign write_en = perform & cmd_we_q;

  // configuration

  logic        pass_all_q;
  logic [23:0] tcp_flags_q;
  logic [2:0]  inject_q;
  logic [31:0] scratch_q;
  logic [2:0]  inject_done;

  assign inject_done = {inj_rec_done, inj_tmpl_done, inj_bank_done};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_all_q  <= 1'b0;
      tcp_flags_q <= TCP_FLAGS_RESET;
      inject_q    <= '0;
      scratch_q   <= '0;
    end else begin
      if (write_en && cmd_addr_q == ADDR_CTRL) begin
        pass_all_q <= cmd_wdata_q[0];
      end

      if (write_en && cmd_addr_q == ADDR_TCP_FLAGS) begin
        tcp_flags_q <= cmd_wdata_q[23:0];
      end

      if (write_en && cmd_addr_q == ADDR_INJECT) begin
        inject_q <= cmd_wdata_q[2:0];
      end else begin
        inject_q <= inject_q & ~inject_done;
      end

      if (write_en && cmd_addr_q == ADDR_SCRATCH) begin
        scratch_q <= cmd_wdata_q;
      end
    end
  end

  assign cfg_pass_all  = pass_all_q;
  assign cfg_tcp_flags = tcp_flags_q;
  assign inj_bank      = inject_q[0];
  assign inj_tmpl      = inject_q[1];
  assign inj_rec       = inject_q[2];

  // counters

  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0]       clear_q;
  logic [COUNTERS-1:0][31:0] count;

  // the clear is registered to meet the registered events, so an event in
  // the core cycle of the clearing write is the one that survives it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
      clear_q <= '0;
    end else begin
      event_q <= {ev_poisoned, ev_par_tmpl, ev_par_bank, ev_par_in,
                  ev_desc_err, ev_pass_whole, ev_seg_out, ev_sp_in};
      for (int i = 0; i < COUNTERS; i++) begin
        clear_q[i] <= write_en && cmd_addr_q[9:3] == ADDR_COUNT_HI && cmd_addr_q[2:0] == 3'(i);
      end
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic        count_gclk;
    logic [31:0] count_q;

    gso_icg u_icg (
      .clk     (clk),
      .en      (event_q[i] | clear_q[i] | ~core_rst_n),
      .test_en (scan_en),
      .gclk    (count_gclk)
    );

    always_ff @(posedge count_gclk) begin
      if (!core_rst_n) begin
        count_q <= '0;
      end else if (clear_q[i]) begin
        count_q <= {31'd0, event_q[i]};
      end else if (event_q[i]) begin
        count_q <= count_q + 32'd1;
      end
    end

    assign count[i] = count_q;
  end

  // read data

  always_comb begin
    read_word = '0;
    if (cmd_addr_q[9:3] == ADDR_COUNT_HI) begin
      read_word = count[cmd_addr_q[2:0]];
    end else begin
      case (cmd_addr_q)
        ADDR_ID:        read_word = ID_VALUE;
        ADDR_CTRL:      read_word = {31'd0, pass_all_q};
        ADDR_TCP_FLAGS: read_word = {8'd0, tcp_flags_q};
        ADDR_INJECT:    read_word = {29'd0, inject_q};
        ADDR_STATUS:    read_word = {31'd0, sts_idle};
        ADDR_SCRATCH:   read_word = scratch_q;
        default:        read_word = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_data_q <= cmd_we_q ? '0 : read_word;
    end
  end

endmodule
