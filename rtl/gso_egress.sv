module gso_egress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          scan_en,

  input  logic          m_valid,
  input  logic [511:0]  m_data,
  input  logic [63:0]   m_par,
  input  logic [63:0]   m_keep,
  input  logic          m_last,
  input  logic          m_poisoned,

  output logic [511:0]  out_tdata,
  output logic [63:0]   out_tpar,
  output logic [63:0]   out_tkeep,
  output logic          out_tlast,
  output logic          out_tvalid,
  input  logic          out_tready,

  output logic          stall_q,
  output logic          stall_next,

  output logic          ev_seg_out,
  output logic          ev_poisoned,
  output logic          idle
);

  localparam int BW = 512 + 64 + 64 + 1 + 1;

  logic          o_valid;
  logic          s_valid;
  logic [BW-1:0] o_q;
  logic [BW-1:0] s_q;
  logic [BW-1:0] m_beat;
  logic          push;
  logic          pop;
  logic          o_load;
  logic          s_load;
  logic [1:0]    count_next;

  assign m_beat = {m_poisoned, m_last, m_keep, m_par, m_data};
  assign push   = m_valid & ~stall_q;
  assign pop    = o_valid & out_tready;
  assign o_load = (pop | ~o_valid) & (s_valid | push);
  assign s_load = push & o_valid & (~pop | s_valid);

  assign count_next = {1'b0, o_valid} + {1'b0, s_valid} + {1'b0, push} - {1'b0, pop};

  // the read pipeline freezes one cycle after the buffer fills, so the skid entry takes the beat in flight
  assign stall_next = (count_next == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      s_valid <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
      if (pop | ~o_valid) begin
        o_valid <= s_valid | push;
        s_valid <= s_valid & push;
      end else if (push) begin
        s_valid <= 1'b1;
      end
    end
  end

  logic o_gclk;
  logic s_gclk;

  gso_icg u_icg_out (
    .clk     (clk),
    .en      (o_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (o_gclk)
  );

  gso_icg u_icg_skid (
    .clk     (clk),
    .en      (s_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (s_gclk)
  );

  always_ff @(posedge o_gclk) begin
    o_q <= s_valid ? s_q : m_beat;
  end

  always_ff @(posedge s_gclk) begin
    s_q <= m_beat;
  end

  assign {out_tlast, out_tkeep, out_tpar, out_tdata} = o_q[BW-2:0];
  // closed from the reset's assertion until the retimed reset has cleared the frame behind it
  assign out_tvalid = o_valid & rst_async_n & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_seg_out  <= 1'b0;
      ev_poisoned <= 1'b0;
    end else begin
      ev_seg_out  <= pop & o_q[BW-2];
      ev_poisoned <= pop & o_q[BW-2] & o_q[BW-1];
    end
  end

  assign idle = ~o_valid & ~s_valid;

endmodule
