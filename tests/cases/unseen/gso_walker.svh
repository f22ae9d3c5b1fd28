  // registers that the reset sets
  (* keep *) logic [74:0] inv_control;
  assign inv_control = {state, off, htype, extk, depth, f_kind, prep_row, last_issued, res_sent, rows_cap, last_seen,
                        walk_done, walk_kind, walk_h, res_valid, res_kind, res_h, ev_pass_whole, mask_valid, st1_valid,
                        rec_count, rok_q[0], rok_q[1], slots_used, slot_wp};

  // super-packet fields
  (* keep *) logic [63:0] inv_sp;
  assign inv_sp = (state != W_IDLE) ? {sp_length, sp_mss, sp_tunnel, sp_csum, sp_pass_all, sp_flags} : '0;

  // walk fields, cleared with the first beat
  (* keep *) logic [142:0] inv_fields;
  assign inv_fields = (state != W_IDLE) ? {f_h, f_o6, f_ou, f_ip, f_l4, f_dout, f_din, f_v4, f_udp, f_id, f_ipsum,
                                           f_seq, f_b12, f_b13} : '0;

  // bytes that the decode reads
  for (genvar k = 0; k < 14; k++) begin : g_inv_read
    (* keep *) logic [7:0] inv_byte;
    assign inv_byte = (state == W_DEC && 4'(k) < read_len) ? rd[k] : '0;
  end

  // bounds of the last decode
  logic walk_ended;
  assign walk_ended = (state == W_RES) || (state == W_PREP) || (state == W_FOLD);

  (* keep *) logic [176:0] inv_bounds;
  assign inv_bounds = walk_ended ? {b_a1_lo, b_a1_hi, b_a2_lo, b_a2_hi, b_ou, b_ip, b_l4, b_h, b_d1_lo, b_d1_hi,
                                    b_d2_lo, b_d2_hi, x_pos[0], x_pos[1], x_pos[2], x_pos[3], x_pos[4], x_pos[5],
                                    x_pos[6], x_pos[7], x_pos[8], x_en} : '0;

  // row masks and sums
  (* keep *) logic [162:0] inv_mask;
  assign inv_mask = mask_valid ? {mask_q[0], mask_q[1], mask_q[2], mask_q[3], mask_q[4], mask_row} : '0;

  for (genvar t = 0; t < 5; t++) begin : g_inv_sum
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      (* keep *) logic [18:0] inv_part;
      assign inv_part = st1_valid ? part1_q[t][q] : '0;
    end
    (* keep *) logic [23:0] inv_acc;
    assign inv_acc = (state == W_PREP || state == W_FOLD) ? acc[t] : '0;
  end

  (* keep *) logic inv_herr;
  assign inv_herr = (state == W_PREP || state == W_FOLD) ? herr : '0;

  // record queue
  for (genvar i = 0; i < 2; i++) begin : g_inv_record
    (* keep *) logic [RECA:0] inv_entry;
    assign inv_entry = (2'(i) < rec_count) ? {ra_q[i], rp_q[i]} : '0;
  end

  // with --differ only, where rows and queued sums are not among the registers that may differ
  for (genvar r = 0; r < HR; r++) begin : g_inv_row
    (* keep *) logic [575:0] inv_row;
    assign inv_row = {win_data[r], win_err[r]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_inv_queued
    (* keep *) logic [80:0] inv_sums;
    assign inv_sums = rs_q[i];
  end
