  // state that the reset sets
  (* keep *) logic [108:0] inv_head_state;
  assign inv_head_state = {mode, mss, sp_len, sp_beats, hlen, seg_lo, seg_end, rot, bank, seg_started, seg_first,
                           flush_pending, piece_rows, piece_first};

  (* keep *) logic [102:0] inv_write_state;
  assign inv_write_state = {busy, carry_row, carry_mask, seg_err, s3_valid, s3_new, s3_close, acc, al_ready};

  // step controls, loaded in every reset cycle
  (* keep *) logic [90:0] inv_step;
  assign inv_step = {s2_valid, s2_op, s2_new, s2_init_row, s2_bank, s2_hi, s2_close, s2_early, s2_kind, s2_first,
                     s2_last, s2_poison, s2_lanes};

  // step lanes hold data wherever they are marked valid
  for (genvar l = 0; l < 64; l++) begin : g_inv_step
    (* keep *) logic [10:0] inv_lane;
    assign inv_lane = s2_lane[l][10] ? s2_lane[l] : '0;
  end

  // carry lanes hold data wherever the carry mask marks them
  for (genvar l = 0; l < 64; l++) begin : g_inv_carry
    (* keep *) logic [9:0] inv_lane;
    assign inv_lane = carry_mask[l] ? {carry_err[l], carry_lane[l]} : '0;
  end

  // sums of the row that the last step wrote
  (* keep *) logic [75:0] inv_part;
  assign inv_part = (s3_valid | s3_close) ? {part_q[0], part_q[1], part_q[2], part_q[3]} : '0;
