// The design's aligner and its mutant behind one ingress, which the design's aligner drives. The mutant has to
// return the same pop and ready, so a second ingress would follow the first exactly.
module aligner_drop_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic [511:0]  in_tdata,
  input  logic [63:0]   in_tpar,
  input  logic [63:0]   in_tkeep,
  input  logic          in_tlast,
  input  logic          in_tvalid,
  input  logic [63:0]   in_tdesc,
  input  logic          walk_free,
  input  logic [9:0]    walk_need,
  input  logic [9:0]    walk_hmin,
  input  logic          walk_done,
  input  logic [1:0]    walk_kind,
  input  logic [8:0]    walk_h,
  input  logic          hdr_ready,
  input  logic          backlog,
  input  logic          res_valid,
  input  logic [1:0]    res_kind,
  input  logic [8:0]    res_h,
  input  logic [1:0]    wr_ok,
  input  logic [1:0]    bank_free,
  input  logic          queue_empty,
  input  logic          queue_full
);

  localparam logic [2:0] M_PRE  = 3'd0;
  localparam logic [2:0] M_SEG  = 3'd1;
  localparam logic [2:0] M_PASS = 3'd2;
  localparam logic [2:0] M_DROP = 3'd3;
  localparam logic [2:0] M_IDLE = 3'd4;

  logic scan_en;
  assign scan_en = 1'b0;

  // ingress

  logic          in_tready;
  logic          cap_valid;
  logic          cap_first;
  logic          cap_drop;
  logic          cap_last;
  logic [10:0]   cap_idx;
  logic [511:0]  cap_data;
  logic [63:0]   cap_err;
  logic [38:0]   cap_desc;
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
  logic          ev_sp_in;
  logic          ev_par_in;
  logic          ev_desc_err;
  logic          idle_ingress;

  gso_ingress u_ingress (.*, .idle(idle_ingress));

  // both aligners

  typedef struct packed {
    logic          hd_pop;
    logic          al_ready;
    logic          res_take;
    logic          wr_en;
    logic          wr_bank;
    logic [7:0]    wr_addr;
    logic [575:0]  wr_row;
    logic          ent_valid;
    logic [1:0]    ent_kind;
    logic          ent_bank;
    logic [8:0]    ent_rows;
    logic [6:0]    ent_lanes;
    logic          ent_last;
    logic          ent_err;
    logic          ent_poison;
    logic          pay_valid;
    logic [23:0]   pay_sum;
  } aligner_out_t;

  aligner_out_t out_design;
  aligner_out_t out_mutant;
  logic         first_design;
  logic         first_mutant;
  logic         idle_design;
  logic         idle_mutant;

  assign hd_pop   = out_design.hd_pop;
  assign al_ready = out_design.al_ready;

  gso_aligner u_design (
    .clk, .rst_n, .scan_en,
    .hd_valid, .hd_data, .hd_par, .hd_err, .hd_lanes, .hd_last, .hd_mis, .hd_drop, .hd_idx, .hd_mss, .hd_len,
    .hd_pop      (out_design.hd_pop),
    .al_ready    (out_design.al_ready),
    .walk_hmin, .res_valid, .res_kind, .res_h,
    .res_take    (out_design.res_take),
    .wr_en       (out_design.wr_en),
    .wr_bank     (out_design.wr_bank),
    .wr_addr     (out_design.wr_addr),
    .wr_row      (out_design.wr_row),
    .wr_ok, .bank_free, .queue_empty, .queue_full,
    .ent_valid   (out_design.ent_valid),
    .ent_kind    (out_design.ent_kind),
    .ent_bank    (out_design.ent_bank),
    .ent_rows    (out_design.ent_rows),
    .ent_lanes   (out_design.ent_lanes),
    .ent_first   (first_design),
    .ent_last    (out_design.ent_last),
    .ent_err     (out_design.ent_err),
    .ent_poison  (out_design.ent_poison),
    .pay_valid   (out_design.pay_valid),
    .pay_sum     (out_design.pay_sum),
    .idle        (idle_design)
  );

  gso_aligner_mutant u_mutant (
    .clk, .rst_n, .scan_en,
    .hd_valid, .hd_data, .hd_par, .hd_err, .hd_lanes, .hd_last, .hd_mis, .hd_drop, .hd_idx, .hd_mss, .hd_len,
    .hd_pop      (out_mutant.hd_pop),
    .al_ready    (out_mutant.al_ready),
    .walk_hmin, .res_valid, .res_kind, .res_h,
    .res_take    (out_mutant.res_take),
    .wr_en       (out_mutant.wr_en),
    .wr_bank     (out_mutant.wr_bank),
    .wr_addr     (out_mutant.wr_addr),
    .wr_row      (out_mutant.wr_row),
    .wr_ok, .bank_free, .queue_empty, .queue_full,
    .ent_valid   (out_mutant.ent_valid),
    .ent_kind    (out_mutant.ent_kind),
    .ent_bank    (out_mutant.ent_bank),
    .ent_rows    (out_mutant.ent_rows),
    .ent_lanes   (out_mutant.ent_lanes),
    .ent_first   (first_mutant),
    .ent_last    (out_mutant.ent_last),
    .ent_err     (out_mutant.ent_err),
    .ent_poison  (out_mutant.ent_poison),
    .pay_valid   (out_mutant.pay_valid),
    .pay_sum     (out_mutant.pay_sum),
    .idle        (idle_mutant)
  );

  // equal power-up and a reset in the first cycle; resets may come again at any time

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // beats in the ingress queue

  localparam int EW   = $bits(u_ingress.q0);
  localparam int LAST = EW - 1;
  localparam int MIS  = EW - 2;
  localparam int DROP = EW - 3;
  localparam int IDX  = EW - 4;
  localparam int LEN  = EW - 15;

  logic [1:0] count;
  logic       head_last;
  logic       head_mis;
  logic       head_drop;
  logic       next_last;
  logic       next_mis;
  logic       next_drop;
  logic       tail_last;
  logic       tail_open;
  logic       dropping;
  logic       mid_packet;

  assign count      = u_ingress.count;
  assign head_last  = u_ingress.q0[LAST];
  assign head_mis   = u_ingress.q0[MIS];
  assign head_drop  = u_ingress.q0[DROP];
  assign next_last  = u_ingress.q1[LAST];
  assign next_mis   = u_ingress.q1[MIS];
  assign next_drop  = u_ingress.q1[DROP];
  // the youngest queued beat
  assign tail_last  = (count == 2'd2) ? next_last : head_last;
  assign tail_open  = (count != 2'd0) & ~tail_last;
  assign dropping   = u_ingress.sp_drop_q | u_ingress.mis_drop_q;
  assign mid_packet = ~u_ingress.exp_first;

  // a whole last beat stands at its length's last index, and a kept length fits the aligner
  function automatic logic entry_sound(input logic [EW-1:0] entry);
    logic [10:0] idx;
    logic [19:0] len;
    idx = entry[IDX -: 11];
    len = entry[LEN -: 20];
    return entry[DROP] || ((len <= 20'(65535 + 192))
                           && (!entry[LAST] || entry[MIS] || (idx == 11'((21'(len) + 21'd63) >> 6) - 11'd1)));
  endfunction

  logic [19:0] head_len;
  logic [19:0] next_len;
  logic [19:0] tail_len;
  assign head_len = u_ingress.q0[LEN -: 20];
  assign next_len = u_ingress.q1[LEN -: 20];
  assign tail_len = (count == 2'd2) ? next_len : head_len;

  // state of the two aligners

  logic [2:0] mode_design;
  logic [2:0] mode_mutant;
  logic       apart;
  logic       alike;

  assign mode_design = u_design.mode;
  assign mode_mutant = u_mutant.mode;
  // the mutant has gone idle inside a dropped tail
  assign apart = (mode_design == M_DROP) & (mode_mutant == M_IDLE);

  logic segment_alike;
  logic stage_alike;
  logic lanes_alike;
  logic lanes_empty;
  logic merge_alike;

  assign segment_alike = (u_design.seg_lo == u_mutant.seg_lo) && (u_design.rot == u_mutant.rot)
                       && (u_design.seg_started == u_mutant.seg_started) && (u_design.seg_first == u_mutant.seg_first)
                       && (u_design.flush_pending == u_mutant.flush_pending)
                       && (u_design.piece_rows == u_mutant.piece_rows) && (u_design.piece_first == u_mutant.piece_first);

  assign stage_alike = (u_design.mss == u_mutant.mss) && (u_design.sp_len == u_mutant.sp_len)
                     && (u_design.sp_beats == u_mutant.sp_beats) && (u_design.hlen == u_mutant.hlen)
                     && (u_design.seg_end == u_mutant.seg_end) && (u_design.bank == u_mutant.bank)
                     && (u_design.s2_valid == u_mutant.s2_valid) && (u_design.s2_op == u_mutant.s2_op)
                     && (u_design.s2_new == u_mutant.s2_new) && (u_design.s2_init_row == u_mutant.s2_init_row)
                     && (u_design.s2_bank == u_mutant.s2_bank) && (u_design.s2_close == u_mutant.s2_close)
                     && (u_design.s2_early == u_mutant.s2_early) && (u_design.s2_kind == u_mutant.s2_kind)
                     && (u_design.s2_last == u_mutant.s2_last) && (u_design.s2_poison == u_mutant.s2_poison)
                     && (u_design.s2_lanes == u_mutant.s2_lanes);

  always_comb begin
    lanes_alike = (u_design.s2_first == u_mutant.s2_first) && (u_design.s2_hi == u_mutant.s2_hi);
    lanes_empty = 1'b1;
    merge_alike = (u_design.busy == u_mutant.busy) && (u_design.carry_row == u_mutant.carry_row)
                && (u_design.carry_mask == u_mutant.carry_mask) && (u_design.carry_err == u_mutant.carry_err)
                && (u_design.seg_err == u_mutant.seg_err) && (u_design.s3_valid == u_mutant.s3_valid)
                && (u_design.s3_new == u_mutant.s3_new) && (u_design.s3_close == u_mutant.s3_close)
                && (u_design.acc == u_mutant.acc) && (u_design.al_ready == u_mutant.al_ready);
    for (int l = 0; l < 64; l++) begin
      lanes_alike = lanes_alike && (u_design.s2_lane[l] == u_mutant.s2_lane[l]);
      lanes_empty = lanes_empty && !u_design.s2_lane[l][10] && !u_mutant.s2_lane[l][10];
      merge_alike = merge_alike && (u_design.carry_lane[l] == u_mutant.carry_lane[l]);
    end
    for (int q = 0; q < 4; q++) begin
      merge_alike = merge_alike && (u_design.part_q[q] == u_mutant.part_q[q]);
    end
  end

  assign alike = stage_alike && merge_alike && (mode_design == mode_mutant)
               && ((mode_design == M_IDLE) || segment_alike)
               && (lanes_alike || (!u_design.s2_valid && lanes_empty));

  always_comb begin
    if (!started) begin
      assume (alike && segment_alike && lanes_alike);
    end
  end

  // what the rest of the block sees

  always_comb begin
    if (started) begin
      assert (out_design == out_mutant);
      assert (!out_design.ent_valid || (first_design == first_mutant));
      assert ((idle_ingress & idle_design) == (idle_ingress & idle_mutant));
    end
  end

  // invariants that make the proof inductive

  always_comb begin
    if (started) begin
      assert (count != 2'd3);
      // the ready flag is registered from the next count, and a queue of two takes no beat
      assert (!(u_ingress.in_tready_q && (count == 2'd2)));
      // a beat after a non-last one belongs to the same super-packet
      assert (!((count == 2'd2) && !head_last) || (next_drop == (head_drop | head_mis)));
      assert (!((count != 2'd0) && tail_last) || !mid_packet);
      assert (!tail_open || (mid_packet && (dropping == ((count == 2'd2 ? next_drop : head_drop)
                                                        | (count == 2'd2 ? next_mis : head_mis)))));
      assert (mode_design <= M_IDLE);
      // only a segment in progress holds a flush
      assert ((mode_design == M_SEG) || !u_design.flush_pending);
      assert ((mode_mutant == M_SEG) || !u_mutant.flush_pending);
      assert (alike || (apart && stage_alike && merge_alike && !u_design.flush_pending
                        && (lanes_alike || (!u_design.s2_valid && lanes_empty))));
      // inside a dropped tail every beat still to come is dropped
      assert (!apart || ((count != 2'd0) ? head_drop : (mid_packet && dropping)));
      assert ((count == 2'd0) || entry_sound(u_ingress.q0));
      assert ((count != 2'd2) || entry_sound(u_ingress.q1));
      // an open super-packet that is kept has a legal length and has not passed its last beat
      assert (!mid_packet || dropping || ((u_ingress.len_q <= 20'(65535 + 192))
                                          && (u_ingress.idx_q < 11'((21'(u_ingress.len_q) + 21'd63) >> 6))));
      // beats of one super-packet carry its length
      assert (!((count == 2'd2) && !head_last) || (next_len == head_len));
      assert (!tail_open || (u_ingress.len_q == tail_len));
      assert ((mode_design == M_IDLE) || (count != 2'd0) || (mid_packet && (u_ingress.len_q == 20'(u_design.sp_len))));
      // the head beat belongs to the super-packet that the aligner holds
      assert ((mode_design == M_IDLE) || (count == 2'd0) || (head_len == 20'(u_design.sp_len)));
      assert ((mode_design != M_SEG) || (u_design.seg_end <= u_design.sp_len));
      // while a super-packet is open no dropped beat comes before its mismatch beat
      if (mode_design == M_PRE || mode_design == M_SEG || mode_design == M_PASS) begin
        assert ((count != 2'd0) ? !head_drop : (mid_packet && !dropping));
      end
    end
  end

endmodule
