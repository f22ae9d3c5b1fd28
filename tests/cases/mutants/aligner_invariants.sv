// Invariants of the ingress and the aligner of the design, with a flag that marks where the aligner mutant of
// rtl/gso_aligner.sv line 246 (a dropped beat always returns the aligner to idle) would have gone idle early.
// tests/mutant_proof.py writes two SymbiYosys jobs on this harness: a bounded run from the reset, and one-step
// induction over states after the first cycle (INDUCT). Both passing prove every assertion for all reachable states.
// The clock gates are replaced by the enables of their flops, as for the mutant proof. NO_READY_INV leaves out the
// ready-flag invariant, which the induction needs: that run must fail.
module aligner_invariants (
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

  // the aligner; its outputs to the next units are left open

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
  logic          ent_first;
  logic          ent_last;
  logic          ent_err;
  logic          ent_poison;
  logic          pay_valid;
  logic [23:0]   pay_sum;
  logic          idle_aligner;

  gso_aligner u_aligner (
    .clk, .rst_n, .scan_en,
    .hd_valid, .hd_data, .hd_par, .hd_err, .hd_lanes, .hd_last, .hd_mis, .hd_drop, .hd_idx, .hd_mss, .hd_len,
    .hd_pop      (hd_pop),
    .al_ready    (al_ready),
    .walk_hmin, .res_valid, .res_kind, .res_h,
    .res_take    (res_take),
    .wr_en       (wr_en),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_row      (wr_row),
    .wr_ok, .bank_free, .queue_empty, .queue_full,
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

  // the first cycle is a reset; the induction step starts from any later state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

`ifdef INDUCT
  always_comb begin
    assume (started);
  end
`endif

  // the design's state, by name

  logic [2:0]  mode;
  logic [1:0]  count;
  logic        exp_first;
  logic [19:0] len_q;
  logic        dropping;
  logic        mid;

  assign mode      = u_aligner.mode;
  assign count     = u_ingress.count;
  assign exp_first = u_ingress.exp_first;
  assign len_q     = u_ingress.len_q;
  assign dropping  = u_ingress.sp_drop_q | u_ingress.mis_drop_q;
  assign mid       = ~exp_first;

  // the skid queue's entries: last, mismatch and drop flags, beat index and length

  logic [2:0]  q0_flags;
  logic [10:0] q0_idx;
  logic [19:0] q0_len;
  logic [2:0]  q1_flags;
  logic [10:0] q1_idx;
  logic [19:0] q1_len;

  assign q0_flags = u_ingress.q0[751:749];
  assign q0_idx   = u_ingress.q0[748:738];
  assign q0_len   = u_ingress.q0[737:718];
  assign q1_flags = u_ingress.q1[751:749];
  assign q1_idx   = u_ingress.q1[748:738];
  assign q1_len   = u_ingress.q1[737:718];

  logic        head_last, head_mis, head_drop;
  logic        next_last, next_mis, next_drop;
  logic        two;
  logic        tail_last, tail_drop, tail_mis, tail_open;
  logic [19:0] tail_len;

  assign {head_last, head_mis, head_drop} = q0_flags;
  assign {next_last, next_mis, next_drop} = q1_flags;
  assign two       = (count == 2'd2);
  assign tail_last = two ? next_last : head_last;
  assign tail_drop = two ? next_drop : head_drop;
  assign tail_mis  = two ? next_mis : head_mis;
  assign tail_len  = two ? q1_len : q0_len;
  assign tail_open = (count != 2'd0) & ~tail_last;

  // an entry that is not dropped has a length within the limit, and a last beat stands at the last index
  function automatic logic entry_sound(input logic drop, input logic last, input logic mis, input logic [10:0] idx,
                                       input logic [19:0] len);
    logic [20:0] beats;
    beats = {1'b0, len} + 21'd63;
    return drop | ((len <= 20'(65535 + 192)) & (~last | mis | (idx == beats[16:6] - 11'd1)));
  endfunction

  logic [20:0] len_beats;
  assign len_beats = {1'b0, len_q} + 21'd63;

  // where the mutant would be idle: the aligner has popped, in M_DROP, a dropped beat that does not end the
  // super-packet, and has not left M_DROP since
  logic early_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_idle <= 1'b0;
    end else if (hd_pop && hd_drop) begin
      early_idle <= (mode == M_DROP) && !hd_last;
    end else if (mode != M_DROP) begin
      early_idle <= 1'b0;
    end
  end

  always_comb begin
    if (started) begin
      // the skid queue
      queue_count: assert (count != 2'd3);
`ifndef NO_READY_INV
      queue_ready: assert (!(u_ingress.in_tready_q && two));
`endif
      queue_drop: assert (!(two && !head_last) || (next_drop == (head_drop | head_mis)));
      queue_last: assert (!((count != 2'd0) && tail_last) || exp_first);
      queue_open: assert (!tail_open || (mid && (dropping == (tail_drop | tail_mis))));
      queue_q0: assert ((count == 2'd0) || entry_sound(head_drop, head_last, head_mis, q0_idx, q0_len));
      queue_q1: assert (!two || entry_sound(next_drop, next_last, next_mis, q1_idx, q1_len));
      queue_len: assert (!(two && !head_last) || (q1_len == q0_len));
      open_len: assert (!tail_open || (len_q == tail_len));
      open_idx: assert (!mid || dropping || ((len_q <= 20'(65535 + 192)) && (u_ingress.idx_q < len_beats[16:6])));
      wide_len: assert ((len_q[19:17] == 3'd0) || u_ingress.sp_drop_q);
      wide_q0: assert ((count == 2'd0) || (q0_len[19:17] == 3'd0) || head_drop);
      wide_q1: assert (!two || (q1_len[19:17] == 3'd0) || next_drop);
      // the aligner
      mode_code: assert (mode <= M_IDLE);
      mode_flush: assert ((mode == M_SEG) || !u_aligner.flush_pending);
      mode_len_open: assert ((mode == M_IDLE) || (count != 2'd0) || (mid && (len_q == 20'(u_aligner.sp_len))));
      mode_len_head: assert ((mode == M_IDLE) || (count == 2'd0) || (q0_len == 20'(u_aligner.sp_len)));
      mode_end: assert ((mode != M_SEG) || (u_aligner.seg_end <= u_aligner.sp_len));
      mode_kept: assert (!((mode == M_PRE) || (mode == M_SEG) || (mode == M_PASS))
                         || ((count != 2'd0) ? !head_drop : (mid && !dropping)));
      // while the mutant would be idle early, the design stays in M_DROP and every beat left of the
      // super-packet is a dropped beat
      early_mode: assert (!early_idle || (mode == M_DROP));
      early_tail: assert (!early_idle || ((count != 2'd0) ? head_drop : (mid && dropping)));
    end
  end

endmodule
