module gso_aligner (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          hd_valid,
  input  logic [511:0]  hd_data,
  input  logic [63:0]   hd_par,
  input  logic [63:0]   hd_err,
  input  logic [6:0]    hd_lanes,
  input  logic          hd_last,
  input  logic          hd_mis,
  input  logic          hd_drop,
  input  logic [10:0]   hd_idx,
  input  logic [13:0]   hd_mss,
  input  logic [19:0]   hd_len,
  output logic          hd_pop,
  output logic          al_ready,

  input  logic [9:0]    walk_hmin,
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

  localparam logic [1:0] KIND_SEG  = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;

  localparam logic [1:0] ENT_SEG   = 2'd0;
  localparam logic [1:0] ENT_PIECE = 2'd1;
  localparam logic [1:0] ENT_END   = 2'd2;

  localparam logic [2:0] M_PRE  = 3'd0;
  localparam logic [2:0] M_SEG  = 3'd1;
  localparam logic [2:0] M_PASS = 3'd2;
  localparam logic [2:0] M_DROP = 3'd3;
  localparam logic [2:0] M_IDLE = 3'd4;

  localparam logic [1:0] OP_WRITE   = 2'd0;
  localparam logic [1:0] OP_FLUSH   = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_END     = 2'd3;

  // super-packet state at the head

  logic [2:0]  mode;
  logic [13:0] mss;
  logic [16:0] sp_len;
  logic [10:0] sp_beats;
  logic [8:0]  hlen;
  logic [16:0] seg_lo;
  logic [16:0] seg_end;
  logic [6:0]  rot;
  logic        bank;
  logic        seg_started;
  logic        seg_first;
  logic        flush_pending;
  logic [8:0]  piece_rows;
  logic        piece_first;

  logic        s2_busy;
  logic [1:0]  busy;

  // step for S2

  logic        st_valid;
  logic [1:0]  st_op;
  logic        st_new;
  logic [7:0]  st_init_row;
  logic        st_bank;
  logic [63:0] st_vmask;
  logic [6:0]  st_rot;
  logic        st_close;
  logic        st_early;
  logic [1:0]  st_kind;
  logic        st_first;
  logic        st_last;
  logic        st_poison;
  logic [6:0]  st_lanes;
  logic        pop;

  // next state
  logic [2:0]  mode_n;
  logic [16:0] seg_lo_n;
  logic [16:0] seg_end_n;
  logic [6:0]  rot_n;
  logic        bank_n;
  logic        seg_started_n;
  logic        seg_first_n;
  logic        flush_pending_n;
  logic [8:0]  piece_rows_n;
  logic        piece_first_n;
  logic [8:0]  hlen_n;
  logic        take_res;

  logic [16:0] beat_lo;
  logic [16:0] beat_hi;
  logic        closing;
  logic [5:0]  lo_lane;
  logic [5:0]  hi_lane;
  logic        safe;
  logic [16:0] next_end;
  logic [6:0]  next_rot;

  function automatic logic [63:0] lane_range(input logic [5:0] lo, input logic [5:0] hi);
    logic [63:0] upto;
    logic [63:0] below;
    upto  = {64{1'b1}} >> (6'd63 - hi);
    below = (64'd1 << lo) - 64'd1;
    return upto & ~below;
  endfunction

  // state as seen by the head beat: a first beat opens segment 0, a walk result switches mode

  logic [2:0]  b_mode;
  logic [13:0] b_mss;
  logic [16:0] b_len;
  logic [10:0] b_beats;
  logic [16:0] b_seg_lo;
  logic [6:0]  b_rot;
  logic        b_started;
  logic        b_first;
  logic        b_flush;
  logic [8:0]  b_prows;
  logic        b_pfirst;
  logic [2:0]  e_mode;
  logic [8:0]  e_hlen;
  logic [16:0] e_seg_end;
  logic [16:0] h_plus_mss;

  always_comb begin
    if (mode == M_IDLE) begin
      b_mode    = M_PRE;
      b_mss     = hd_mss;
      b_len     = 17'(hd_len);
      b_beats   = 11'((21'(hd_len) + 21'd63) >> 6);
      b_seg_lo  = '0;
      b_rot     = 7'd64;
      b_started = 1'b0;
      b_first   = 1'b1;
      b_flush   = 1'b0;
      b_prows   = '0;
      b_pfirst  = 1'b1;
    end else begin
      b_mode    = mode;
      b_mss     = mss;
      b_len     = sp_len;
      b_beats   = sp_beats;
      b_seg_lo  = seg_lo;
      b_rot     = rot;
      b_started = seg_started;
      b_first   = seg_first;
      b_flush   = flush_pending;
      b_prows   = piece_rows;
      b_pfirst  = piece_first;
    end
    h_plus_mss = 17'(res_h) + 17'(b_mss);
    take_res   = 1'b0;
    e_mode     = b_mode;
    e_hlen     = hlen;
    e_seg_end  = seg_end;
    if (hd_valid && !hd_drop && b_mode == M_PRE && res_valid) begin
      take_res  = 1'b1;
      e_hlen    = res_h;
      e_seg_end = (h_plus_mss >= b_len) ? b_len : h_plus_mss;
      e_mode    = (res_kind == KIND_SEG) ? M_SEG : (res_kind == KIND_PASS) ? M_PASS : M_DROP;
    end
  end

  assign beat_lo  = {hd_idx, 6'd0};
  assign beat_hi  = beat_lo + 17'd64;
  assign closing  = (e_seg_end <= beat_hi);
  assign lo_lane  = (b_seg_lo > beat_lo) ? 6'(b_seg_lo - beat_lo) : 6'd0;
  assign hi_lane  = closing ? 6'(e_seg_end - beat_lo - 17'd1) : 6'(hd_lanes - 7'd1);
  // same rule as the ingress, so a beat that could close segment 0 waits for the walk result
  assign safe     = (({hd_idx + 11'd1, 6'd0} < (17'(walk_hmin) + 17'(b_mss))) | (beat_lo < 17'(walk_hmin)))
                  & (hd_idx != b_beats - 11'd1) & ~hd_last & ~hd_mis;
  assign next_end = ((e_seg_end + 17'(b_mss)) >= b_len) ? b_len : (e_seg_end + 17'(b_mss));
  assign next_rot = (6'(b_rot[5:0] + b_mss[5:0]) == 6'd0) ? 7'd64 : {1'b0, 6'(b_rot[5:0] + b_mss[5:0])};

  logic [6:0] seg_lanes;
  logic       seg_last;
  logic       seg_done_beat;

  assign seg_lanes     = {1'b0, 6'(e_seg_end - 17'd1 - 17'(b_rot[5:0]))} + 7'd1;
  assign seg_last      = (e_seg_end == b_len);
  assign seg_done_beat = seg_last | (e_seg_end >= beat_hi);

  always_comb begin
    st_valid        = 1'b0;
    st_op           = OP_WRITE;
    st_new          = 1'b0;
    st_init_row     = '0;
    st_bank         = bank;
    st_vmask        = '0;
    st_rot          = b_rot;
    st_close        = 1'b0;
    st_early        = 1'b0;
    st_kind         = ENT_SEG;
    st_first        = b_first;
    st_last         = 1'b0;
    st_poison       = 1'b0;
    st_lanes        = 7'd64;
    pop             = 1'b0;
    mode_n          = e_mode;
    seg_lo_n        = b_seg_lo;
    seg_end_n       = e_seg_end;
    rot_n           = b_rot;
    bank_n          = bank;
    seg_started_n   = b_started;
    seg_first_n     = b_first;
    flush_pending_n = b_flush;
    piece_rows_n    = b_prows;
    piece_first_n   = b_pfirst;
    hlen_n          = e_hlen;

    if (!hd_valid) begin
      mode_n = mode;
    end else if (hd_drop) begin
      pop    = 1'b1;
      mode_n = hd_last ? M_IDLE : mode;
    end else begin
      case (e_mode)
        M_PRE: begin
          if (safe) begin
            st_valid      = 1'b1;
            st_new        = ~b_started;
            st_vmask      = lane_range(6'd0, 6'(hd_lanes - 7'd1));
            st_rot        = 7'd64;
            seg_started_n = 1'b1;
            piece_rows_n  = b_prows + 9'd1;
            pop           = 1'b1;
          end
        end

        M_SEG: begin
          if (hd_mis) begin
            // segments that do not close before the mismatch beat are dropped
            st_valid        = 1'b1;
            st_op           = b_started ? OP_RELEASE : OP_END;
            st_kind         = ENT_END;
            st_last         = 1'b1;
            flush_pending_n = 1'b0;
            seg_started_n   = 1'b0;
            pop             = 1'b1;
            mode_n          = hd_last ? M_IDLE : M_DROP;
          end else if (b_flush) begin
            st_valid        = 1'b1;
            st_op           = OP_FLUSH;
            st_close        = 1'b1;
            st_last         = seg_last;
            st_lanes        = seg_lanes;
            flush_pending_n = 1'b0;
            seg_started_n   = 1'b0;
            seg_first_n     = 1'b0;
            seg_lo_n        = e_seg_end;
            seg_end_n       = next_end;
            rot_n           = next_rot;
            bank_n          = ~bank;
            if (seg_done_beat) begin
              pop    = 1'b1;
              mode_n = hd_last ? M_IDLE : M_SEG;
            end
          end else begin
            st_valid      = 1'b1;
            st_new        = ~b_started;
            st_init_row   = b_first ? 8'd0
                          : 8'(e_hlen[8:6]) - ((lo_lane >= b_rot[5:0] && b_rot != 7'd64) ? 8'd1 : 8'd0);
            st_vmask      = lane_range(lo_lane, hi_lane);
            seg_started_n = 1'b1;
            if (closing && b_rot != 7'd64 && hi_lane >= b_rot[5:0]) begin
              // the entry goes to the reader now, counting the carry row that the next step writes
              flush_pending_n = 1'b1;
              st_early        = 1'b1;
              st_last         = seg_last;
              st_lanes        = seg_lanes;
            end else if (closing) begin
              st_close      = 1'b1;
              st_last       = seg_last;
              st_lanes      = seg_lanes;
              seg_started_n = 1'b0;
              seg_first_n   = 1'b0;
              seg_lo_n      = e_seg_end;
              seg_end_n     = next_end;
              rot_n         = next_rot;
              bank_n        = ~bank;
              if (seg_done_beat) begin
                pop    = 1'b1;
                mode_n = hd_last ? M_IDLE : M_SEG;
              end
            end else begin
              pop = 1'b1;
            end
          end
        end

        M_PASS: begin
          st_valid      = 1'b1;
          st_new        = ~b_started;
          st_vmask      = lane_range(6'd0, 6'(hd_lanes - 7'd1));
          st_rot        = 7'd64;
          st_kind       = ENT_PIECE;
          st_first      = b_pfirst;
          st_lanes      = hd_lanes;
          st_poison     = hd_mis;
          pop           = 1'b1;
          seg_started_n = 1'b1;
          piece_rows_n  = b_started ? b_prows + 9'd1 : 9'd1;
          if (hd_last || hd_mis) begin
            st_close      = 1'b1;
            st_last       = 1'b1;
            seg_started_n = 1'b0;
            mode_n        = hd_last ? M_IDLE : M_DROP;
          end else if (piece_rows_n == 9'd256 || (!busy[~bank] && queue_empty)) begin
            // hand the rows so far to the reader while the other bank takes the rest
            st_close      = 1'b1;
            seg_started_n = 1'b0;
            piece_first_n = 1'b0;
            bank_n        = ~bank;
          end
        end

        M_DROP: begin
          if (b_started) begin
            st_valid      = 1'b1;
            st_op         = OP_RELEASE;
            seg_started_n = 1'b0;
          end
          pop    = 1'b1;
          mode_n = hd_last ? M_IDLE : M_DROP;
        end

        default: begin
          mode_n = mode;
        end
      endcase
    end
  end

  // S1: rotate into the egress lanes

  logic        adv_s1;
  logic [10:0] lane_in [64];
  logic [10:0] rot_stage [7][64];
  logic [10:0] lane_rot [64];

  assign adv_s1 = ~s2_busy;

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      lane_in[l] = {st_vmask[l], hd_err[l], hd_par[l], hd_data[8*l +: 8]};
    end
    rot_stage[0] = lane_in;
    for (int s = 0; s < 6; s++) begin
      for (int o = 0; o < 64; o++) begin
        rot_stage[s+1][o] = st_rot[s] ? rot_stage[s][(o + (1 << s)) % 64] : rot_stage[s][o];
      end
    end
    lane_rot = rot_stage[6];
  end

  // S1 state advances only when S2 can take the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode          <= M_IDLE;
      mss           <= '0;
      sp_len        <= '0;
      sp_beats      <= '0;
      hlen          <= '0;
      seg_lo        <= '0;
      seg_end       <= '0;
      rot           <= 7'd64;
      bank          <= 1'b0;
      seg_started   <= 1'b0;
      seg_first     <= 1'b1;
      flush_pending <= 1'b0;
      piece_rows    <= '0;
      piece_first   <= 1'b1;
    end else if (adv_s1) begin
      mode          <= mode_n;
      seg_lo        <= seg_lo_n;
      seg_end       <= seg_end_n;
      rot           <= rot_n;
      bank          <= bank_n;
      seg_started   <= seg_started_n;
      seg_first     <= seg_first_n;
      flush_pending <= flush_pending_n;
      piece_rows    <= piece_rows_n;
      piece_first   <= piece_first_n;
      hlen          <= hlen_n;
      if (hd_valid && !hd_drop && mode == M_IDLE) begin
        mss      <= hd_mss;
        sp_len   <= 17'(hd_len);
        sp_beats <= 11'((21'(hd_len) + 21'd63) >> 6);
      end
    end
  end

  assign hd_pop   = pop & adv_s1;
  assign res_take = take_res & adv_s1;

  // S2 step registers

  logic        s2_valid;
  logic [1:0]  s2_op;
  logic        s2_new;
  logic [7:0]  s2_init_row;
  logic        s2_bank;
  logic [10:0] s2_lane [64];
  logic [63:0] s2_hi;
  logic        s2_close;
  logic        s2_early;
  logic [1:0]  s2_kind;
  logic        s2_first;
  logic        s2_last;
  logic        s2_poison;
  logic [6:0]  s2_lanes;
  logic        s2_load;
  logic        s1_gclk;

  assign s2_load = st_valid & adv_s1;

  gso_icg u_icg_s2 (
    .clk     (clk),
    .en      (s2_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s2_op       <= st_op;
    s2_new      <= st_new;
    s2_init_row <= st_init_row;
    s2_bank     <= st_bank;
    s2_lane     <= lane_rot;
    s2_hi       <= ~((64'd1 << (7'd64 - st_rot)) - 64'd1) | ((st_rot == 7'd64) ? '1 : '0);
    s2_close    <= st_close;
    s2_early    <= st_early;
    s2_kind     <= st_kind;
    s2_first    <= st_first;
    s2_last     <= st_last;
    s2_poison   <= st_poison;
    s2_lanes    <= st_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (adv_s1) begin
      s2_valid <= st_valid;
    end
  end

  // S2: merge with the carry row and write

  logic [7:0]   carry_row;
  logic [63:0]  carry_mask;
  logic [8:0]   carry_lane [64];
  logic [63:0]  carry_err;
  logic         seg_err;

  logic [63:0]  prev_mask;
  logic [63:0]  row_mask;
  logic [63:0]  carry_mask_n;
  logic [575:0] row;
  logic [63:0]  row_errs;
  logic [63:0]  carry_errs_n;
  logic [7:0]   row_idx;
  logic         do_write;
  logic         need_bank;

  always_comb begin
    row_idx = s2_new ? s2_init_row : carry_row;
    for (int l = 0; l < 64; l++) begin
      prev_mask[l] = s2_hi[l] & s2_lane[l][10];
    end
    row_mask     = (s2_new ? 64'd0 : carry_mask) | ((s2_op == OP_WRITE) ? prev_mask : 64'd0);
    carry_mask_n = (s2_op == OP_WRITE) ? (~s2_hi & {64{1'b1}} & lane_valids(s2_lane)) : 64'd0;
    for (int l = 0; l < 64; l++) begin
      carry_errs_n[l] = s2_lane[l][9];
    end
    for (int l = 0; l < 64; l++) begin
      logic [8:0] lane_val;
      logic       lane_bad;
      if (!s2_new && carry_mask[l]) begin
        lane_val     = carry_lane[l];
        lane_bad = carry_err[l];
      end else begin
        lane_val     = s2_lane[l][8:0];
        lane_bad = s2_lane[l][9];
      end
      row[8*l +: 8]  = row_mask[l] ? lane_val[7:0] : 8'd0;
      row[512 + l]   = row_mask[l] ? lane_val[8] : 1'b1;
      row_errs[l]    = row_mask[l] & lane_bad;
    end
    do_write  = (s2_op == OP_WRITE || s2_op == OP_FLUSH) && (row_mask != 64'd0);
    need_bank = s2_new && (s2_op == OP_WRITE);
  end

  function automatic logic [63:0] lane_valids(input logic [10:0] lanes_in [64]);
    logic [63:0] v;
    for (int l = 0; l < 64; l++) begin
      v[l] = lanes_in[l][10];
    end
    return v;
  endfunction

  // end entries hold no bank, so only the queue count bounds them
  logic s2_entry;

  assign s2_entry = (s2_close & (s2_op != OP_FLUSH)) | s2_early | (s2_op == OP_END)
                  | (s2_op == OP_RELEASE && s2_kind == ENT_END);
  assign s2_busy  = s2_valid & ((need_bank & busy[s2_bank]) | (do_write & ~wr_ok[s2_bank]) | (s2_entry & queue_full));

  logic s2_fire;
  assign s2_fire = s2_valid & ~s2_busy;

  assign wr_en   = s2_fire & do_write;
  assign wr_bank = s2_bank;
  assign wr_addr = row_idx;
  assign wr_row  = row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      carry_row  <= '0;
      carry_mask <= '0;
      seg_err    <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (s2_fire && need_bank && s2_bank == 1'(b)) begin
          busy[b] <= 1'b1;
        end else if ((s2_fire && s2_op == OP_RELEASE && s2_bank == 1'(b)) || bank_free[b]) begin
          busy[b] <= 1'b0;
        end
      end
      if (s2_fire) begin
        if (s2_op == OP_WRITE) begin
          carry_row  <= row_idx + 8'd1;
          carry_mask <= carry_mask_n;
        end else begin
          carry_mask <= '0;
        end
        seg_err <= s2_close ? 1'b0 : ((s2_new ? 1'b0 : seg_err) | (|row_errs));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_fire && s2_op == OP_WRITE) begin
      for (int l = 0; l < 64; l++) begin
        carry_lane[l] <= s2_lane[l][8:0];
        carry_err[l]  <= s2_lane[l][9];
      end
    end
  end

  // entries for the reader, taken into its queue at the end of the closing step

  assign ent_valid  = s2_fire & s2_entry;
  assign ent_kind   = (s2_op == OP_END || s2_op == OP_RELEASE) ? ENT_END : s2_kind;
  assign ent_bank   = s2_bank;
  assign ent_rows   = {1'b0, row_idx} + (s2_early ? 9'd2 : 9'd1);
  assign ent_lanes  = s2_lanes;
  assign ent_first  = s2_first;
  assign ent_last   = s2_last;
  assign ent_err    = (s2_new ? 1'b0 : seg_err) | (|row_errs) | (s2_early & (|(carry_mask_n & carry_errs_n)));
  assign ent_poison = s2_poison;

  // payload sum of each segment, as 16-bit words at their egress offsets

  logic [18:0] part [4];
  logic [18:0] part_q [4];
  logic        s3_valid;
  logic        s3_new;
  logic        s3_close;
  logic [23:0] acc;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [16:0] l1 [4];
      logic [17:0] l2 [2];
      for (int j = 0; j < 4; j++) begin
        l1[j] = {1'b0, row[128*q+32*j +: 8], row[128*q+32*j+8 +: 8]}
              + {1'b0, row[128*q+32*j+16 +: 8], row[128*q+32*j+24 +: 8]};
      end
      l2[0] = {1'b0, l1[0]} + {1'b0, l1[1]};
      l2[1] = {1'b0, l1[2]} + {1'b0, l1[3]};
      part[q] = {1'b0, l2[0]} + {1'b0, l2[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_new   <= 1'b0;
      s3_close <= 1'b0;
    end else begin
      s3_valid <= s2_fire & (s2_op == OP_WRITE || s2_op == OP_FLUSH);
      s3_new   <= s2_new;
      s3_close <= s2_fire & s2_close;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_fire) begin
      part_q <= part;
    end
  end

  logic [23:0] acc_next;

  // the carry out of bit 15 is added back at every row, so the sum stays below 2^22
  assign acc_next = (s3_new ? 24'd0 : ({8'd0, acc[15:0]} + {16'd0, acc[23:16]}))
                  + 24'(part_q[0]) + 24'(part_q[1]) + 24'(part_q[2]) + 24'(part_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (s3_valid) begin
      acc <= s3_close ? 24'd0 : acc_next;
    end
  end

  assign pay_valid = s3_close;
  assign pay_sum   = acc_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_ready <= 1'b0;
    end else begin
      al_ready <= ~s2_busy & ~flush_pending_n;
    end
  end

  assign idle = (mode == M_IDLE) & ~s2_valid & ~s3_valid & (busy == 2'b00);

endmodule
