module gso_ingress #(
  parameter int HDR_BYTES = 192
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          scan_en,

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
  input  logic          al_ready,

  output logic          hd_valid,
  output logic [511:0]  hd_data,
  output logic [63:0]   hd_par,
  output logic [63:0]   hd_err,
  output logic [6:0]    hd_lanes,
  output logic          hd_last,
  output logic          hd_mis,
  output logic          hd_drop,
  output logic [10:0]   hd_idx,
  output logic [13:0]   hd_mss,
  output logic [19:0]   hd_len,
  input  logic          hd_pop,

  output logic          ev_sp_in,
  output logic          ev_par_in,
  output logic          ev_desc_err,
  output logic          idle
);

  localparam logic [1:0] KIND_SEG  = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;
  localparam int         EW        = 1 + 1 + 1 + 11 + 14 + 20 + 64 + 64 + 64 + 512;
  localparam logic [4:0] LONG_ONLY  = 5'd17;
  // every header row beyond three adds a row to a later segment and to a short last segment
  localparam logic [4:0] LONG_OTHER = 5'(12 - 2 * (HDR_BYTES / 64));

  logic in_tready_q;
  logic accept;

  // The port's ready falls at once with the asynchronously asserted reset
  // and rises only once the retimed reset has cleared the logic behind it,
  // while that logic takes beats by the flop alone, so the reset's raw
  // assertion reaches no register.
  assign in_tready = in_tready_q & rst_async_n & rst_n;
  assign accept    = in_tvalid & in_tready_q;

  // lane checks and descriptor

  logic [63:0]  lane_err;
  logic [511:0] kept_data;
  logic [13:0]  desc_mss;
  logic [19:0]  desc_len;
  logic         static_err;

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      lane_err[l]          = in_tkeep[l] & ~(^{in_tdata[8*l +: 8], in_tpar[l]});
      kept_data[8*l +: 8]  = in_tkeep[l] ? in_tdata[8*l +: 8] : 8'd0;
    end
  end

  assign desc_mss   = in_tdesc[13:0];
  assign desc_len   = in_tdesc[33:14];
  assign static_err = (desc_mss < 14'd64) || (desc_mss > 14'd9000)
                   || (desc_len == 20'd0) || (desc_len > 20'(65535 + HDR_BYTES))
                   || (in_tdesc[35:34] == 2'd0) || (in_tdesc[35:34] == 2'd3)
                   || (in_tdesc[36] && !in_tdesc[37])
                   || in_tdesc[39];

  // framing of the super-packet being accepted

  logic        exp_first;
  logic [10:0] idx_q;
  logic [10:0] beats_q;
  logic [19:0] len_q;
  logic [13:0] mss_q;
  logic        sp_drop_q;
  logic        mis_drop_q;
  logic        counted_q;

  logic [10:0] cur_idx;
  logic [10:0] cur_beats;
  logic [19:0] cur_len;
  logic        cur_drop;
  logic [63:0] tail_keep;
  logic        cur_mis;

  assign cur_idx   = exp_first ? 11'd0 : idx_q;
  assign cur_len   = exp_first ? desc_len : len_q;
  assign cur_beats = 11'((21'(cur_len) + 21'd63) >> 6);
  assign cur_drop  = exp_first ? static_err : (sp_drop_q | mis_drop_q);
  assign tail_keep = (cur_len[5:0] == 6'd0) ? '1 : ((64'd1 << cur_len[5:0]) - 64'd1);
  assign cur_mis   = ~cur_drop & (((cur_idx < cur_beats - 11'd1) & in_tlast)
                                | ((cur_idx == cur_beats - 11'd1) & (~in_tlast | (in_tkeep != tail_keep))));

  // walk state of the super-packet being accepted

  logic        wdone_q;
  logic [1:0]  wkind_q;
  logic [16:0] seg_end_q;
  logic        closes_q;
  logic [8:0]  h_q;
  logic [2:0]  gap_q;
  logic [2:0]  settle_q;
  logic [4:0]  open_q;
  logic        seg0_q;
  logic        open_long;
  logic        closing_now;
  logic [10:0] close_idx;
  logic [16:0] seg_end_step;

  assign close_idx    = 11'((seg_end_q - 17'd1) >> 6);
  assign seg_end_step = ((seg_end_q + 17'(mss_q)) >= 17'(len_q)) ? 17'(len_q) : (seg_end_q + 17'(mss_q));
  // the only segment's rows are its beats, while a later or second closed segment adds header rows;
  // a pass-whole frame's rows reach the backlog flag only after its last beat, and it holds a bank
  assign open_long    = (open_q >= LONG_ONLY)
                      | ((open_q >= LONG_OTHER) & ~(seg0_q & (seg_end_q == 17'(len_q))))
                      | (wdone_q & (wkind_q == KIND_PASS));
  assign closing_now  = accept & ~exp_first & wdone_q & (wkind_q == KIND_SEG) & closes_q & (cur_idx == close_idx);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_first  <= 1'b1;
      idx_q      <= '0;
      beats_q    <= '0;
      len_q      <= '0;
      mss_q      <= '0;
      sp_drop_q  <= 1'b0;
      mis_drop_q <= 1'b0;
      counted_q  <= 1'b0;
      wdone_q    <= 1'b0;
      wkind_q    <= KIND_SEG;
      seg_end_q  <= '0;
      closes_q   <= 1'b0;
      h_q        <= '0;
      gap_q      <= '0;
      settle_q   <= '0;
      open_q     <= '0;
      seg0_q     <= 1'b0;
    end else begin
      if (accept) begin
        exp_first <= in_tlast;
        idx_q     <= in_tlast ? 11'd0 : cur_idx + 11'd1;
        if (exp_first) begin
          beats_q   <= cur_beats;
          len_q     <= desc_len;
          mss_q     <= desc_mss;
          sp_drop_q <= static_err;
          wdone_q   <= 1'b0;
          closes_q  <= 1'b0;
        end
        mis_drop_q <= ~in_tlast & (exp_first ? 1'b0 : mis_drop_q) | (cur_mis & ~in_tlast);
      end

      if (accept && exp_first) begin
        counted_q <= static_err | cur_mis;
      end else if ((accept && cur_mis) || (walk_done && walk_kind == KIND_DROP)) begin
        counted_q <= 1'b1;
      end

      if (closing_now) begin
        gap_q <= 3'd4;
      end else if (gap_q != 3'd0) begin
        gap_q <= gap_q - 3'd1;
      end

      // beats since the last closing beat, saturating
      if (accept) begin
        open_q <= closing_now ? 5'd0 : exp_first ? 5'd1 : (open_q + {4'd0, open_q != 5'd31});
        seg0_q <= exp_first | (seg0_q & ~closing_now);
      end

      // the entries of a closing or last beat reach the backlog flag within five cycles
      if (accept && (in_tlast || closing_now) && open_long) begin
        settle_q <= 3'd5;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end

      if (walk_done) begin
        wdone_q   <= 1'b1;
        wkind_q   <= walk_kind;
        h_q       <= walk_h;
        closes_q  <= (walk_kind == KIND_SEG);
        seg_end_q <= ((17'(walk_h) + 17'(mss_q)) >= 17'(len_q)) ? 17'(len_q) : (17'(walk_h) + 17'(mss_q));
      end else if (closes_q && close_idx < idx_q && !exp_first) begin
        if (seg_end_q == 17'(len_q)) begin
          closes_q <= 1'b0;
        end else begin
          seg_end_q <= seg_end_step;
        end
      end
    end
  end

  // events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sp_in    <= 1'b0;
      ev_par_in   <= 1'b0;
      ev_desc_err <= 1'b0;
    end else begin
      ev_sp_in    <= accept & exp_first;
      ev_par_in   <= accept & (|lane_err);
      ev_desc_err <= (accept & exp_first & (static_err | cur_mis))
                   | (~(accept & exp_first) & ~counted_q
                      & ((accept & cur_mis) | (walk_done & (walk_kind == KIND_DROP))));
    end
  end

  // capture for the header window

  assign cap_valid = accept;
  assign cap_first = exp_first;
  assign cap_drop  = exp_first ? static_err : sp_drop_q;
  assign cap_last  = in_tlast;
  assign cap_idx   = cur_idx;
  assign cap_data  = kept_data;
  assign cap_err   = lane_err;
  assign cap_desc  = in_tdesc[38:0];

  // skid queue, head in a fixed register

  logic [EW-1:0] entry_in;
  logic [EW-1:0] q0;
  logic [EW-1:0] q1;
  logic [1:0]    count;
  logic [1:0]    count_next;
  logic          pop;
  logic          en0;
  logic          en1;
  logic          gclk0;
  logic          gclk1;

  assign entry_in = {in_tlast, cur_mis, cur_drop, cur_idx, cur_len,
                     (exp_first ? desc_mss : mss_q), in_tkeep, lane_err, in_tpar, in_tdata};

  assign pop        = hd_pop & (count != 2'd0);
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign en0        = (pop & ((count == 2'd2) | accept)) | (~pop & accept & (count == 2'd0));
  assign en1        = accept & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  gso_icg u_icg_q0 (
    .clk     (clk),
    .en      (en0 | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk0)
  );

  gso_icg u_icg_q1 (
    .clk     (clk),
    .en      (en1 | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    q0 <= (pop && count == 2'd2) ? q1 : entry_in;
  end

  always_ff @(posedge gclk1) begin
    q1 <= entry_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // the keep bits are counted at the head, clear of the port's input budget
  logic [63:0] hd_keep;

  assign hd_valid = (count != 2'd0);
  assign {hd_last, hd_mis, hd_drop, hd_idx, hd_len, hd_mss, hd_keep, hd_err, hd_par, hd_data} = q0;

  always_comb begin
    hd_lanes = '0;
    for (int l = 0; l < 64; l++) begin
      hd_lanes = hd_lanes + {6'd0, hd_keep[l]};
    end
  end

  // acceptance for the next cycle

  logic        first_next;
  logic [10:0] idx_next;
  logic        drop_next;
  logic        wdone_next;
  logic        window_free;
  logic        header_beat;
  logic        early_ok;
  logic        walk_wait;
  logic        pace_ok;
  logic        desc_seen;
  logic        q_earlier;
  logic        hold_first;
  logic        ok_next;
  logic [13:0] mss_next;
  logic [10:0] beats_next;

  assign first_next  = accept ? in_tlast : exp_first;
  assign idx_next    = accept ? (in_tlast ? 11'd0 : cur_idx + 11'd1) : idx_q;
  assign drop_next   = accept ? (cur_drop | (cur_mis & ~in_tlast)) : (sp_drop_q | mis_drop_q);
  assign wdone_next  = wdone_q & ~(accept & exp_first);
  assign mss_next    = (accept & exp_first) ? desc_mss : mss_q;
  assign beats_next  = (accept & exp_first) ? cur_beats : beats_q;
  assign window_free = walk_free & ~(accept & exp_first & ~static_err);
  // before the walk ends, a beat below the least header length holds header bytes and cannot close
  // segment 0 unless it is the last beat, whose segment is then timed from the first beat
  assign header_beat = ({3'd0, idx_next, 6'd0} < 20'(walk_hmin));
  assign early_ok    = ({3'd0, idx_next + 11'd1, 6'd0} < (20'(walk_hmin) + 20'(mss_next)))
                     & (idx_next != beats_next - 11'd1);
  // only the beat that the walk reads next, not the one after it
  assign walk_wait   = ({3'd0, idx_next, 6'd0} < 20'(walk_need));

  // closing beats are spaced so that the ready flag has seen the previous segment's entry
  assign pace_ok     = hdr_ready & ~closing_now & (gap_q == 3'd0)
                     & ((count_next == 2'd0) | ((count_next == 2'd1) & al_ready));

  // A super-packet of at most HDR_BYTES can end in a header beat, and its header must not queue behind the
  // backlog. A first beat not yet offered is held as if it were that short, since its length is not known.
  // Beats of an earlier super-packet that stay in the skid queue have made no entry yet, so its rows are not
  // in the backlog count.
  assign desc_seen  = in_tvalid & exp_first & ~accept;
  assign q_earlier  = (count == 2'd2) | ((count == 2'd1) & ~pop);
  assign hold_first = (backlog | (accept & in_tlast & open_long) | (settle_q != 3'd0) | q_earlier)
                    & ~(desc_seen & (desc_len > 20'(HDR_BYTES)));

  always_comb begin
    if (first_next) begin
      ok_next = window_free & ~hold_first;
    end else if (drop_next) begin
      ok_next = 1'b1;
    end else if (!wdone_next) begin
      ok_next = header_beat | early_ok | walk_wait;
    end else if (wkind_q == KIND_SEG && closes_q) begin
      ok_next = (close_idx >= idx_next)
              & ((close_idx != idx_next) | pace_ok | ({idx_next, 6'd0} < 17'(h_q)));
    end else begin
      ok_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tready_q <= 1'b0;
    end else begin
      in_tready_q <= (count_next != 2'd2) & ok_next;
    end
  end

  assign idle = (count == 2'd0) & exp_first;

endmodule
