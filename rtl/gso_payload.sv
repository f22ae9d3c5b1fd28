module gso_payload (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          wr_en,
  input  logic          wr_bank,
  input  logic [7:0]    wr_addr,
  input  logic [575:0]  wr_row,
  output logic [1:0]    wr_ok,

  input  logic          rd_issue,
  input  logic          rd_bank,
  input  logic [7:0]    rd_addr,
  input  logic          stall_q,
  input  logic          stall_next,
  output logic [575:0]  rd_row
);

  logic p_valid;
  logic p_bank;
  logic m_valid;
  logic m_bank;
  logic exec;
  logic capture;
  logic p_next;
  logic p_bank_next;

  assign exec        = p_valid & ~stall_q;
  assign capture     = m_valid & ~stall_q;
  assign p_next      = rd_issue | (p_valid & ~exec);
  assign p_bank_next = rd_issue ? rd_bank : p_bank;

  // the writer takes a bank only once its last read has left the pins and the macro output
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wr_ok[b] = ~(p_valid & (p_bank == 1'(b))) & ~(m_valid & (m_bank == 1'(b)) & stall_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_bank  <= 1'b0;
      m_valid <= 1'b0;
      m_bank  <= 1'b0;
    end else begin
      p_valid <= p_next;
      p_bank  <= p_bank_next;
      m_valid <= exec | (m_valid & ~capture);
      if (exec) begin
        m_bank <= p_bank;
      end
    end
  end

  // pin registers of each bank

  logic [7:0] addr_q [2];
  logic       ce_q   [2];
  logic       we_q   [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        addr_q[b] <= '0;
        ce_q[b]   <= 1'b0;
        we_q[b]   <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (rd_issue && rd_bank == 1'(b)) begin
          addr_q[b] <= rd_addr;
        end else if (wr_en && wr_bank == 1'(b)) begin
          addr_q[b] <= wr_addr;
        end
        we_q[b] <= wr_en & (wr_bank == 1'(b)) & ~(rd_issue & (rd_bank == 1'(b)));
        ce_q[b] <= (wr_en & (wr_bank == 1'(b)))
                 | (p_next & (p_bank_next == 1'(b)) & ~stall_next);
      end
    end
  end

  logic [575:0] wdata_q;
  logic         wr_gclk;

  gso_icg u_icg_wr (
    .clk     (clk),
    .en      (wr_en | ~rst_n),
    .test_en (scan_en),
    .gclk    (wr_gclk)
  );

  always_ff @(posedge wr_gclk) begin
    wdata_q <= wr_row;
  end

  // columns: lanes 8c to 8c+7 in column c, the 64 parity bits in column 8

  logic [575:0] rdata_a;
  logic [575:0] rdata_b;

  for (genvar col = 0; col < 9; col++) begin : g_col
    gso_sram_256x64 u_bank_a (
      .clk   (clk),
      .ce    (ce_q[0]),
      .we    (we_q[0]),
      .addr  (addr_q[0]),
      .wdata (wdata_q[64*col +: 64]),
      .rdata (rdata_a[64*col +: 64])
    );

    gso_sram_256x64 u_bank_b (
      .clk   (clk),
      .ce    (ce_q[1]),
      .we    (we_q[1]),
      .addr  (addr_q[1]),
      .wdata (wdata_q[64*col +: 64]),
      .rdata (rdata_b[64*col +: 64])
    );
  end

  // read register

  logic rd_gclk;

  gso_icg u_icg_rd (
    .clk     (clk),
    .en      (capture | ~rst_n),
    .test_en (scan_en),
    .gclk    (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    rd_row <= m_bank ? rdata_b : rdata_a;
  end

endmodule
