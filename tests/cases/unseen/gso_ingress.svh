  // state that the reset sets
  (* keep *) logic [107:0] inv_state;
  assign inv_state = {in_tready_q, exp_first, idx_q, beats_q, len_q, mss_q, sp_drop_q, mis_drop_q, counted_q,
                      wdone_q, wkind_q, seg_end_q, closes_q, h_q, gap_q, settle_q, open_q, seg0_q, ev_sp_in,
                      ev_par_in, ev_desc_err, count};

  // skid queue entries below the count
  (* keep *) logic [EW-1:0] inv_head;
  assign inv_head = (count != 2'd0) ? q0 : '0;

  (* keep *) logic [EW-1:0] inv_next;
  assign inv_next = count[1] ? q1 : '0;
