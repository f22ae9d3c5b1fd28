// The ingress and the aligner that it feeds, as one unit. Outputs that the next unit reads only under a valid
// or write enable are driven as zero without it, so that a check of the unit compares what is read.
module aligner_unit (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic [511:0]  in_tdata,
  input  logic [63:0]   in_tpar,
  input  logic [63:0]   in_tkeep,
  input  logic          in_tlast,
  input  logic          in_tvalid,
  output logic          in_tready,
  input  logic [63:0]   in_tdesc,
  output logic          cap_valid,
  output logic          cap_first,
  output logic          cap_drop,
  output logic          cap_last,
  output logic [10:0]   cap_idx,
  output logic [511:0]  cap_data,
  output logic [63:0]   cap_err,
  output logic [38:0]   cap_desc,
  input  logic          walk_free,
  input  logic [9:0]    walk_need,
  input  logic [9:0]    walk_hmin,
  input  logic          walk_done,
  input  logic [1:0]    walk_kind,
  input  logic [8:0]    walk_h,
  input  logic          hdr_ready,
  input  logic          backlog,
  output logic          ev_sp_in,
  output logic          ev_par_in,
  output logic          ev_desc_err,
  input  logic          res_valid,
  input  logic [1:0]    res_kind,
  input  logic [8:0]    res_h,
  output logic          res_take,
  output logic          wr_en,
  output logic          wr_bank,
  output logic [7:0]    wr_addr,
  output logic [575:0]  wr_row,
  input  logic [1:0]    wr_ok,
  input  logic [1:0]    bank_free,
  input  logic          queue_empty,
  input  logic          queue_full,
  output logic          ent_valid,
  output logic [1:0]    ent_kind,
  output logic          ent_bank,
  output logic [8:0]    ent_rows,
  output logic [6:0]    ent_lanes,
  output logic          ent_first,
  output logic          ent_last,
  output logic          ent_err,
  output logic          ent_poison,
  output logic          pay_valid,
  output logic [23:0]   pay_sum,
  output logic          idle
);

  logic          scan_en;
  logic          hd_valid;
  logic [511:0]  hd_data;
  logic [63:0]   hd_par;
  logic [63:0]   hd_err;
  logic [6:0]    hd_lanes;
  logic          hd_last;
  logic          hd_mis;
  logic          hd_drop;
  logic [10:0]   hd_idx;
  logic [13:0]   hd_mss;
  logic [19:0]   hd_len;
  logic          hd_pop;
  logic          al_ready;
  logic          idle_ingress;
  logic          idle_aligner;

  logic          a_wr_bank;
  logic [7:0]    a_wr_addr;
  logic [575:0]  a_wr_row;
  logic [1:0]    a_ent_kind;
  logic          a_ent_bank;
  logic [8:0]    a_ent_rows;
  logic [6:0]    a_ent_lanes;
  logic          a_ent_first;
  logic          a_ent_last;
  logic          a_ent_err;
  logic          a_ent_poison;
  logic [23:0]   a_pay_sum;

  assign scan_en = 1'b0;

  gso_ingress u_ingress (
    .clk, .rst_n, .rst_async_n, .scan_en,
    .in_tdata, .in_tpar, .in_tkeep, .in_tlast, .in_tvalid, .in_tready, .in_tdesc,
    .cap_valid, .cap_first, .cap_drop, .cap_last, .cap_idx, .cap_data, .cap_err, .cap_desc,
    .walk_free, .walk_need, .walk_hmin, .walk_done, .walk_kind, .walk_h,
    .hdr_ready, .backlog, .al_ready,
    .hd_valid, .hd_data, .hd_par, .hd_err, .hd_lanes, .hd_last, .hd_mis, .hd_drop, .hd_idx, .hd_mss, .hd_len,
    .hd_pop, .ev_sp_in, .ev_par_in, .ev_desc_err,
    .idle (idle_ingress)
  );

  gso_aligner u_aligner (
    .clk, .rst_n, .scan_en,
    .hd_valid, .hd_data, .hd_par, .hd_err, .hd_lanes, .hd_last, .hd_mis, .hd_drop, .hd_idx, .hd_mss, .hd_len,
    .hd_pop, .al_ready,
    .walk_hmin, .res_valid, .res_kind, .res_h, .res_take,
    .wr_en, .wr_bank (a_wr_bank), .wr_addr (a_wr_addr), .wr_row (a_wr_row), .wr_ok,
    .bank_free, .queue_empty, .queue_full,
    .ent_valid, .ent_kind (a_ent_kind), .ent_bank (a_ent_bank), .ent_rows (a_ent_rows),
    .ent_lanes (a_ent_lanes), .ent_first (a_ent_first), .ent_last (a_ent_last), .ent_err (a_ent_err),
    .ent_poison (a_ent_poison), .pay_valid, .pay_sum (a_pay_sum),
    .idle (idle_aligner)
  );

  assign wr_bank    = wr_en & a_wr_bank;
  assign wr_addr    = wr_en ? a_wr_addr : '0;
  assign wr_row     = wr_en ? a_wr_row : '0;
  assign ent_kind   = ent_valid ? a_ent_kind : '0;
  assign ent_bank   = ent_valid & a_ent_bank;
  assign ent_rows   = ent_valid ? a_ent_rows : '0;
  assign ent_lanes  = ent_valid ? a_ent_lanes : '0;
  assign ent_first  = ent_valid & a_ent_first;
  assign ent_last   = ent_valid & a_ent_last;
  assign ent_err    = ent_valid & a_ent_err;
  assign ent_poison = ent_valid & a_ent_poison;
  assign pay_sum    = pay_valid ? a_pay_sum : '0;
  // the block's status reads the two together
  assign idle       = idle_ingress & idle_aligner;

endmodule
