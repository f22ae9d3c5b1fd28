module gso_template (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          tw_load,
  input  logic [5:0]    tw_addr,
  input  logic [511:0]  tw_data,
  input  logic [15:0]   tw_par,
  output logic          tw_busy,

  input  logic          rd_issue,
  input  logic [5:0]    rd_addr,
  input  logic          stall_q,
  input  logic          stall_next,
  output logic [511:0]  rd_data,
  output logic [15:0]   rd_par
);

  logic        p_valid;
  logic        m_valid;
  logic        exec;
  logic        capture;
  logic        p_next;

  assign exec    = p_valid & ~stall_q;
  assign capture = m_valid & ~stall_q;
  assign p_next  = rd_issue | (p_valid & ~exec);

  // a write never displaces a read waiting in the pins or in the macro output
  assign tw_busy = rd_issue | p_valid | m_valid;

  // pin registers

  logic [5:0]   addr_q;
  logic         ce_q;
  logic         we_q;
  logic [511:0] wdata_q;
  logic [27:0]  wpar_q;
  logic         wr_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q    <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= '0;
      p_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      if (rd_issue) begin
        addr_q <= rd_addr;
      end else if (tw_load) begin
        addr_q <= tw_addr;
      end
      we_q    <= tw_load & ~rd_issue;
      ce_q    <= (tw_load & ~rd_issue) | (p_next & ~stall_next);
      p_valid <= p_next;
      m_valid <= exec | (m_valid & ~capture);
    end
  end

  gso_icg u_icg_wr (
    .clk     (clk),
    .en      (tw_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (wr_gclk)
  );

  // spare bits of the parity macro are written as zero
  always_ff @(posedge wr_gclk) begin
    wdata_q <= tw_data;
    wpar_q  <= {12'd0, tw_par};
  end

  // macros

  logic [255:0] lo_rdata;
  logic [255:0] hi_rdata;
  logic [27:0]  par_rdata;

  gso_sram_64x256 u_data_lo (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q[255:0]),
    .rdata (lo_rdata)
  );

  gso_sram_64x256 u_data_hi (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q[511:256]),
    .rdata (hi_rdata)
  );

  gso_sram_64x28 u_parity (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wpar_q),
    .rdata (par_rdata)
  );

  // read register

  logic rd_gclk;

  gso_icg u_icg_rd (
    .clk     (clk),
    .en      (capture | ~rst_n),
    .test_en (scan_en),
    .gclk    (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    rd_data <= {hi_rdata, lo_rdata};
    rd_par  <= par_rdata[15:0];
  end

endmodule
