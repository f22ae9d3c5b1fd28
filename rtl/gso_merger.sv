module gso_merger (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          stall_q,

  input  logic          d_bank,
  input  logic [575:0]  d_row,

  input  logic          w_valid,
  input  logic [511:0]  w_hdr,
  input  logic [6:0]    w_hb,
  input  logic [6:0]    w_keep,
  input  logic          w_last,
  input  logic          w_poison,
  input  logic          w_bank_row,

  input  logic          inj_bank,
  output logic          inj_bank_done,

  output logic          m_valid,
  output logic [511:0]  m_data,
  output logic [63:0]   m_par,
  output logic [63:0]   m_keep,
  output logic          m_last,
  output logic          m_poisoned,

  output logic          ev_par_bank
);

  logic adv;

  assign adv = ~stall_q;

  // payload row and its parity check

  logic [575:0] pay_q;
  logic [63:0]  perr_q;
  logic [63:0]  perr;
  logic         pay_gclk;

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      perr[l] = ~(^{d_row[8*l +: 8], d_row[512 + l]});
    end
  end

  gso_icg u_icg_pay (
    .clk     (clk),
    .en      ((adv & d_bank) | ~rst_n),
    .test_en (scan_en),
    .gclk    (pay_gclk)
  );

  always_ff @(posedge pay_gclk) begin
    pay_q  <= d_row;
    perr_q <= perr;
  end

  // lane select

  logic [63:0] hdr_lane;
  logic [63:0] kept;
  logic [63:0] pay_lane;
  logic        inject;
  logic [63:0] fail;

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      hdr_lane[l] = (7'(l) < w_hb);
      kept[l]     = (7'(l) < w_keep);
    end
    pay_lane = kept & ~hdr_lane & {64{w_bank_row}};
    inject   = inj_bank & w_valid & (pay_lane != 64'd0);
    fail     = (perr_q | {64{inject}}) & pay_lane;

    for (int l = 0; l < 64; l++) begin
      logic [7:0] data;
      logic       good;
      logic       sent;
      if (!kept[l]) begin
        data = 8'd0;
        good = 1'b1;
        sent = 1'b1;
      end else if (hdr_lane[l]) begin
        data = w_hdr[8*l +: 8];
        good = ~^data;
        sent = good;
      end else begin
        data = pay_q[8*l +: 8];
        good = pay_q[512 + l] ^ perr_q[l];
        sent = pay_q[512 + l] ^ inject;
      end
      m_data[8*l +: 8] = data;
      m_par[l]         = (w_last && w_poison) ? ~good : sent;
    end
  end

  assign m_valid       = w_valid;
  assign m_keep        = kept;
  assign m_last        = w_last;
  assign m_poisoned    = w_last & w_poison;
  assign inj_bank_done = inject & adv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_par_bank <= 1'b0;
    end else begin
      ev_par_bank <= adv & w_valid & (fail != 64'd0);
    end
  end

endmodule
