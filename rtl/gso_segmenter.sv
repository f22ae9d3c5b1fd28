module gso_segmenter #(
  parameter int HDR_BYTES = 192
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          rec_valid,
  output logic          rec_take,
  input  logic [8:0]    rec_h,
  input  logic [8:0]    rec_o6,
  input  logic [8:0]    rec_ou,
  input  logic [8:0]    rec_ip,
  input  logic [8:0]    rec_l4,
  input  logic          rec_v4,
  input  logic          rec_udp,
  input  logic [2:0]    rec_csum,
  input  logic [15:0]   rec_id,
  input  logic [15:0]   rec_ipsum,
  input  logic [31:0]   rec_seq,
  input  logic [7:0]    rec_b12,
  input  logic [7:0]    rec_b13,
  input  logic [13:0]   rec_mss,
  input  logic [16:0]   rec_pay,
  input  logic [23:0]   rec_flags,
  input  logic [15:0]   rec_sa,
  input  logic [15:0]   rec_sb,
  input  logic [15:0]   rec_sd,
  input  logic [15:0]   rec_se,
  input  logic [15:0]   rec_sh,
  input  logic [4:0]    rec_slot,
  input  logic          rec_herr,
  input  logic          rec_par,
  input  logic          rec_sok,
  input  logic          sums_soon,

  input  logic          ent_valid,
  input  logic [1:0]    ent_kind,
  input  logic          ent_bank,
  input  logic [8:0]    ent_rows,
  input  logic [6:0]    ent_lanes,
  input  logic          ent_first,
  input  logic          ent_last,
  input  logic          ent_err,
  input  logic          ent_poison,
  input  logic          pay_valid,
  input  logic [23:0]   pay_sum,
  output logic          queue_empty,
  output logic          queue_full,

  output logic [1:0]    bank_free,
  output logic          slot_release,
  output logic          hdr_ready,
  output logic          backlog,

  input  logic          stall_q,
  output logic          tr_issue,
  output logic [5:0]    tr_addr,
  output logic          br_issue,
  output logic          br_bank,
  output logic [7:0]    br_addr,

  input  logic [511:0]  t_data,
  input  logic [15:0]   t_par,
  output logic          d_bank,

  output logic          w_valid,
  output logic [511:0]  w_hdr,
  output logic [6:0]    w_hb,
  output logic [6:0]    w_keep,
  output logic          w_last,
  output logic          w_poison,
  output logic          w_bank_row,

  output logic          ev_par_tmpl,
  output logic          idle
);

  localparam int HR = HDR_BYTES / 64;

  // segment index width: the base length limit allows at most 1,028 segments (HDR_BYTES 320, H 112, mss 64)
  localparam int KW = 11;

  localparam logic [1:0] ENT_SEG   = 2'd0;
  localparam logic [1:0] ENT_PIECE = 2'd1;
  localparam logic [1:0] ENT_END   = 2'd2;

  localparam logic [1:0] SET_FREE  = 2'd0;
  localparam logic [1:0] SET_READY = 2'd1;
  localparam logic [1:0] SET_INUSE = 2'd2;

  logic adv;

  assign adv = ~stall_q;

  // entry queue

  logic [1:0]  q_kind  [4];
  logic        q_bank  [4];
  logic [8:0]  q_rows  [4];
  logic [6:0]  q_lanes [4];
  logic        q_first [4];
  logic        q_last  [4];
  logic        q_err   [4];
  logic        q_poison[4];
  logic [23:0] q_pay   [4];
  logic        q_payok [4];
  logic [1:0]  q_rd;
  logic [1:0]  q_wr;
  logic [2:0]  q_count;
  logic        q_pop;
  logic [11:0] pend_rows;
  logic [2:0]  seg_waiting;
  logic        row_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_rd    <= '0;
      q_wr    <= '0;
      q_count <= '0;
      for (int i = 0; i < 4; i++) begin
        q_payok[i] <= 1'b0;
      end
    end else begin
      if (ent_valid) begin
        q_kind[q_wr]   <= ent_kind;
        q_bank[q_wr]   <= ent_bank;
        q_rows[q_wr]   <= ent_rows;
        q_lanes[q_wr]  <= ent_lanes;
        q_first[q_wr]  <= ent_first;
        q_last[q_wr]   <= ent_last;
        q_err[q_wr]    <= ent_err;
        q_poison[q_wr] <= ent_poison;
        q_payok[q_wr]  <= 1'b0;
        q_wr           <= q_wr + 2'd1;
      end
      if (pay_valid) begin
        q_pay[q_wr - 2'd1]   <= pay_sum;
        q_payok[q_wr - 2'd1] <= 1'b1;
      end
      if (q_pop) begin
        q_rd <= q_rd + 2'd1;
      end
      q_count <= q_count + {2'd0, ent_valid} - {2'd0, q_pop};
    end
  end

  assign queue_empty = (q_count == 3'd0);
  assign queue_full  = q_count[2];

  // field sets, filled ahead of their segments

  logic [1:0]  set_state [2];
  logic [2:0]  set_tag   [2];
  logic [8:0]  set_h     [2];
  logic [7:0]  set_o6    [2];
  logic [7:0]  set_ou    [2];
  logic [7:0]  set_ip    [2];
  logic [7:0]  set_l4    [2];
  logic        set_v4    [2];
  logic        set_udp   [2];
  logic [2:0]  set_csum  [2];
  logic [4:0]  set_slot  [2];
  logic        set_bad   [2];
  logic        set_recerr[2];
  logic [15:0] set_val   [2][9];
  logic [15:0] set_part  [2];
  logic [15:0] set_ics   [2];
  logic        set_full  [2];

  logic       iss_busy;
  logic [2:0] iss_tag;
  logic       set_claim;
  logic       set_claim_idx;
  logic       set_done;
  logic       set_done_idx;
  logic       end_head;
  logic       end_discard;
  logic       end_abort;
  logic       end_seen;
  logic [7:0] ended_q;
  logic [7:0] spent_q;
  logic [7:0] dead_q;

  // field engine

  logic [2:0]  e_st;
  logic        e_set;
  logic [KW-1:0] e_k;
  logic [16:0] e_rem;
  logic [31:0] e_seq;
  logic [15:0] e_id;
  logic [2:0]  e_tag;
  logic [13:0] e_p;
  logic        e_last;
  logic [15:0] e_oip6;
  logic [15:0] e_oudp;
  logic [15:0] e_ipa;
  logic [15:0] e_l4len;
  logic [7:0]  e_flags;
  logic [15:0] e_v4csum;
  logic [15:0] e_ps16;
  logic [15:0] e_part;
  logic [23:0] e_sout;
  logic        e_recerr;
  logic        e_start;
  logic        set_wp;
  logic        set_cp;
  logic        end_hold;

  function automatic logic [15:0] fold(input logic [23:0] value);
    logic [16:0] once;
    once = {1'b0, value[15:0]} + {9'd0, value[23:16]};
    return once[15:0] + {15'd0, once[16]};
  endfunction

  assign e_start = (e_st == 3'd0) && rec_valid && !rec_take && (set_state[set_wp] == SET_FREE) && !end_hold;

  logic [7:0] flag_mask;

  always_comb begin
    if (e_k == '0 && e_last) begin
      flag_mask = rec_flags[7:0] | rec_flags[23:16];
    end else if (e_k == '0) begin
      flag_mask = rec_flags[7:0];
    end else if (e_last) begin
      flag_mask = rec_flags[23:16];
    end else begin
      flag_mask = rec_flags[15:8];
    end
  end

  logic [7:0]  proto;
  logic        rec_check;
  logic [15:0] sh_inv;
  logic [15:0] ps_inv;

  assign sh_inv = ~rec_sh;
  assign ps_inv = ~e_ps16;

  assign proto     = rec_udp ? 8'd17 : 8'd6;
  assign rec_check = ^{rec_h, rec_o6, rec_ou, rec_ip, rec_l4, rec_v4, rec_udp, rec_csum, rec_id, rec_ipsum,
                       rec_seq, rec_b12, rec_b13, rec_mss, rec_pay, rec_flags, rec_slot,
                       rec_sa, rec_sb, rec_sd, rec_se, rec_sh, rec_herr, rec_par};

  logic set_write;
  assign set_write = (e_st == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_st     <= '0;
      e_k      <= '0;
      e_tag    <= '0;
      set_wp   <= 1'b0;
      rec_take <= 1'b0;
    end else begin
      rec_take <= 1'b0;
      case (e_st)
        3'd0: begin
          if (e_start) begin
            e_st  <= 3'd1;
            e_set <= set_wp;
            if (e_k == '0) begin
              e_rem <= rec_pay;
              e_seq <= rec_seq;
              e_id  <= rec_id;
            end
          end
        end
        3'd4: begin
          if (rec_sok) begin
            e_st <= 3'd5;
          end
        end
        3'd5: begin
          e_st   <= 3'd0;
          set_wp <= ~set_wp;
          e_seq  <= e_seq + {18'd0, rec_mss};
          e_id   <= e_id + 16'd1;
          e_rem  <= e_rem - 17'(e_p);
          if (e_last) begin
            e_k      <= '0;
            e_tag    <= e_tag + 3'd1;
            rec_take <= 1'b1;
          end else begin
            e_k <= e_k + KW'(1);
          end
        end
        default: begin
          e_st <= e_st + 3'd1;
        end
      endcase

      // an end entry for the super-packet being prepared drops its record
      if (end_abort) begin
        e_k      <= '0;
        e_tag    <= e_tag + 3'd1;
        rec_take <= 1'b1;
      end
    end
  end

  logic [15:0] c_o6;
  logic [15:0] c_ou;
  logic [15:0] c_ip;
  logic [15:0] c_l4;
  logic [23:0] e_v4p;
  logic [23:0] e_psp;
  logic [23:0] e_inp;
  logic [23:0] e_outp;

  // lengths less the payload, fixed for the super-packet
  assign c_o6 = 16'(rec_h) - 16'(rec_o6) - 16'd40;
  assign c_ou = 16'(rec_h) - 16'(rec_ou);
  assign c_ip = 16'(rec_h) - 16'(rec_ip) - (rec_v4 ? 16'd0 : 16'd40);
  assign c_l4 = 16'(rec_h) - 16'(rec_l4);

  always_ff @(posedge clk) begin
    case (e_st)
      3'd1: begin
        e_p    <= (e_rem <= 17'(rec_mss)) ? 14'(e_rem) : rec_mss;
        e_last <= (e_rem <= 17'(rec_mss));
      end
      3'd2: begin
        e_oip6  <= c_o6 + 16'(e_p);
        e_oudp  <= c_ou + 16'(e_p);
        e_ipa   <= c_ip + 16'(e_p);
        e_l4len <= c_l4 + 16'(e_p);
        e_flags <= rec_b13 & flag_mask;
      end
      3'd3: begin
        e_v4p  <= 24'(e_ipa) + 24'(e_id);
        e_psp  <= 24'(proto) + 24'(e_l4len);
        e_inp  <= 24'(proto) + 24'(e_l4len)
                + (rec_udp ? 24'(e_l4len) : (24'(e_seq[31:16]) + 24'(e_seq[15:0]) + 24'({rec_b12, e_flags})));
        e_outp <= 24'd17 + {7'd0, e_oudp, 1'b0} + 24'(e_ipa) + (rec_v4 ? 24'(e_id) : 24'd0);
      end
      3'd4: begin
        e_recerr <= rec_check;
        e_v4csum <= rec_csum[2] ? ~fold(24'(rec_sb) + e_v4p) : rec_ipsum;
        e_ps16   <= fold(24'(rec_sd) + e_psp);
        e_part   <= fold(24'(rec_sd) + 24'(rec_se) + e_inp + ((e_k == '0) ? {8'd0, sh_inv} : 24'd0));
      end
      default: begin
      end
    endcase
  end

  // the outer sum takes the inner segment as the complement of its pseudo-header
  always_comb begin
    e_sout = 24'(rec_sa) + 24'(rec_sb) + e_outp + (rec_v4 ? 24'(e_v4csum) : 24'd0) + {8'd0, ps_inv};
  end

  logic [15:0] ocsum;
  logic [15:0] ofold;

  assign ofold = fold(e_sout);
  assign ocsum = !rec_csum[0] ? 16'd0 : ((~ofold == 16'd0) ? 16'hFFFF : ~ofold);

  // set bookkeeping


  // A super-packet whose end entry is queued gets no set beyond those its queued segments can still claim,
  // and its record is dropped once those are written. Its other sets are discarded, one a cycle, as soon as
  // no segment of it is left to claim one, so that the end entry normally leaves the head in its own cycle.
  // Tags are three bits wide, since the engine runs several super-packets ahead when dropped ones lie between.
  logic [2:0] entry_tag   [4];
  logic [7:0] ended;
  logic [2:0] waiting     [8];
  logic [1:0] prepared    [8];

  always_comb begin
    logic [1:0] index;
    logic       valid;
    logic       closes;

    ended = '0;
    for (int t = 0; t < 8; t++) begin
      waiting[t]  = '0;
      prepared[t] = {1'b0, (e_st != 3'd0) && (e_tag == 3'(t)) && (set_state[e_set] == SET_FREE)};
      for (int s = 0; s < 2; s++) begin
        prepared[t] = prepared[t] + {1'b0, (set_state[s] == SET_READY) && (set_tag[s] == 3'(t))};
      end
    end

    closes = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = q_rd + 2'(k);
      valid = (q_count > 3'(k));
      entry_tag[k] = (k == 0) ? iss_tag : entry_tag[k - 1] + {2'd0, closes};
      closes = valid && (q_kind[index] == ENT_END || (q_kind[index] == ENT_SEG && q_last[index]));
      if (valid && q_kind[index] == ENT_END) begin
        ended[entry_tag[k]] = 1'b1;
      end
      if (valid && q_kind[index] == ENT_SEG && !(k == 0 && iss_busy)) begin
        waiting[entry_tag[k]] = waiting[entry_tag[k]] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_q <= '0;
      spent_q <= '0;
      dead_q  <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        ended_q[t] <= ended[t];
        spent_q[t] <= ended[t] && ({1'b0, prepared[t]} >= waiting[t]);
        dead_q[t]  <= ended[t] && (waiting[t] == 3'd0);
      end
    end
  end

  assign end_head    = (q_count != 3'd0) && (q_kind[q_rd] == ENT_END) && !iss_busy;
  assign end_discard = (set_state[set_cp] == SET_READY) && dead_q[set_tag[set_cp]];
  assign end_hold    = spent_q[e_tag];
  assign end_abort   = spent_q[e_tag] && (e_st == 3'd0) && rec_valid && !rec_take;
  assign end_seen    = end_head && (e_tag != iss_tag)
                     && !((set_state[set_cp] == SET_READY) && (set_tag[set_cp] == iss_tag));

  // a set can be claimed while it is filled, so a claim outranks the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_state[0] <= SET_FREE;
      set_state[1] <= SET_FREE;
      set_full[0]  <= 1'b0;
      set_full[1]  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (e_start && set_wp == 1'(s)) begin
          set_full[s] <= 1'b0;
        end else if (set_write && e_set == 1'(s)) begin
          set_full[s] <= 1'b1;
        end
        if (set_claim && set_claim_idx == 1'(s)) begin
          set_state[s] <= SET_INUSE;
        end else if (set_write && e_set == 1'(s) && set_state[s] == SET_FREE) begin
          set_state[s] <= SET_READY;
        end else if (set_done && set_done_idx == 1'(s)) begin
          set_state[s] <= SET_FREE;
        end else if (end_discard && set_cp == 1'(s)) begin
          set_state[s] <= SET_FREE;
        end
      end
    end
  end

  // record fields go in when the set is started, so that an early claim can address the template
  always_ff @(posedge clk) begin
    if (e_start) begin
      set_tag[set_wp]  <= e_tag;
      set_h[set_wp]    <= rec_h;
      set_o6[set_wp]   <= rec_o6[8:1];
      set_ou[set_wp]   <= rec_ou[8:1];
      set_ip[set_wp]   <= rec_ip[8:1];
      set_l4[set_wp]   <= rec_l4[8:1];
      set_v4[set_wp]   <= rec_v4;
      set_udp[set_wp]  <= rec_udp;
      set_csum[set_wp] <= rec_csum;
      set_slot[set_wp] <= rec_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (set_write) begin
      set_bad[e_set]    <= rec_herr;
      set_recerr[e_set] <= e_recerr;
      set_part[e_set]   <= e_part;
      set_val[e_set][0] <= e_oip6;
      set_val[e_set][1] <= e_oudp;
      set_val[e_set][2] <= ocsum;
      set_val[e_set][3] <= e_ipa;
      set_val[e_set][4] <= e_id;
      set_val[e_set][5] <= e_v4csum;
      set_val[e_set][6] <= rec_udp ? e_l4len : e_seq[31:16];
      set_val[e_set][7] <= e_seq[15:0];
      set_val[e_set][8] <= {8'd0, e_flags};
    end
  end

  // read issue

  logic [8:0]  iss_row;
  logic        iss_set;
  logic [8:0]  iss_h;
  logic [4:0]  iss_slot;
  logic [4:0]  slot_now;
  logic        iss_ics;
  logic [8:0]  cur_h;
  logic        early_ok;
  logic [1:0]  h_kind;
  logic [8:0]  h_rows;
  logic        h_set;
  logic        h_setok;
  logic [2:0]  h_nh;
  logic [2:0]  h_hr0;
  logic        need_ics;
  logic        ics_go;
  logic        ics_started;
  logic        ics_s1;
  logic [23:0] ics_sum;
  logic        ics_set;

  // a set being filled can be claimed when its write lands by the rewrite of row 0, three cycles on
  assign early_ok = (set_state[set_cp] == SET_FREE) && (e_set == set_cp)
                 && ((e_st == 3'd5) || ((e_st == 3'd3 || e_st == 3'd4) && (rec_sok || sums_soon)));

  assign h_kind   = q_kind[q_rd];
  assign h_rows   = q_rows[q_rd];
  assign h_set    = iss_busy ? iss_set : set_cp;
  assign h_setok  = iss_busy || (set_state[set_cp] == SET_READY) || early_ok;
  assign cur_h    = iss_busy ? iss_h : set_h[set_cp];
  assign h_nh     = 3'((10'(cur_h) + 10'd63) >> 6);
  assign h_hr0    = cur_h[8:6];
  assign need_ics = iss_busy ? iss_ics : set_csum[set_cp][1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_cp <= 1'b0;
    end else if (set_claim || end_discard) begin
      set_cp <= ~set_cp;
    end
  end

  logic issue_ok;
  logic issue_now;
  logic ics_fill;
  logic last_row;
  logic pay_head;

  // the payload sum of an entry made before its carry row is written lands one cycle after the entry,
  // still two cycles ahead of the checksum row's rewrite
  assign pay_head = pay_valid && (q_wr - 2'd1 == q_rd);

  assign last_row = (iss_row == h_rows - 9'd1);

  // a row after row 0 goes out only when the inner checksum starts by the next cycle, in time for its
  // rewrite; the start needs the entry at the head, so the last row waits for the start itself
  logic ics_now;
  logic ics_soon;
  logic fill_soon;

  assign fill_soon = (e_st == 3'd4) && rec_sok && (e_set == h_set);
  assign ics_now   = q_payok[q_rd] && (set_full[h_set] || ics_fill);
  assign ics_soon  = (q_payok[q_rd] || pay_head) && (set_full[h_set] || ics_fill || fill_soon);

  always_comb begin
    issue_ok = 1'b0;
    if (q_count != 3'd0 && adv) begin
      case (h_kind)
        ENT_SEG: begin
          issue_ok = h_setok && (iss_row == 9'd0 || !need_ics || ics_started || ics_now || (!last_row && ics_soon));
        end
        ENT_PIECE: begin
          issue_ok = 1'b1;
        end
        default: begin
          issue_ok = 1'b0;
        end
      endcase
    end
  end

  assign issue_now = issue_ok;
  assign set_claim = issue_now && h_kind == ENT_SEG && !iss_busy;
  assign set_claim_idx = h_set;
  assign q_pop     = (issue_now && last_row) || end_seen;
  assign row_issued = issue_now;

  // the inner checksum is finished from the payload sum while the first rows go out
  assign ics_fill = set_write && (e_set == h_set);
  assign ics_go   = (h_kind == ENT_SEG) && (q_count != 3'd0) && h_setok && q_payok[q_rd]
                  && (set_full[h_set] || ics_fill) && !ics_started && (iss_busy || issue_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_busy    <= 1'b0;
      iss_row     <= '0;
      iss_set     <= 1'b0;
      ics_started <= 1'b0;
      ics_s1      <= 1'b0;
    end else begin
      if (issue_now) begin
        if (last_row) begin
          iss_busy    <= 1'b0;
          iss_row     <= '0;
          ics_started <= 1'b0;
        end else begin
          iss_busy <= 1'b1;
          iss_row  <= iss_row + 9'd1;
        end
        if (!iss_busy) begin
          iss_set  <= h_set;
          iss_h    <= set_h[set_cp];
          iss_slot <= set_slot[set_cp];
          iss_ics  <= set_csum[set_cp][1];
        end
      end
      if (ics_go && !(issue_now && last_row)) begin
        ics_started <= 1'b1;
      end
      ics_s1 <= ics_go;
    end
  end

  always_ff @(posedge clk) begin
    if (ics_go) begin
      ics_sum <= 24'(ics_fill ? e_part : set_part[h_set]) + q_pay[q_rd];
      ics_set <= h_set;
    end
  end

  always_ff @(posedge clk) begin
    if (ics_s1) begin
      logic [15:0] value;
      value = ~fold(ics_sum);
      set_ics[ics_set] <= (set_udp[ics_set] && value == 16'd0) ? 16'hFFFF : value;
    end
  end

  // pending rows and readiness of the next header

  // More rows than this, counted two cycles before a first beat is taken, can still be read when a walk of seven
  // headers from that beat ends, and so hold up the header pass; the limit keeps one cycle of margin.
  localparam logic [11:0] BACKLOG_ROWS = 12'd16;

  logic [2:0] sets_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_rows   <= '0;
      seg_waiting <= '0;
    end else begin
      // an end entry takes an issue cycle of its own at the head, so it counts as a row
      pend_rows <= pend_rows + (!ent_valid ? 12'd0 : (ent_kind == ENT_END) ? 12'd1 : {3'd0, ent_rows})
                 - {11'd0, row_issued | end_seen};
      seg_waiting <= seg_waiting + {2'd0, ent_valid && ent_kind == ENT_SEG} - {2'd0, set_claim};
    end
  end

  assign sets_ready = {2'd0, set_state[0] == SET_READY} + {2'd0, set_state[1] == SET_READY};

  // An end entry leaves the head in its own cycle only once its super-packet holds no set and no record.
  // Until then both flags are held, since the engine may still wait on the record's sums for a set.
  logic end_pending;

  assign end_pending = ended_q[e_tag]
                    || ((set_state[0] == SET_READY) && ended_q[set_tag[0]])
                    || ((set_state[1] == SET_READY) && ended_q[set_tag[1]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready <= 1'b0;
      backlog   <= 1'b0;
    end else begin
      // two registers lie between this count and the acceptance of the closing beat
      hdr_ready <= (pend_rows <= 12'd5) && !end_pending
                && ((sets_ready > seg_waiting)
                    || ((sets_ready == seg_waiting) && (rec_sok || sums_soon)
                        && (e_start || (e_st != 3'd0 && set_state[e_set] == SET_FREE))));
      backlog   <= (pend_rows > BACKLOG_ROWS) || end_pending;
    end
  end

  // super-packet bookkeeping of the issue side

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_tag      <= '0;
      slot_release <= 1'b0;
      bank_free    <= '0;
    end else begin
      slot_release <= 1'b0;
      bank_free    <= '0;
      if (issue_now && last_row && h_kind != ENT_END) begin
        bank_free[q_bank[q_rd]] <= 1'b1;
      end
      if ((issue_now && last_row && h_kind == ENT_SEG && q_last[q_rd]) || end_seen) begin
        iss_tag      <= iss_tag + 3'd1;
        slot_release <= 1'b1;
      end
    end
  end

  // pin addresses

  assign tr_issue = issue_now && (h_kind == ENT_SEG) && (iss_row < 9'(h_nh));
  assign slot_now = iss_busy ? iss_slot : set_slot[set_cp];
  assign tr_addr  = 6'(int'(slot_now) * HR + int'(iss_row[2:0]));
  assign br_issue = issue_now && ((h_kind == ENT_PIECE) || (iss_row >= 9'(h_hr0)));
  assign br_bank  = q_bank[q_rd];
  assign br_addr  = iss_row[7:0];

  // beat control through the read pipeline

  typedef struct packed {
    logic       valid;
    logic       tmpl;
    logic       bank;
    logic       pass;
    logic       set;
    logic [2:0] row;
    logic [6:0] hb;
    logic [6:0] keep;
    logic       last;
    logic       first;
    logic       lhr;
    logic       start;
    logic       base_poison;
  } beat_t;

  beat_t p_new;
  beat_t p_q;
  beat_t m_q;
  beat_t d_q;

  always_comb begin
    p_new.valid = issue_now;
    p_new.tmpl  = tr_issue;
    p_new.bank  = br_issue;
    p_new.pass  = (h_kind == ENT_PIECE);
    p_new.set   = h_set;
    p_new.row   = iss_row[2:0];
    if (h_kind == ENT_PIECE) begin
      p_new.hb = 7'd0;
    end else if (iss_row < 9'(h_hr0)) begin
      p_new.hb = 7'd64;
    end else if (iss_row == 9'(h_hr0)) begin
      p_new.hb = {1'b0, cur_h[5:0]};
    end else begin
      p_new.hb = 7'd0;
    end
    p_new.keep  = last_row ? q_lanes[q_rd] : 7'd64;
    p_new.last  = last_row && ((h_kind == ENT_SEG) || q_last[q_rd]);
    p_new.first = (h_kind == ENT_SEG) && q_first[q_rd] && (iss_row == 9'd0);
    p_new.lhr   = (h_kind == ENT_SEG) && (iss_row == 9'(h_nh) - 9'd1);
    p_new.start = (iss_row == 9'd0);
    p_new.base_poison = (h_kind == ENT_PIECE) ? (q_poison[q_rd] && last_row) : q_err[q_rd];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_q <= '0;
      m_q <= '0;
      d_q <= '0;
    end else if (adv) begin
      p_q <= p_new;
      m_q <= p_q;
      d_q <= m_q;
    end
  end

  assign d_bank = d_q.valid & d_q.bank;

  // rewrite of the template row in the D stage

  logic [7:0]  pos [10];
  logic [9:0]  pos_en;
  logic [15:0] pos_val [10];
  logic [511:0] hdr_row;
  logic        tmpl_err;

  always_comb begin
    logic        s;
    logic [7:0]  o6;
    logic [7:0]  ou;
    logic [7:0]  ip;
    logic [7:0]  l4;
    s  = d_q.set;
    o6 = set_o6[s];
    ou = set_ou[s];
    ip = set_ip[s];
    l4 = set_l4[s];
    pos[0] = o6 + 8'd2;
    pos[1] = ou + 8'd2;
    pos[2] = ou + 8'd3;
    pos[3] = ip + (set_v4[s] ? 8'd1 : 8'd2);
    pos[4] = ip + 8'd2;
    pos[5] = ip + 8'd5;
    pos[6] = l4 + 8'd2;
    pos[7] = l4 + 8'd3;
    pos[8] = l4 + 8'd6;
    pos[9] = l4 + 8'd8;
    pos_en = {~set_udp[s] & set_csum[s][1],
              ~set_udp[s],
              ~set_udp[s] | set_csum[s][1],
              1'b1,
              set_v4[s] & set_csum[s][2],
              set_v4[s],
              1'b1, 1'b1, 1'b1, 1'b1};
    for (int e = 0; e < 7; e++) begin
      pos_val[e] = set_val[s][e];
    end
    pos_val[7] = set_udp[s] ? set_ics[s] : set_val[s][7];
    pos_val[8] = set_val[s][8];
    pos_val[9] = set_ics[s];

    hdr_row = t_data;
    for (int i = 0; i < 32; i++) begin
      for (int e = 0; e < 10; e++) begin
        if (pos_en[e] && pos[e] == {d_q.row, 5'(i)}) begin
          if (e != 8) begin
            hdr_row[16*i +: 8] = pos_val[e][15:8];
          end
          hdr_row[16*i+8 +: 8] = pos_val[e][7:0];
        end
      end
    end

    tmpl_err = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (!(^{t_data[32*i +: 32], t_par[i]})) begin
        tmpl_err = 1'b1;
      end
    end
    tmpl_err = tmpl_err & d_q.tmpl;
  end

  // W stage registers

  logic seg_tmpl_err;
  logic sp_tmpl_bad;
  logic w_gclk;

  gso_icg u_icg_w (
    .clk     (clk),
    .en      ((adv & d_q.tmpl) | ~rst_n),
    .test_en (scan_en),
    .gclk    (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    w_hdr <= hdr_row;
  end

  logic seg_err_now;
  logic sticky_now;
  logic seg_bad_q;
  logic seg_rec_q;
  logic seg_bad_now;
  logic seg_rec_now;

  assign sticky_now  = d_q.first ? 1'b0 : sp_tmpl_bad;
  assign seg_err_now = (d_q.start ? 1'b0 : seg_tmpl_err) | tmpl_err;
  assign seg_rec_now = d_q.start ? set_recerr[d_q.set] : seg_rec_q;
  assign seg_bad_now = (d_q.start ? set_bad[d_q.set] : seg_bad_q) | seg_rec_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid      <= 1'b0;
      w_hb         <= '0;
      w_keep       <= '0;
      w_last       <= 1'b0;
      w_poison     <= 1'b0;
      w_bank_row   <= 1'b0;
      seg_tmpl_err <= 1'b0;
      seg_bad_q    <= 1'b0;
      seg_rec_q    <= 1'b0;
      sp_tmpl_bad  <= 1'b0;
      ev_par_tmpl  <= 1'b0;
      set_done     <= 1'b0;
      set_done_idx <= 1'b0;
    end else begin
      ev_par_tmpl <= 1'b0;
      set_done    <= 1'b0;
      if (adv) begin
        w_valid    <= d_q.valid;
        w_hb       <= d_q.hb;
        w_keep     <= d_q.keep;
        w_last     <= d_q.last;
        w_bank_row <= d_q.bank;
        w_poison   <= d_q.pass ? d_q.base_poison
                    : (d_q.base_poison | seg_bad_now | sticky_now | seg_err_now);
        if (d_q.valid && !d_q.pass) begin
          seg_tmpl_err <= d_q.last ? 1'b0 : seg_err_now;
          seg_bad_q    <= seg_bad_now;
          seg_rec_q    <= seg_rec_now;
          if (tmpl_err) begin
            sp_tmpl_bad <= 1'b1;
          end else if (d_q.first) begin
            sp_tmpl_bad <= 1'b0;
          end
          if (d_q.last) begin
            ev_par_tmpl <= seg_err_now | seg_rec_now;
          end
        end
        if (d_q.valid && d_q.lhr) begin
          set_done     <= 1'b1;
          set_done_idx <= d_q.set;
        end
      end
    end
  end

  assign idle = (q_count == 3'd0) && !p_q.valid && !m_q.valid && !d_q.valid && !w_valid && (e_st == 3'd0)
              && (set_state[0] != SET_INUSE) && (set_state[1] != SET_INUSE);

endmodule
