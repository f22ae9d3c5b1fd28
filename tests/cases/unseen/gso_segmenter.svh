  // control state, defined in every cycle
  (* keep *) logic [113:0] inv_control;
  assign inv_control = {q_rd, q_wr, q_count, q_payok[0], q_payok[1], q_payok[2], q_payok[3], e_st, e_k, e_tag,
                        set_wp, rec_take, ended_q, spent_q, dead_q, set_state[0], set_state[1], set_full[0],
                        set_full[1], set_cp,
                        iss_busy, iss_row, iss_set, ics_started, ics_s1, pend_rows, seg_waiting, hdr_ready, backlog,
                        iss_tag, slot_release, bank_free, w_valid, w_keep, w_last, w_bank_row, seg_tmpl_err,
                        seg_bad_q, seg_rec_q, sp_tmpl_bad, ev_par_tmpl, set_done, set_done_idx};

  // field engine, by step
  (* keep *) logic       inv_engine_set;
  (* keep *) logic [64:0] inv_engine_run;
  (* keep *) logic [14:0] inv_engine_length;
  (* keep *) logic [71:0] inv_engine_fields;
  (* keep *) logic [95:0] inv_engine_sums;
  (* keep *) logic [48:0] inv_engine_folds;
  assign inv_engine_set    = (e_st != 3'd0) ? e_set : 1'b0;
  assign inv_engine_run    = (e_st != 3'd0 || e_k != '0) ? {e_rem, e_seq, e_id} : '0;
  assign inv_engine_length = (e_st >= 3'd2 && e_st <= 3'd5) ? {e_p, e_last} : '0;
  assign inv_engine_fields = (e_st >= 3'd3 && e_st <= 3'd5) ? {e_oip6, e_oudp, e_ipa, e_l4len, e_flags} : '0;
  assign inv_engine_sums   = (e_st == 3'd4 || e_st == 3'd5) ? {e_v4p, e_psp, e_inp, e_outp} : '0;
  assign inv_engine_folds  = (e_st == 3'd5) ? {e_recerr, e_v4csum, e_ps16, e_part} : '0;

  // record fields from the start, computed fields from the write
  for (genvar s = 0; s < 2; s++) begin : g_inv_set
    logic started;
    assign started = (set_state[s] != SET_FREE) || (e_st != 3'd0 && e_set == 1'(s));
    (* keep *) logic [52:0]  inv_start;
    (* keep *) logic [161:0] inv_full;
    assign inv_start = started ? {set_tag[s], set_h[s], set_o6[s], set_ou[s], set_ip[s], set_l4[s], set_v4[s],
                                  set_udp[s], set_csum[s], set_slot[s]} : '0;
    assign inv_full  = set_full[s] ? {set_bad[s], set_recerr[s], set_part[s], set_val[s][0], set_val[s][1],
                                      set_val[s][2], set_val[s][3], set_val[s][4], set_val[s][5], set_val[s][6],
                                      set_val[s][7], set_val[s][8]} : '0;
  end

  // queued entries and their payload sums
  for (genvar i = 0; i < 4; i++) begin : g_inv_queue
    (* keep *) logic [22:0] inv_entry;
    (* keep *) logic [23:0] inv_pay;
    assign inv_entry = (3'(2'(i) - q_rd) < q_count) ? {q_kind[i], q_bank[i], q_rows[i], q_lanes[i], q_first[i],
                                                       q_last[i], q_err[i], q_poison[i]} : '0;
    assign inv_pay   = q_payok[i] ? q_pay[i] : '0;
  end

  // head entry, read without a count; stale fields are defined where only differing registers start unknown
  (* keep *) logic [22:0] inv_head;
  assign inv_head = !rst_n ? '0 : {q_kind[q_rd], q_bank[q_rd], q_rows[q_rd], q_lanes[q_rd], q_first[q_rd],
                                   q_last[q_rd], q_err[q_rd], q_poison[q_rd]};

  // states outside these bounds are flagged as unknown
  (* keep *) logic inv_order;
  assign inv_order = (q_count > 3'd4 || q_wr != q_rd + 2'(q_count)
                      || (iss_busy && (q_count == 3'd0 || h_kind == ENT_END))) ? 1'bx : 1'b0;

  // issue state of a segment entry
  (* keep *) logic [14:0] inv_issue;
  (* keep *) logic [24:0] inv_sum;
  assign inv_issue = (iss_busy && h_kind == ENT_SEG) ? {iss_h, iss_slot, iss_ics} : '0;
  assign inv_sum   = ics_s1 ? {ics_sum, ics_set} : '0;

  // beats in flight
  (* keep *) logic [$bits(beat_t)-1:0] inv_beat_p;
  (* keep *) logic [$bits(beat_t)-1:0] inv_beat_m;
  (* keep *) logic [$bits(beat_t)-1:0] inv_beat_d;
  assign inv_beat_p = p_q.valid ? p_q : '0;
  assign inv_beat_m = m_q.valid ? m_q : '0;
  assign inv_beat_d = d_q.valid ? d_q : '0;

  // beat fields but the header bytes and the last header row, defined without a beat too
  (* keep *) logic [3*($bits(beat_t)-8)-1:0] inv_beat_control;
  assign inv_beat_control = !rst_n ? '0 : {p_q.valid, p_q.tmpl, p_q.bank, p_q.pass, p_q.set, p_q.row, p_q.keep, p_q.last,
                             p_q.first, p_q.start, p_q.base_poison,
                             m_q.valid, m_q.tmpl, m_q.bank, m_q.pass, m_q.set, m_q.row, m_q.keep, m_q.last,
                             m_q.first, m_q.start, m_q.base_poison,
                             d_q.valid, d_q.tmpl, d_q.bank, d_q.pass, d_q.set, d_q.row, d_q.keep, d_q.last,
                             d_q.first, d_q.start, d_q.base_poison};
