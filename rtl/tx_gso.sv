module tx_gso #(
  parameter int HDR_BYTES = 192
) (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int REVISION = 1;

  // resets

  logic core_async_n;
  logic core_rst_n;
  logic reg_async_n;
  logic reg_rst_n_sync;
  logic xing_async_n;
  logic xing_rst_n;

  gso_reset_sync u_rst_core (
    .clk         (clk),
    .arst_n      (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_async_n),
    .rst_n       (core_rst_n)
  );

  gso_reset_sync u_rst_reg (
    .clk         (reg_clk),
    .arst_n      (reg_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (reg_async_n),
    .rst_n       (reg_rst_n_sync)
  );

  gso_reset_sync u_rst_reg_core (
    .clk         (clk),
    .arst_n      (reg_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (xing_async_n),
    .rst_n       (xing_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // configuration and events

  logic        cfg_pass_all;
  logic [23:0] cfg_tcp_flags;
  logic        inj_bank;
  logic        inj_tmpl;
  logic        inj_rec;
  logic        inj_bank_done;
  logic        inj_tmpl_done;
  logic        inj_rec_done;
  logic        sts_idle;
  logic        ev_sp_in;
  logic        ev_seg_out;
  logic        ev_pass_whole;
  logic        ev_desc_err;
  logic        ev_par_in;
  logic        ev_par_bank;
  logic        ev_par_tmpl;
  logic        ev_poisoned;

  // ingress to walker and aligner

  logic         cap_valid;
  logic         cap_first;
  logic         cap_drop;
  logic         cap_last;
  logic [10:0]  cap_idx;
  logic [511:0] cap_data;
  logic [63:0]  cap_err;
  logic [38:0]  cap_desc;

  logic         walk_free;
  logic [9:0]   walk_need;
  logic [9:0]   walk_hmin;
  logic         walk_done;
  logic [1:0]   walk_kind;
  logic [8:0]   walk_h;

  logic         hd_valid;
  logic [511:0] hd_data;
  logic [63:0]  hd_par;
  logic [63:0]  hd_err;
  logic [6:0]   hd_lanes;
  logic         hd_last;
  logic         hd_mis;
  logic         hd_drop;
  logic [10:0]  hd_idx;
  logic [13:0]  hd_mss;
  logic [19:0]  hd_len;
  logic         hd_pop;
  logic         al_ready;
  logic         hdr_ready;
  logic         backlog;

  logic         res_valid;
  logic [1:0]   res_kind;
  logic [8:0]   res_h;
  logic         res_take;

  // walker to template and segmenter

  logic         tw_busy;
  logic         tw_load;
  logic [5:0]   tw_addr;
  logic [511:0] tw_data;
  logic [15:0]  tw_par;
  logic         slot_release;

  logic         rec_valid;
  logic         rec_take;
  logic [8:0]   rec_h;
  logic [8:0]   rec_o6;
  logic [8:0]   rec_ou;
  logic [8:0]   rec_ip;
  logic [8:0]   rec_l4;
  logic         rec_v4;
  logic         rec_udp;
  logic [2:0]   rec_csum;
  logic [15:0]  rec_id;
  logic [15:0]  rec_ipsum;
  logic [31:0]  rec_seq;
  logic [7:0]   rec_b12;
  logic [7:0]   rec_b13;
  logic [13:0]  rec_mss;
  logic [16:0]  rec_pay;
  logic [23:0]  rec_flags;
  logic [15:0]  rec_sa;
  logic [15:0]  rec_sb;
  logic [15:0]  rec_sd;
  logic [15:0]  rec_se;
  logic [15:0]  rec_sh;
  logic [4:0]   rec_slot;
  logic         rec_herr;
  logic         rec_par;
  logic         rec_sok;
  logic         sums_soon;

  // aligner to payload and segmenter

  logic         wr_en;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [575:0] wr_row;
  logic [1:0]   wr_ok;
  logic [1:0]   bank_free;
  logic         queue_empty;
  logic         queue_full;

  logic         ent_valid;
  logic [1:0]   ent_kind;
  logic         ent_bank;
  logic [8:0]   ent_rows;
  logic [6:0]   ent_lanes;
  logic         ent_first;
  logic         ent_last;
  logic         ent_err;
  logic         ent_poison;
  logic         pay_valid;
  logic [23:0]  pay_sum;

  // read pipeline

  logic         stall_q;
  logic         stall_next;
  logic         tr_issue;
  logic [5:0]   tr_addr;
  logic         br_issue;
  logic         br_bank;
  logic [7:0]   br_addr;
  logic [511:0] t_data;
  logic [15:0]  t_par;
  logic [575:0] rd_row;
  logic         d_bank;

  logic         w_valid;
  logic [511:0] w_hdr;
  logic [6:0]   w_hb;
  logic [6:0]   w_keep;
  logic         w_last;
  logic         w_poison;
  logic         w_bank_row;

  logic         m_valid;
  logic [511:0] m_data;
  logic [63:0]  m_par;
  logic [63:0]  m_keep;
  logic         m_last;
  logic         m_poisoned;

  logic         idle_ingress;
  logic         idle_walker;
  logic         idle_aligner;
  logic         idle_segmenter;
  logic         idle_egress;

  gso_ingress #(.HDR_BYTES(HDR_BYTES)) u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_async_n (core_async_n),
    .scan_en     (scan_en),
    .in_tdata    (in_tdata),
    .in_tpar     (in_tpar),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdesc    (in_tdesc),
    .cap_valid   (cap_valid),
    .cap_first   (cap_first),
    .cap_drop    (cap_drop),
    .cap_last    (cap_last),
    .cap_idx     (cap_idx),
    .cap_data    (cap_data),
    .cap_err     (cap_err),
    .cap_desc    (cap_desc),
    .walk_free   (walk_free),
    .walk_need   (walk_need),
    .walk_hmin   (walk_hmin),
    .walk_done   (walk_done),
    .walk_kind   (walk_kind),
    .walk_h      (walk_h),
    .hdr_ready   (hdr_ready),
    .backlog     (backlog),
    .al_ready    (al_ready),
    .hd_valid    (hd_valid),
    .hd_data     (hd_data),
    .hd_par      (hd_par),
    .hd_err      (hd_err),
    .hd_lanes    (hd_lanes),
    .hd_last     (hd_last),
    .hd_mis      (hd_mis),
    .hd_drop     (hd_drop),
    .hd_idx      (hd_idx),
    .hd_mss      (hd_mss),
    .hd_len      (hd_len),
    .hd_pop      (hd_pop),
    .ev_sp_in    (ev_sp_in),
    .ev_par_in   (ev_par_in),
    .ev_desc_err (ev_desc_err),
    .idle        (idle_ingress)
  );

  gso_walker #(.HDR_BYTES(HDR_BYTES)) u_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_async_n   (core_async_n),
    .scan_en       (scan_en),
    .cap_valid     (cap_valid),
    .cap_first     (cap_first),
    .cap_drop      (cap_drop),
    .cap_last      (cap_last),
    .cap_idx       (cap_idx),
    .cap_data      (cap_data),
    .cap_err       (cap_err),
    .cap_desc      (cap_desc),
    .cfg_pass_all  (cfg_pass_all),
    .cfg_tcp_flags (cfg_tcp_flags),
    .inj_tmpl      (inj_tmpl),
    .inj_rec       (inj_rec),
    .inj_tmpl_done (inj_tmpl_done),
    .inj_rec_done  (inj_rec_done),
    .walk_free     (walk_free),
    .walk_need     (walk_need),
    .walk_hmin     (walk_hmin),
    .walk_done     (walk_done),
    .walk_kind     (walk_kind),
    .walk_h        (walk_h),
    .res_valid     (res_valid),
    .res_kind      (res_kind),
    .res_h         (res_h),
    .res_take      (res_take),
    .tw_busy       (tw_busy),
    .tw_load       (tw_load),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .tw_par        (tw_par),
    .slot_release  (slot_release),
    .rec_valid     (rec_valid),
    .rec_take      (rec_take),
    .rec_h         (rec_h),
    .rec_o6        (rec_o6),
    .rec_ou        (rec_ou),
    .rec_ip        (rec_ip),
    .rec_l4        (rec_l4),
    .rec_v4        (rec_v4),
    .rec_udp       (rec_udp),
    .rec_csum      (rec_csum),
    .rec_id        (rec_id),
    .rec_ipsum     (rec_ipsum),
    .rec_seq       (rec_seq),
    .rec_b12       (rec_b12),
    .rec_b13       (rec_b13),
    .rec_mss       (rec_mss),
    .rec_pay       (rec_pay),
    .rec_flags     (rec_flags),
    .rec_sa        (rec_sa),
    .rec_sb        (rec_sb),
    .rec_sd        (rec_sd),
    .rec_se        (rec_se),
    .rec_sh        (rec_sh),
    .rec_slot      (rec_slot),
    .rec_herr      (rec_herr),
    .rec_par       (rec_par),
    .rec_sok       (rec_sok),
    .sums_soon     (sums_soon),
    .ev_pass_whole (ev_pass_whole),
    .idle          (idle_walker)
  );

  gso_template u_template (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tw_load    (tw_load),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data),
    .tw_par     (tw_par),
    .tw_busy    (tw_busy),
    .rd_issue   (tr_issue),
    .rd_addr    (tr_addr),
    .stall_q    (stall_q),
    .stall_next (stall_next),
    .rd_data    (t_data),
    .rd_par     (t_par)
  );

  gso_aligner u_aligner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hd_valid    (hd_valid),
    .hd_data     (hd_data),
    .hd_par      (hd_par),
    .hd_err      (hd_err),
    .hd_lanes    (hd_lanes),
    .hd_last     (hd_last),
    .hd_mis      (hd_mis),
    .hd_drop     (hd_drop),
    .hd_idx      (hd_idx),
    .hd_mss      (hd_mss),
    .hd_len      (hd_len),
    .hd_pop      (hd_pop),
    .al_ready    (al_ready),
    .walk_hmin   (walk_hmin),
    .res_valid   (res_valid),
    .res_kind    (res_kind),
    .res_h       (res_h),
    .res_take    (res_take),
    .wr_en       (wr_en),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_row      (wr_row),
    .wr_ok       (wr_ok),
    .bank_free   (bank_free),
    .queue_empty (queue_empty),
    .queue_full  (queue_full),
    .ent_valid   (ent_valid),
    .ent_kind    (ent_kind),
    .ent_bank    (ent_bank),
    .ent_rows    (ent_rows),
    .ent_lanes   (ent_lanes),
    .ent_first   (ent_first),
    .ent_last    (ent_last),
    .ent_err     (ent_err),
    .ent_poison  (ent_poison),
    .pay_valid   (pay_valid),
    .pay_sum     (pay_sum),
    .idle        (idle_aligner)
  );

  gso_payload u_payload (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_row     (wr_row),
    .wr_ok      (wr_ok),
    .rd_issue   (br_issue),
    .rd_bank    (br_bank),
    .rd_addr    (br_addr),
    .stall_q    (stall_q),
    .stall_next (stall_next),
    .rd_row     (rd_row)
  );

  gso_segmenter #(.HDR_BYTES(HDR_BYTES)) u_segmenter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_take     (rec_take),
    .rec_h        (rec_h),
    .rec_o6       (rec_o6),
    .rec_ou       (rec_ou),
    .rec_ip       (rec_ip),
    .rec_l4       (rec_l4),
    .rec_v4       (rec_v4),
    .rec_udp      (rec_udp),
    .rec_csum     (rec_csum),
    .rec_id       (rec_id),
    .rec_ipsum    (rec_ipsum),
    .rec_seq      (rec_seq),
    .rec_b12      (rec_b12),
    .rec_b13      (rec_b13),
    .rec_mss      (rec_mss),
    .rec_pay      (rec_pay),
    .rec_flags    (rec_flags),
    .rec_sa       (rec_sa),
    .rec_sb       (rec_sb),
    .rec_sd       (rec_sd),
    .rec_se       (rec_se),
    .rec_sh       (rec_sh),
    .rec_slot     (rec_slot),
    .rec_herr     (rec_herr),
    .rec_par      (rec_par),
    .rec_sok      (rec_sok),
    .sums_soon    (sums_soon),
    .ent_valid    (ent_valid),
    .ent_kind     (ent_kind),
    .ent_bank     (ent_bank),
    .ent_rows     (ent_rows),
    .ent_lanes    (ent_lanes),
    .ent_first    (ent_first),
    .ent_last     (ent_last),
    .ent_err      (ent_err),
    .ent_poison   (ent_poison),
    .pay_valid    (pay_valid),
    .pay_sum      (pay_sum),
    .queue_empty  (queue_empty),
    .queue_full   (queue_full),
    .bank_free    (bank_free),
    .slot_release (slot_release),
    .hdr_ready    (hdr_ready),
    .backlog      (backlog),
    .stall_q      (stall_q),
    .tr_issue     (tr_issue),
    .tr_addr      (tr_addr),
    .br_issue     (br_issue),
    .br_bank      (br_bank),
    .br_addr      (br_addr),
    .t_data       (t_data),
    .t_par        (t_par),
    .d_bank       (d_bank),
    .w_valid      (w_valid),
    .w_hdr        (w_hdr),
    .w_hb         (w_hb),
    .w_keep       (w_keep),
    .w_last       (w_last),
    .w_poison     (w_poison),
    .w_bank_row   (w_bank_row),
    .ev_par_tmpl  (ev_par_tmpl),
    .idle         (idle_segmenter)
  );

  gso_merger u_merger (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stall_q       (stall_q),
    .d_bank        (d_bank),
    .d_row         (rd_row),
    .w_valid       (w_valid),
    .w_hdr         (w_hdr),
    .w_hb          (w_hb),
    .w_keep        (w_keep),
    .w_last        (w_last),
    .w_poison      (w_poison),
    .w_bank_row    (w_bank_row),
    .inj_bank      (inj_bank),
    .inj_bank_done (inj_bank_done),
    .m_valid       (m_valid),
    .m_data        (m_data),
    .m_par         (m_par),
    .m_keep        (m_keep),
    .m_last        (m_last),
    .m_poisoned    (m_poisoned),
    .ev_par_bank   (ev_par_bank)
  );

  gso_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_async_n (core_async_n),
    .scan_en     (scan_en),
    .m_valid     (m_valid),
    .m_data      (m_data),
    .m_par       (m_par),
    .m_keep      (m_keep),
    .m_last      (m_last),
    .m_poisoned  (m_poisoned),
    .out_tdata   (out_tdata),
    .out_tpar    (out_tpar),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .stall_q     (stall_q),
    .stall_next  (stall_next),
    .ev_seg_out  (ev_seg_out),
    .ev_poisoned (ev_poisoned),
    .idle        (idle_egress)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= idle_ingress & idle_walker & idle_aligner & idle_segmenter & idle_egress;
    end
  end

  gso_regs #(.HDR_BYTES(HDR_BYTES), .REVISION(REVISION)) u_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .xing_rst_n     (xing_rst_n),
    .reg_clk        (reg_clk),
    .reg_async_n    (reg_async_n),
    .reg_rst_n_sync (reg_rst_n_sync),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_pass_all   (cfg_pass_all),
    .cfg_tcp_flags  (cfg_tcp_flags),
    .inj_bank       (inj_bank),
    .inj_tmpl       (inj_tmpl),
    .inj_rec        (inj_rec),
    .inj_bank_done  (inj_bank_done),
    .inj_tmpl_done  (inj_tmpl_done),
    .inj_rec_done   (inj_rec_done),
    .sts_idle       (sts_idle),
    .ev_sp_in       (ev_sp_in),
    .ev_seg_out     (ev_seg_out),
    .ev_pass_whole  (ev_pass_whole),
    .ev_desc_err    (ev_desc_err),
    .ev_par_in      (ev_par_in),
    .ev_par_bank    (ev_par_bank),
    .ev_par_tmpl    (ev_par_tmpl),
    .ev_poisoned    (ev_poisoned)
  );

endmodule
