// Two payload buffers from one state, one fed wr_row and the other a row that equals it only while wr_en is
// high, as the masked copy of the block drives it. Their outputs and the pins of their macros must stay equal,
// a macro's write data only while it writes. tests/payload_proof.py writes the job.

module gso_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] value;

  // value is left undriven, so the proof reads the macro's output register as free in every cycle
  always_ff @(posedge clk) begin
    rdata <= value;
  end

endmodule

module payload_row (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          wr_en,
  input  logic          wr_bank,
  input  logic [7:0]    wr_addr,
  input  logic [575:0]  wr_row,
  input  logic [575:0]  wr_row_masked,
  input  logic          rd_issue,
  input  logic          rd_bank,
  input  logic [7:0]    rd_addr,
  input  logic          stall_q,
  input  logic          stall_next
);

  logic [1:0]   wr_ok_plain;
  logic [1:0]   wr_ok_masked;
  logic [575:0] rd_row_plain;
  logic [575:0] rd_row_masked;

  gso_payload u_plain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_row     (wr_row),
    .wr_ok      (wr_ok_plain),
    .rd_issue   (rd_issue),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .stall_q    (stall_q),
    .stall_next (stall_next),
    .rd_row     (rd_row_plain)
  );

  gso_payload u_masked (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_row     (wr_row_masked),
    .wr_ok      (wr_ok_masked),
    .rd_issue   (rd_issue),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .stall_q    (stall_q),
    .stall_next (stall_next),
    .rd_row     (rd_row_masked)
  );

  // the same power-up in both
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic same_state;

  assign same_state = (u_plain.p_valid == u_masked.p_valid) && (u_plain.p_bank == u_masked.p_bank)
                   && (u_plain.m_valid == u_masked.m_valid) && (u_plain.m_bank == u_masked.m_bank)
                   && (u_plain.addr_q[0] == u_masked.addr_q[0]) && (u_plain.addr_q[1] == u_masked.addr_q[1])
                   && (u_plain.ce_q[0] == u_masked.ce_q[0]) && (u_plain.ce_q[1] == u_masked.ce_q[1])
                   && (u_plain.we_q[0] == u_masked.we_q[0]) && (u_plain.we_q[1] == u_masked.we_q[1])
                   && (rd_row_plain == rd_row_masked);

  always_comb begin
    if (!started) begin
      assume (same_state && (u_plain.wdata_q == u_masked.wdata_q));
    end
  end

  // the masked copy passes the row under wr_en. Equal pins into two equal macros return equal data, so the
  // macros' outputs are taken equal; the assertions below show the pins equal in every earlier cycle.
  always_comb begin
    assume (!wr_en || (wr_row_masked == wr_row));
  end

  for (genvar col = 0; col < 9; col++) begin : g_col
    always_comb begin
      assume (u_plain.g_col[col].u_bank_a.rdata == u_masked.g_col[col].u_bank_a.rdata);
      assume (u_plain.g_col[col].u_bank_b.rdata == u_masked.g_col[col].u_bank_b.rdata);
    end
  end

  always_comb begin
    state_held: assert (same_state);
    row_held: assert (!(u_plain.we_q[0] || u_plain.we_q[1]) || (u_plain.wdata_q == u_masked.wdata_q));
    outputs_held: assert ((wr_ok_plain == wr_ok_masked) && (rd_row_plain == rd_row_masked));
  end

endmodule
