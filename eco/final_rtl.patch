--- a/rtl/gso_aligner.sv
+++ b/rtl/gso_aligner.sv
@@ -11,9 +11,10 @@
   input  logic          hd_last,
   input  logic          hd_mis,
   input  logic          hd_drop,
-  input  logic [10:0]   hd_idx,
+  input  logic [13:0]   hd_idx,
   input  logic [13:0]   hd_mss,
   input  logic [19:0]   hd_len,
+  input  logic          hd_jumbo,
   output logic          hd_pop,
   output logic          al_ready,
 
@@ -70,11 +71,12 @@
 
   logic [2:0]  mode;
   logic [13:0] mss;
-  logic [16:0] sp_len;
-  logic [10:0] sp_beats;
+  logic [19:0] sp_len;
+  logic [13:0] sp_beats;
+  logic        jumbo;
   logic [8:0]  hlen;
-  logic [16:0] seg_lo;
-  logic [16:0] seg_end;
+  logic [19:0] seg_lo;
+  logic [19:0] seg_end;
   logic [6:0]  rot;
   logic        bank;
   logic        seg_started;
@@ -106,8 +108,8 @@
 
   // next state
   logic [2:0]  mode_n;
-  logic [16:0] seg_lo_n;
-  logic [16:0] seg_end_n;
+  logic [19:0] seg_lo_n;
+  logic [19:0] seg_end_n;
   logic [6:0]  rot_n;
   logic        bank_n;
   logic        seg_started_n;
@@ -118,13 +120,13 @@
   logic [8:0]  hlen_n;
   logic        take_res;
 
-  logic [16:0] beat_lo;
-  logic [16:0] beat_hi;
+  logic [19:0] beat_lo;
+  logic [19:0] beat_hi;
   logic        closing;
   logic [5:0]  lo_lane;
   logic [5:0]  hi_lane;
   logic        safe;
-  logic [16:0] next_end;
+  logic [19:0] next_end;
   logic [6:0]  next_rot;
 
   function automatic logic [63:0] lane_range(input logic [5:0] lo, input logic [5:0] hi);
@@ -139,9 +141,10 @@
 
   logic [2:0]  b_mode;
   logic [13:0] b_mss;
-  logic [16:0] b_len;
-  logic [10:0] b_beats;
-  logic [16:0] b_seg_lo;
+  logic [19:0] b_len;
+  logic [13:0] b_beats;
+  logic        b_jumbo;
+  logic [19:0] b_seg_lo;
   logic [6:0]  b_rot;
   logic        b_started;
   logic        b_first;
@@ -150,17 +153,20 @@
   logic        b_pfirst;
   logic [2:0]  e_mode;
   logic [8:0]  e_hlen;
-  logic [16:0] e_seg_end;
-  logic [16:0] h_plus_mss;
+  logic [19:0] e_seg_end;
+  logic [19:0] h_plus_mss;
+  logic [7:0]  first_row;
 
   always_comb begin
     if (mode == M_IDLE) begin
       b_mode    = M_PRE;
       b_mss     = hd_mss;
-      b_len     = 17'(hd_len);
-      b_beats   = 11'((21'(hd_len) + 21'd63) >> 6);
+      b_len     = hd_len;
+      b_beats   = 14'((21'(hd_len) + 21'd63) >> 6);
+      b_jumbo   = hd_jumbo;
       b_seg_lo  = '0;
-      b_rot     = 7'd64;
+      // a flagged super-packet turns 8 lanes further, the length of the removed hop-by-hop header
+      b_rot     = hd_jumbo ? 7'd8 : 7'd64;
       b_started = 1'b0;
       b_first   = 1'b1;
       b_flush   = 1'b0;
@@ -171,6 +177,7 @@
       b_mss     = mss;
       b_len     = sp_len;
       b_beats   = sp_beats;
+      b_jumbo   = jumbo;
       b_seg_lo  = seg_lo;
       b_rot     = rot;
       b_started = seg_started;
@@ -179,35 +186,37 @@
       b_prows   = piece_rows;
       b_pfirst  = piece_first;
     end
-    h_plus_mss = 17'(res_h) + 17'(b_mss);
+    h_plus_mss = 20'(res_h) + 20'(b_mss);
+    // segment 0 of a flagged super-packet starts at row -1, which bytes 0 to 7 complete
+    first_row  = b_jumbo ? 8'hFF : 8'd0;
     take_res   = 1'b0;
     e_mode     = b_mode;
     e_hlen     = hlen;
     e_seg_end  = seg_end;
     if (hd_valid && !hd_drop && b_mode == M_PRE && res_valid) begin
       take_res  = 1'b1;
-      e_hlen    = res_h;
+      e_hlen    = res_h - {5'd0, b_jumbo, 3'd0};
       e_seg_end = (h_plus_mss >= b_len) ? b_len : h_plus_mss;
       e_mode    = (res_kind == KIND_SEG) ? M_SEG : (res_kind == KIND_PASS) ? M_PASS : M_DROP;
     end
   end
 
   assign beat_lo  = {hd_idx, 6'd0};
-  assign beat_hi  = beat_lo + 17'd64;
+  assign beat_hi  = beat_lo + 20'd64;
   assign closing  = (e_seg_end <= beat_hi);
   assign lo_lane  = (b_seg_lo > beat_lo) ? 6'(b_seg_lo - beat_lo) : 6'd0;
-  assign hi_lane  = closing ? 6'(e_seg_end - beat_lo - 17'd1) : 6'(hd_lanes - 7'd1);
+  assign hi_lane  = closing ? 6'(e_seg_end - beat_lo - 20'd1) : 6'(hd_lanes - 7'd1);
   // same rule as the ingress, so a beat that could close segment 0 waits for the walk result
-  assign safe     = (({hd_idx + 11'd1, 6'd0} < (17'(walk_hmin) + 17'(b_mss))) | (beat_lo < 17'(walk_hmin)))
-                  & (hd_idx != b_beats - 11'd1) & ~hd_last & ~hd_mis;
-  assign next_end = ((e_seg_end + 17'(b_mss)) >= b_len) ? b_len : (e_seg_end + 17'(b_mss));
+  assign safe     = (({hd_idx + 14'd1, 6'd0} < (20'(walk_hmin) + 20'(b_mss))) | (beat_lo < 20'(walk_hmin)))
+                  & (hd_idx != b_beats - 14'd1) & ~hd_last & ~hd_mis;
+  assign next_end = ((e_seg_end + 20'(b_mss)) >= b_len) ? b_len : (e_seg_end + 20'(b_mss));
   assign next_rot = (6'(b_rot[5:0] + b_mss[5:0]) == 6'd0) ? 7'd64 : {1'b0, 6'(b_rot[5:0] + b_mss[5:0])};
 
   logic [6:0] seg_lanes;
   logic       seg_last;
   logic       seg_done_beat;
 
-  assign seg_lanes     = {1'b0, 6'(e_seg_end - 17'd1 - 17'(b_rot[5:0]))} + 7'd1;
+  assign seg_lanes     = {1'b0, 6'(e_seg_end - 20'd1 - 20'(b_rot[5:0]))} + 7'd1;
   assign seg_last      = (e_seg_end == b_len);
   assign seg_done_beat = seg_last | (e_seg_end >= beat_hi);
 
@@ -250,8 +259,8 @@
           if (safe) begin
             st_valid      = 1'b1;
             st_new        = ~b_started;
+            st_init_row   = first_row;
             st_vmask      = lane_range(6'd0, 6'(hd_lanes - 7'd1));
-            st_rot        = 7'd64;
             seg_started_n = 1'b1;
             piece_rows_n  = b_prows + 9'd1;
             pop           = 1'b1;
@@ -289,7 +298,7 @@
           end else begin
             st_valid      = 1'b1;
             st_new        = ~b_started;
-            st_init_row   = b_first ? 8'd0
+            st_init_row   = b_first ? first_row
                           : 8'(e_hlen[8:6]) - ((lo_lane >= b_rot[5:0] && b_rot != 7'd64) ? 8'd1 : 8'd0);
             st_vmask      = lane_range(lo_lane, hi_lane);
             seg_started_n = 1'b1;
@@ -391,6 +400,7 @@
       mss           <= '0;
       sp_len        <= '0;
       sp_beats      <= '0;
+      jumbo         <= 1'b0;
       hlen          <= '0;
       seg_lo        <= '0;
       seg_end       <= '0;
@@ -415,8 +425,9 @@
       hlen          <= hlen_n;
       if (hd_valid && !hd_drop && mode == M_IDLE) begin
         mss      <= hd_mss;
-        sp_len   <= 17'(hd_len);
-        sp_beats <= 11'((21'(hd_len) + 21'd63) >> 6);
+        sp_len   <= hd_len;
+        sp_beats <= 14'((21'(hd_len) + 21'd63) >> 6);
+        jumbo    <= hd_jumbo;
       end
     end
   end
--- a/rtl/gso_ingress.sv
+++ b/rtl/gso_ingress.sv
@@ -18,10 +18,11 @@
   output logic          cap_first,
   output logic          cap_drop,
   output logic          cap_last,
-  output logic [10:0]   cap_idx,
+  output logic [13:0]   cap_idx,
   output logic [511:0]  cap_data,
   output logic [63:0]   cap_err,
   output logic [38:0]   cap_desc,
+  output logic          cap_jumbo,
 
   input  logic          walk_free,
   input  logic [9:0]    walk_need,
@@ -42,9 +43,10 @@
   output logic          hd_last,
   output logic          hd_mis,
   output logic          hd_drop,
-  output logic [10:0]   hd_idx,
+  output logic [13:0]   hd_idx,
   output logic [13:0]   hd_mss,
   output logic [19:0]   hd_len,
+  output logic          hd_jumbo,
   input  logic          hd_pop,
 
   output logic          ev_sp_in,
@@ -56,7 +58,7 @@
   localparam logic [1:0] KIND_SEG  = 2'd0;
   localparam logic [1:0] KIND_PASS = 2'd1;
   localparam logic [1:0] KIND_DROP = 2'd2;
-  localparam int         EW        = 1 + 1 + 1 + 11 + 14 + 20 + 64 + 64 + 64 + 512;
+  localparam int         EW        = 1 + 1 + 1 + 1 + 14 + 14 + 20 + 64 + 64 + 64 + 512;
   localparam logic [4:0] LONG_ONLY  = 5'd17;
   // every header row beyond three adds a row to a later segment and to a short last segment
   localparam logic [4:0] LONG_OTHER = 5'(12 - 2 * (HDR_BYTES / 64));
@@ -77,6 +79,7 @@
   logic [511:0] kept_data;
   logic [13:0]  desc_mss;
   logic [19:0]  desc_len;
+  logic         desc_jumbo;
   logic         static_err;
 
   always_comb begin
@@ -88,43 +91,52 @@
 
   assign desc_mss   = in_tdesc[13:0];
   assign desc_len   = in_tdesc[33:14];
+  assign desc_jumbo = in_tdesc[39];
   assign static_err = (desc_mss < 14'd64) || (desc_mss > 14'd9000)
-                   || (desc_len == 20'd0) || (desc_len > 20'(65535 + HDR_BYTES))
+                   || (desc_len == 20'd0) || (desc_len > 20'(524288 + HDR_BYTES))
+                   || ((desc_len > 20'(65535 + HDR_BYTES)) && !desc_jumbo)
                    || (in_tdesc[35:34] == 2'd0) || (in_tdesc[35:34] == 2'd3)
-                   || (in_tdesc[36] && !in_tdesc[37])
-                   || in_tdesc[39];
+                   || (in_tdesc[36] && !in_tdesc[37]);
 
   // framing of the super-packet being accepted
 
   logic        exp_first;
-  logic [10:0] idx_q;
-  logic [10:0] beats_q;
+  logic [13:0] idx_q;
+  logic [13:0] beats_q;
   logic [19:0] len_q;
   logic [13:0] mss_q;
   logic        sp_drop_q;
   logic        mis_drop_q;
   logic        counted_q;
 
-  logic [10:0] cur_idx;
-  logic [10:0] cur_beats;
+  logic [13:0] cur_idx;
+  logic [13:0] cur_beats;
   logic [19:0] cur_len;
   logic        cur_drop;
   logic [63:0] tail_keep;
   logic        cur_mis;
 
-  assign cur_idx   = exp_first ? 11'd0 : idx_q;
+  assign cur_idx   = exp_first ? 14'd0 : idx_q;
   assign cur_len   = exp_first ? desc_len : len_q;
-  assign cur_beats = 11'((21'(cur_len) + 21'd63) >> 6);
+  assign cur_beats = 14'((21'(cur_len) + 21'd63) >> 6);
   assign cur_drop  = exp_first ? static_err : (sp_drop_q | mis_drop_q);
   assign tail_keep = (cur_len[5:0] == 6'd0) ? '1 : ((64'd1 << cur_len[5:0]) - 64'd1);
-  assign cur_mis   = ~cur_drop & (((cur_idx < cur_beats - 11'd1) & in_tlast)
-                                | ((cur_idx == cur_beats - 11'd1) & (~in_tlast | (in_tkeep != tail_keep))));
+
+  // The first beat is beat 0, so its checks compare the length alone, and later beats take the count stored with
+  // the first. This keeps the beat count's adder off the paths from the descriptor pins.
+  logic first_mis;
+  logic later_mis;
+
+  assign first_mis = ((desc_len > 20'd64) & in_tlast) | ((desc_len <= 20'd64) & (~in_tlast | (in_tkeep != tail_keep)));
+  assign later_mis = ((idx_q < beats_q - 14'd1) & in_tlast)
+                   | ((idx_q == beats_q - 14'd1) & (~in_tlast | (in_tkeep != tail_keep)));
+  assign cur_mis   = ~cur_drop & (exp_first ? first_mis : later_mis);
 
   // walk state of the super-packet being accepted
 
   logic        wdone_q;
   logic [1:0]  wkind_q;
-  logic [16:0] seg_end_q;
+  logic [19:0] seg_end_q;
   logic        closes_q;
   logic [8:0]  h_q;
   logic [2:0]  gap_q;
@@ -133,15 +145,15 @@
   logic        seg0_q;
   logic        open_long;
   logic        closing_now;
-  logic [10:0] close_idx;
-  logic [16:0] seg_end_step;
+  logic [13:0] close_idx;
+  logic [19:0] seg_end_step;
 
-  assign close_idx    = 11'((seg_end_q - 17'd1) >> 6);
-  assign seg_end_step = ((seg_end_q + 17'(mss_q)) >= 17'(len_q)) ? 17'(len_q) : (seg_end_q + 17'(mss_q));
+  assign close_idx    = 14'((seg_end_q - 20'd1) >> 6);
+  assign seg_end_step = ((seg_end_q + 20'(mss_q)) >= len_q) ? len_q : (seg_end_q + 20'(mss_q));
   // the only segment's rows are its beats, while a later or second closed segment adds header rows;
   // a pass-whole frame's rows reach the backlog flag only after its last beat, and it holds a bank
   assign open_long    = (open_q >= LONG_ONLY)
-                      | ((open_q >= LONG_OTHER) & ~(seg0_q & (seg_end_q == 17'(len_q))))
+                      | ((open_q >= LONG_OTHER) & ~(seg0_q & (seg_end_q == len_q)))
                       | (wdone_q & (wkind_q == KIND_PASS));
   assign closing_now  = accept & ~exp_first & wdone_q & (wkind_q == KIND_SEG) & closes_q & (cur_idx == close_idx);
 
@@ -167,7 +179,7 @@
     end else begin
       if (accept) begin
         exp_first <= in_tlast;
-        idx_q     <= in_tlast ? 11'd0 : cur_idx + 11'd1;
+        idx_q     <= in_tlast ? 14'd0 : cur_idx + 14'd1;
         if (exp_first) begin
           beats_q   <= cur_beats;
           len_q     <= desc_len;
@@ -209,9 +221,9 @@
         wkind_q   <= walk_kind;
         h_q       <= walk_h;
         closes_q  <= (walk_kind == KIND_SEG);
-        seg_end_q <= ((17'(walk_h) + 17'(mss_q)) >= 17'(len_q)) ? 17'(len_q) : (17'(walk_h) + 17'(mss_q));
+        seg_end_q <= ((20'(walk_h) + 20'(mss_q)) >= len_q) ? len_q : (20'(walk_h) + 20'(mss_q));
       end else if (closes_q && close_idx < idx_q && !exp_first) begin
-        if (seg_end_q == 17'(len_q)) begin
+        if (seg_end_q == len_q) begin
           closes_q <= 1'b0;
         end else begin
           seg_end_q <= seg_end_step;
@@ -246,6 +258,7 @@
   assign cap_data  = kept_data;
   assign cap_err   = lane_err;
   assign cap_desc  = in_tdesc[38:0];
+  assign cap_jumbo = desc_jumbo;
 
   // skid queue, head in a fixed register
 
@@ -260,7 +273,8 @@
   logic          gclk0;
   logic          gclk1;
 
-  assign entry_in = {in_tlast, cur_mis, cur_drop, cur_idx, cur_len,
+  // the aligner reads the flag with the first beat only
+  assign entry_in = {in_tlast, cur_mis, cur_drop, exp_first & desc_jumbo, cur_idx, cur_len,
                      (exp_first ? desc_mss : mss_q), in_tkeep, lane_err, in_tpar, in_tdata};
 
   assign pop        = hd_pop & (count != 2'd0);
@@ -302,7 +316,7 @@
   logic [63:0] hd_keep;
 
   assign hd_valid = (count != 2'd0);
-  assign {hd_last, hd_mis, hd_drop, hd_idx, hd_len, hd_mss, hd_keep, hd_err, hd_par, hd_data} = q0;
+  assign {hd_last, hd_mis, hd_drop, hd_jumbo, hd_idx, hd_len, hd_mss, hd_keep, hd_err, hd_par, hd_data} = q0;
 
   always_comb begin
     hd_lanes = '0;
@@ -313,70 +327,76 @@
 
   // acceptance for the next cycle
 
-  logic        first_next;
-  logic [10:0] idx_next;
-  logic        drop_next;
-  logic        wdone_next;
-  logic        window_free;
-  logic        header_beat;
-  logic        early_ok;
-  logic        walk_wait;
-  logic        pace_ok;
-  logic        desc_seen;
-  logic        q_earlier;
-  logic        hold_first;
-  logic        ok_next;
-  logic [13:0] mss_next;
-  logic [10:0] beats_next;
-
-  assign first_next  = accept ? in_tlast : exp_first;
-  assign idx_next    = accept ? (in_tlast ? 11'd0 : cur_idx + 11'd1) : idx_q;
-  assign drop_next   = accept ? (cur_drop | (cur_mis & ~in_tlast)) : (sp_drop_q | mis_drop_q);
-  assign wdone_next  = wdone_q & ~(accept & exp_first);
-  assign mss_next    = (accept & exp_first) ? desc_mss : mss_q;
-  assign beats_next  = (accept & exp_first) ? cur_beats : beats_q;
-  assign window_free = walk_free & ~(accept & exp_first & ~static_err);
-  // before the walk ends, a beat below the least header length holds header bytes and cannot close
-  // segment 0 unless it is the last beat, whose segment is then timed from the first beat
-  assign header_beat = ({3'd0, idx_next, 6'd0} < 20'(walk_hmin));
-  assign early_ok    = ({3'd0, idx_next + 11'd1, 6'd0} < (20'(walk_hmin) + 20'(mss_next)))
-                     & (idx_next != beats_next - 11'd1);
-  // only the beat that the walk reads next, not the one after it
-  assign walk_wait   = ({3'd0, idx_next, 6'd0} < 20'(walk_need));
-
-  // closing beats are spaced so that the ready flag has seen the previous segment's entry
-  assign pace_ok     = hdr_ready & ~closing_now & (gap_q == 3'd0)
-                     & ((count_next == 2'd0) | ((count_next == 2'd1) & al_ready));
+  // The ready flop's input is worked out both for a beat taken in this cycle and for none, and the port's valid
+  // only selects between the two. With 14-bit beat indices the valid otherwise led through the index compares.
+  function automatic logic ready_for(input logic first_n, input logic [13:0] idx_n, input logic last_n,
+                                     input logic drop_n, input logic wdone_n, input logic [13:0] mss_n,
+                                     input logic window_free_n, input logic hold_n, input logic closing_n,
+                                     input logic [1:0] count_n);
+    logic header_beat;
+    logic early_ok;
+    logic walk_wait;
+    logic pace_ok;
+    logic ok;
+
+    // before the walk ends, a beat below the least header length holds header bytes and cannot close
+    // segment 0 unless it is the last beat, whose segment is then timed from the first beat
+    header_beat = ({idx_n, 6'd0} < 20'(walk_hmin));
+    early_ok    = ({idx_n + 14'd1, 6'd0} < (20'(walk_hmin) + 20'(mss_n))) & ~last_n;
+    // only the beat that the walk reads next, not the one after it
+    walk_wait   = ({idx_n, 6'd0} < 20'(walk_need));
+
+    // closing beats are spaced so that the ready flag has seen the previous segment's entry
+    pace_ok     = hdr_ready & ~closing_n & (gap_q == 3'd0) & ((count_n == 2'd0) | ((count_n == 2'd1) & al_ready));
+
+    if (first_n) begin
+      ok = window_free_n & ~hold_n;
+    end else if (drop_n) begin
+      ok = 1'b1;
+    end else if (!wdone_n) begin
+      ok = header_beat | early_ok | walk_wait;
+    end else if (wkind_q == KIND_SEG && closes_q) begin
+      ok = (close_idx >= idx_n) & ((close_idx != idx_n) | pace_ok | ({idx_n, 6'd0} < 20'(h_q)));
+    end else begin
+      ok = 1'b1;
+    end
+    return (count_n != 2'd2) & ok;
+  endfunction
 
   // A super-packet of at most HDR_BYTES can end in a header beat, and its header must not queue behind the
   // backlog. A first beat not yet offered is held as if it were that short, since its length is not known.
   // Beats of an earlier super-packet that stay in the skid queue have made no entry yet, so its rows are not
   // in the backlog count.
-  assign desc_seen  = in_tvalid & exp_first & ~accept;
-  assign q_earlier  = (count == 2'd2) | ((count == 2'd1) & ~pop);
-  assign hold_first = (backlog | (accept & in_tlast & open_long) | (settle_q != 3'd0) | q_earlier)
-                    & ~(desc_seen & (desc_len > 20'(HDR_BYTES)));
+  logic        q_earlier;
+  logic        hold_idle;
+  logic        hold_taken;
+  logic        ready_idle;
+  logic        ready_taken;
+  logic [13:0] idx_taken;
+  logic        last_taken;
 
-  always_comb begin
-    if (first_next) begin
-      ok_next = window_free & ~hold_first;
-    end else if (drop_next) begin
-      ok_next = 1'b1;
-    end else if (!wdone_next) begin
-      ok_next = header_beat | early_ok | walk_wait;
-    end else if (wkind_q == KIND_SEG && closes_q) begin
-      ok_next = (close_idx >= idx_next)
-              & ((close_idx != idx_next) | pace_ok | ({idx_next, 6'd0} < 17'(h_q)));
-    end else begin
-      ok_next = 1'b1;
-    end
-  end
+  assign q_earlier  = (count == 2'd2) | ((count == 2'd1) & ~pop);
+  assign hold_idle  = (backlog | (settle_q != 3'd0) | q_earlier)
+                    & ~(in_tvalid & exp_first & (desc_len > 20'(HDR_BYTES)));
+  assign hold_taken = backlog | (in_tlast & open_long) | (settle_q != 3'd0) | q_earlier;
+
+  // a first beat taken makes beat 1 next, the last by count when the length is 65 to 128 bytes
+  assign idx_taken  = in_tlast ? 14'd0 : exp_first ? 14'd1 : idx_q + 14'd1;
+  assign last_taken = exp_first ? ((desc_len > 20'd64) & (desc_len <= 20'd128)) : (idx_q + 14'd1 == beats_q - 14'd1);
+
+  assign ready_idle  = ready_for(exp_first, idx_q, idx_q == beats_q - 14'd1, sp_drop_q | mis_drop_q, wdone_q, mss_q,
+                                 walk_free, hold_idle, 1'b0, count - {1'b0, pop});
+  assign ready_taken = ready_for(in_tlast, idx_taken, last_taken, cur_drop | (cur_mis & ~in_tlast),
+                                 wdone_q & ~exp_first, exp_first ? desc_mss : mss_q,
+                                 walk_free & ~(exp_first & ~static_err), hold_taken,
+                                 ~exp_first & wdone_q & (wkind_q == KIND_SEG) & closes_q & (idx_q == close_idx),
+                                 count + 2'd1 - {1'b0, pop});
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_tready_q <= 1'b0;
     end else begin
-      in_tready_q <= (count_next != 2'd2) & ok_next;
+      in_tready_q <= accept ? ready_taken : ready_idle;
     end
   end
 
--- a/rtl/gso_segmenter.sv
+++ b/rtl/gso_segmenter.sv
@@ -21,7 +21,7 @@
   input  logic [7:0]    rec_b12,
   input  logic [7:0]    rec_b13,
   input  logic [13:0]   rec_mss,
-  input  logic [16:0]   rec_pay,
+  input  logic [19:0]   rec_pay,
   input  logic [23:0]   rec_flags,
   input  logic [15:0]   rec_sa,
   input  logic [15:0]   rec_sb,
@@ -78,8 +78,8 @@
 
   localparam int HR = HDR_BYTES / 64;
 
-  // segment index width: the base length limit allows at most 1,028 segments (HDR_BYTES 320, H 112, mss 64)
-  localparam int KW = 11;
+  // segment index width: a flagged super-packet makes at most 8,195 segments (HDR_BYTES 320, H 152, mss 64)
+  localparam int KW = 14;
 
   localparam logic [1:0] ENT_SEG   = 2'd0;
   localparam logic [1:0] ENT_PIECE = 2'd1;
@@ -187,7 +187,7 @@
   logic [2:0]  e_st;
   logic        e_set;
   logic [KW-1:0] e_k;
-  logic [16:0] e_rem;
+  logic [19:0] e_rem;
   logic [31:0] e_seq;
   logic [15:0] e_id;
   logic [2:0]  e_tag;
@@ -277,7 +277,7 @@
           set_wp <= ~set_wp;
           e_seq  <= e_seq + {18'd0, rec_mss};
           e_id   <= e_id + 16'd1;
-          e_rem  <= e_rem - 17'(e_p);
+          e_rem  <= e_rem - 20'(e_p);
           if (e_last) begin
             e_k      <= '0;
             e_tag    <= e_tag + 3'd1;
@@ -318,8 +318,8 @@
   always_ff @(posedge clk) begin
     case (e_st)
       3'd1: begin
-        e_p    <= (e_rem <= 17'(rec_mss)) ? 14'(e_rem) : rec_mss;
-        e_last <= (e_rem <= 17'(rec_mss));
+        e_p    <= (e_rem <= 20'(rec_mss)) ? 14'(e_rem) : rec_mss;
+        e_last <= (e_rem <= 20'(rec_mss));
       end
       3'd2: begin
         e_oip6  <= c_o6 + 16'(e_p);
--- a/rtl/gso_walker.sv
+++ b/rtl/gso_walker.sv
@@ -10,10 +10,11 @@
   input  logic          cap_first,
   input  logic          cap_drop,
   input  logic          cap_last,
-  input  logic [10:0]   cap_idx,
+  input  logic [13:0]   cap_idx,
   input  logic [511:0]  cap_data,
   input  logic [63:0]   cap_err,
   input  logic [38:0]   cap_desc,
+  input  logic          cap_jumbo,
 
   input  logic          cfg_pass_all,
   input  logic [23:0]   cfg_tcp_flags,
@@ -58,7 +59,7 @@
   output logic [7:0]    rec_b12,
   output logic [7:0]    rec_b13,
   output logic [13:0]   rec_mss,
-  output logic [16:0]   rec_pay,
+  output logic [19:0]   rec_pay,
   output logic [23:0]   rec_flags,
   output logic [15:0]   rec_sa,
   output logic [15:0]   rec_sb,
@@ -80,7 +81,7 @@
   localparam int NSLOT = 64 / HR;
   localparam int DEPTH = HDR_BYTES / 16;
   localparam int SB    = $clog2(HW);
-  localparam int RECW  = 271;
+  localparam int RECW  = 274;
 
   localparam logic [1:0] KIND_SEG  = 2'd0;
   localparam logic [1:0] KIND_PASS = 2'd1;
@@ -133,7 +134,7 @@
     logic [63:0]  row_err;
 
     assign row_en = cap_valid & ~cap_drop & (cap_first ? (state == W_IDLE) && (r == 0)
-                                                       : (state != W_IDLE) && (cap_idx == 11'(r)));
+                                                       : (state != W_IDLE) && (cap_idx == 14'(r)));
 
     gso_icg u_icg (
       .clk     (clk),
@@ -159,6 +160,7 @@
   logic [2:0]  sp_csum;
   logic        sp_pass_all;
   logic [23:0] sp_flags;
+  logic        sp_jumbo;
 
   always_ff @(posedge clk) begin
     if (sp_take) begin
@@ -168,6 +170,7 @@
       sp_csum     <= {cap_desc[38], cap_desc[37], cap_desc[36]};
       sp_pass_all <= cfg_pass_all;
       sp_flags    <= cfg_tcp_flags;
+      sp_jumbo    <= cap_jumbo;
     end
   end
 
@@ -179,8 +182,8 @@
       rows_cap  <= 3'd1;
       last_seen <= cap_last;
     end else if (cap_valid && !cap_drop && !cap_first && state != W_IDLE) begin
-      if (cap_idx < 11'(HR)) begin
-        rows_cap <= 3'(cap_idx + 11'd1);
+      if (cap_idx < 14'(HR)) begin
+        rows_cap <= 3'(cap_idx + 14'd1);
       end
       if (cap_last) begin
         last_seen <= 1'b1;
@@ -201,6 +204,9 @@
   logic [9:0]          have_end;
   logic                avail;
   logic [7:0]          rd [14];
+  logic [7:0]          rdj [8];
+  logic [63:0]         read_hbh;
+  logic [7:0]          hbh_mask;
 
   always_comb begin
     for (int r = 0; r < HR; r++) begin
@@ -210,6 +216,7 @@
       shift[s+1] = off[SB-s] ? (shift[s] >> (16 << (SB - 1 - s))) : shift[s];
     end
     read_bytes = shift[SB][111:0];
+    read_hbh   = shift[SB][383:320];
   end
 
   // bytes of the header that its decode reads, all of them inside the shortest legal header of the type
@@ -223,9 +230,12 @@
     endcase
   endfunction
 
-  logic [3:0] read_len;
+  logic       hbh_step;
+  logic [5:0] read_len;
 
-  assign read_len = used_bytes(htype);
+  // with the flag set, the inner IPv6 step also reads and decodes the hop-by-hop header at J, 40 bytes on
+  assign hbh_step = sp_jumbo && (htype == T_IP6_I);
+  assign read_len = hbh_step ? 6'd48 : 6'(used_bytes(htype));
 
   assign need_end = ((10'(off) + 10'(read_len)) > 10'(HDR_BYTES)) ? 10'(HDR_BYTES) : (10'(off) + 10'(read_len));
   assign have_end = {1'b0, rows_cap, 6'd0};
@@ -235,6 +245,9 @@
     for (int k = 0; k < 14; k++) begin
       read_mask[k] = ~last_seen | ((10'(off) + 10'(k)) < have_end);
     end
+    for (int k = 0; k < 8; k++) begin
+      hbh_mask[k] = ~last_seen | ((10'(off) + 10'(40 + k)) < have_end);
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -242,6 +255,9 @@
       for (int k = 0; k < 14; k++) begin
         rd[k] <= read_mask[k] ? read_bytes[8*k +: 8] : 8'd0;
       end
+      for (int k = 0; k < 8; k++) begin
+        rdj[k] <= hbh_mask[k] ? read_hbh[8*k +: 8] : 8'd0;
+      end
     end
   end
 
@@ -259,6 +275,12 @@
   logic [15:0] ethertype;
   logic [7:0]  next_header;
   logic        outer_side;
+  logic [19:0] jexp;
+  logic        jbad;
+
+  // the header at J holds the Jumbo Payload option alone, and its length is above 65,535
+  assign jbad = ({rdj[1], rdj[2], rdj[3]} != 24'h00C204) || ({rdj[4], rdj[5], rdj[6], rdj[7]} != {12'd0, jexp})
+              || (jexp[19:16] == 4'd0);
 
   always_comb begin
     hlen       = 12'd0;
@@ -285,14 +307,19 @@
         end else if (ethertype == 16'h86DD) begin
           ntype = outer_side ? T_IP6_O : T_IP6_I;
         end else if (ethertype == 16'h0800 && !outer_side) begin
-          ntype = T_IP4_I;
+          ntype   = T_IP4_I;
+          problem = sp_jumbo;
         end else begin
           problem = 1'b1;
         end
       end
 
       T_IP6_O, T_IP6_I, T_EXT_O, T_EXT_I: begin
-        if (htype == T_IP6_O || htype == T_IP6_I) begin
+        if (hbh_step) begin
+          hlen        = 12'd48;
+          next_header = rdj[0];
+          problem     = ({rd[4], rd[5], rd[6]} != 24'd0) || jbad;
+        end else if (htype == T_IP6_O || htype == T_IP6_I) begin
           hlen        = 12'd40;
           next_header = rd[6];
         end else begin
@@ -361,6 +388,7 @@
       default: begin
         hlen      = 12'd8;
         final_hdr = 1'b1;
+        problem   = sp_jumbo;
       end
     endcase
 
@@ -384,24 +412,38 @@
   logic [31:0] f_seq;
   logic [7:0]  f_b12;
   logic [7:0]  f_b13;
+  logic [7:0]  f_jnh;
   logic [1:0]  f_kind;
 
   logic        dec_stop;
   logic [1:0]  dec_kind;
+  logic [1:0]  pass_kind;
+  logic        too_deep;
+  logic        jseen;
+  logic [8:0]  soff;
+
+  // a flagged super-packet is stored rotated from its first beat, so it cannot pass whole
+  assign pass_kind = sp_jumbo ? KIND_DROP : KIND_PASS;
+
+  // offset of the current header in the segment, which lacks the hop-by-hop header at J
+  assign soff = off - {5'd0, jseen, 3'd0};
+
+  // the hop-by-hop header counts as a header of its own
+  assign too_deep = (depth == 5'(DEPTH)) || (hbh_step && depth == 5'(DEPTH - 1));
 
   always_comb begin
     dec_stop = 1'b1;
-    dec_kind = KIND_PASS;
-    if (depth == 5'(DEPTH)) begin
-      dec_kind = KIND_PASS;
+    dec_kind = pass_kind;
+    if (too_deep) begin
+      dec_kind = pass_kind;
     end else if (out_of_bounds) begin
-      dec_kind = KIND_PASS;
+      dec_kind = pass_kind;
     end else if (jumbo) begin
       dec_kind = KIND_DROP;
     end else if (problem) begin
-      dec_kind = KIND_PASS;
+      dec_kind = pass_kind;
     end else if (final_hdr) begin
-      dec_kind = sp_pass_all ? KIND_PASS : KIND_SEG;
+      dec_kind = sp_pass_all ? pass_kind : KIND_SEG;
     end else begin
       dec_stop = 1'b0;
     end
@@ -424,7 +466,7 @@
       f_seq   <= '0;
       f_b12   <= '0;
       f_b13   <= '0;
-    end else if (state == W_DEC && depth != 5'(DEPTH) && !out_of_bounds && !jumbo && !problem) begin
+    end else if (state == W_DEC && !too_deep && !out_of_bounds && !jumbo && !problem) begin
       case (htype)
         T_IP6_O: begin
           f_o6   <= off;
@@ -449,14 +491,15 @@
           f_ip  <= off;
           f_v4  <= 1'b0;
           f_din <= off[8:1] + 8'd12;
+          f_jnh <= rdj[0];
         end
         T_EXT_I: begin
           if (routed) begin
-            f_din <= off[8:1] + 8'd4;
+            f_din <= soff[8:1] + 8'd4;
           end
         end
         T_TCP: begin
-          f_l4  <= off;
+          f_l4  <= soff;
           f_udp <= 1'b0;
           f_seq <= {rd[4], rd[5], rd[6], rd[7]};
           f_b12 <= rd[12];
@@ -464,7 +507,7 @@
           f_h   <= hend[8:0];
         end
         T_UDP_I: begin
-          f_l4  <= off;
+          f_l4  <= soff;
           f_udp <= 1'b1;
           f_h   <= hend[8:0];
         end
@@ -474,6 +517,21 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (sp_take) begin
+      jseen <= 1'b0;
+    end else if (state == W_DEC && hbh_step) begin
+      jseen <= 1'b1;
+    end
+  end
+
+  // the expected Jumbo Payload Length, formed while the inner IPv6 header is read, outside the loop of the walk
+  always_ff @(posedge clk) begin
+    if (state == W_READ && hbh_step) begin
+      jexp <= sp_length - 20'(off) - 20'd40;
+    end
+  end
+
   // walk sequence
 
   logic       res_free;
@@ -484,6 +542,7 @@
   logic [4:0] slot_wp;
   logic [2:0] prep_row;
   logic [2:0] prep_rows;
+  logic [2:0] prep_need;
   logic       prep_issue;
   logic       mask_valid;
   logic       p1_adv;
@@ -501,9 +560,11 @@
   assign rec_room   = (rec_count < 2'd2);
   assign prep_rows  = 3'((10'(f_h) + 10'd63) >> 6);
   assign p1_adv     = mask_valid & ~tw_busy;
+  // with the hop-by-hop header removed, a row also takes lanes 0 to 7 of the window row after it
+  assign prep_need  = (sp_jumbo && prep_row + 3'd1 < prep_rows) ? prep_row + 3'd2 : prep_row + 3'd1;
   // the last header can end in a beat that the walk itself did not need
   assign prep_issue = (rec_push || (state == W_PREP && !last_issued)) && (!mask_valid || p1_adv)
-                    && (rows_cap > prep_row || last_seen);
+                    && (rows_cap >= prep_need || last_seen);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -549,7 +610,7 @@
             off   <= hend[8:0];
             htype <= ntype;
             extk  <= nextk;
-            depth <= depth + 5'd1;
+            depth <= depth + (hbh_step ? 5'd2 : 5'd1);
           end
         end
 
@@ -591,7 +652,7 @@
   // read and the walk loses one cycle for it, not two
   logic [11:0] next_end;
 
-  assign next_end = hend + 12'(used_bytes(ntype));
+  assign next_end = hend + ((sp_jumbo && ntype == T_IP6_I) ? 12'd48 : 12'(used_bytes(ntype)));
 
   always_comb begin
     walk_need = '0;
@@ -673,6 +734,9 @@
   logic [7:0] b_ip;
   logic [7:0] b_l4;
   logic [7:0] b_h;
+  logic [7:0] b_hs;
+  logic [7:0] b_j;
+  logic [7:0] b_jl;
   logic [7:0] b_d1_lo;
   logic [7:0] b_d1_hi;
   logic [7:0] b_d2_lo;
@@ -684,8 +748,10 @@
   // the transport header is the last one, so its decode gives the last bounds
   logic [7:0] last_l4;
   logic       last_udp;
+  logic [7:0] last_hs;
 
-  assign last_l4  = off[8:1];
+  assign last_l4  = soff[8:1];
+  assign last_hs  = hend[8:1] - {5'd0, jseen, 2'd0};
   assign last_udp = (htype == T_UDP_I);
 
   always_ff @(posedge clk) begin
@@ -698,6 +764,9 @@
       b_ip    <= f_ip[8:1];
       b_l4    <= last_l4;
       b_h     <= hend[8:1];
+      b_hs    <= last_hs;
+      b_j     <= f_ip[8:1] + 8'd20;
+      b_jl    <= f_ip[8:1] + 8'd3;
       b_d1_lo <= f_ip[8:1] + (f_v4 ? 8'd6 : 8'd4);
       b_d1_hi <= f_ip[8:1] + (f_v4 ? 8'd10 : 8'd12);
       b_d2_lo <= f_din;
@@ -757,8 +826,13 @@
   logic [31:0] m_d;
   logic [31:0] m_e;
   logic [31:0] m_h;
+  logic [31:0] m_shift;
+  logic [31:0] m_link;
   logic [31:0] mask_q [5];
+  logic [31:0] shift_q;
+  logic [31:0] link_q;
   logic [2:0]  mask_row;
+  logic [3:0]  row_q [HR];
 
   always_comb begin
     logic [31:0] excl;
@@ -774,8 +848,12 @@
     m_b = below(b_l4, prep_row) & ~below(b_ip, prep_row) & ~excl;
     m_d = (below(b_d1_hi, prep_row) & ~below(b_d1_lo, prep_row))
         | (below(b_d2_hi, prep_row) & ~below(b_d2_lo, prep_row));
-    m_e = below(b_h, prep_row) & ~below(b_l4, prep_row) & ~excl;
+    m_e = below(b_hs, prep_row) & ~below(b_l4, prep_row) & ~excl;
     m_h = below(b_h, prep_row);
+
+    // segment header words: from J on they come from 8 lanes further, and the inner next header is relinked
+    m_shift = sp_jumbo ? ~below(b_j, prep_row) : '0;
+    m_link  = sp_jumbo ? at(b_jl, prep_row) : '0;
   end
 
   // row p0: masks; p1: row read, template write and first tree levels; p2: last levels and sum
@@ -797,23 +875,51 @@
       mask_q[2] <= m_d;
       mask_q[3] <= m_e;
       mask_q[4] <= m_h;
+      shift_q   <= m_shift;
+      link_q    <= m_link;
       mask_row  <= prep_row;
+      for (int r = 0; r < HR; r++) begin
+        row_q[r] <= {4{prep_row == 3'(r)}};
+      end
     end
   end
 
+  logic [511:0] wrow;
+  logic [63:0]  wnext;
+  logic [511:0] wshift;
   logic [511:0] prow;
   logic [15:0]  pword [32];
+  logic [15:0]  hword [32];
   logic [15:0]  wpar;
 
+  // The window row is selected by a one-hot copy of mask_row for each quarter of the row, which keeps the row
+  // select and the lane select ahead of the sum trees within the cycle.
   always_comb begin
-    prow = win_data[0];
-    for (int r = 1; r < HR; r++) begin
-      if (mask_row == 3'(r)) begin
-        prow = win_data[r];
+    wrow  = '0;
+    wnext = '0;
+    for (int r = 0; r < HR; r++) begin
+      for (int q = 0; q < 4; q++) begin
+        if (row_q[r][q]) begin
+          wrow[128*q +: 128] = wrow[128*q +: 128] | win_data[r][128*q +: 128];
+        end
+      end
+      if (r > 0 && row_q[r - 1][3]) begin
+        wnext = wnext | win_data[r][63:0];
+      end
+    end
+    wshift = {wnext, wrow[511:64]};
+    for (int l = 0; l < 64; l++) begin
+      if (link_q[l / 2] && l % 2 == 0) begin
+        prow[8*l +: 8] = f_jnh;
+      end else if (shift_q[l / 2]) begin
+        prow[8*l +: 8] = wshift[8*l +: 8];
+      end else begin
+        prow[8*l +: 8] = wrow[8*l +: 8];
       end
     end
     for (int i = 0; i < 32; i++) begin
       pword[i] = {prow[16*i +: 8], prow[16*i+8 +: 8]};
+      hword[i] = {wrow[16*i +: 8], wrow[16*i+8 +: 8]};
     end
     for (int i = 0; i < 16; i++) begin
       wpar[i] = ~^prow[32*i +: 32];
@@ -833,14 +939,18 @@
   logic [18:0] part1 [5][4];
   logic [18:0] part1_q [5][4];
 
+  // sh sums the received bytes, which the rows of segment 0 hold. The other classes sum the segment header.
   always_comb begin
     for (int t = 0; t < 5; t++) begin
       for (int q = 0; q < 4; q++) begin
         logic [16:0] l1 [4];
         logic [17:0] l2 [2];
+        logic [15:0] word [8];
+        for (int j = 0; j < 8; j++) begin
+          word[j] = mask_q[t][8*q+j] ? ((t == 4) ? hword[8*q+j] : pword[8*q+j]) : 16'd0;
+        end
         for (int j = 0; j < 4; j++) begin
-          l1[j] = {1'b0, (mask_q[t][8*q+2*j] ? pword[8*q+2*j] : 16'd0)}
-                + {1'b0, (mask_q[t][8*q+2*j+1] ? pword[8*q+2*j+1] : 16'd0)};
+          l1[j] = {1'b0, word[2*j]} + {1'b0, word[2*j+1]};
         end
         l2[0] = {1'b0, l1[0]} + {1'b0, l1[1]};
         l2[1] = {1'b0, l1[2]} + {1'b0, l1[3]};
@@ -896,7 +1006,8 @@
   logic [RECA-1:0] rec_new;
   logic [80:0]     sums_new;
   logic            sums_fill;
-  logic [16:0]     pay_len;
+  logic [19:0]     pay_len;
+  logic [8:0]      seg_h;
   logic [RECA-1:0] ra_q [2];
   logic [80:0]     rs_q [2];
   logic            rok_q [2];
@@ -904,9 +1015,10 @@
 
   assign rec_push  = res_go && (f_kind == KIND_SEG);
   assign sums_fill = (state == W_FOLD);
-  assign pay_len   = 17'(sp_length - {11'd0, f_h});
+  assign pay_len   = sp_length - 20'(f_h);
+  assign seg_h     = f_h - {5'd0, sp_jumbo, 3'd0};
 
-  assign rec_new  = {f_h, f_o6, f_ou, f_ip, f_l4, f_v4, f_udp, sp_csum, f_id, f_ipsum, f_seq,
+  assign rec_new  = {seg_h, f_o6, f_ou, f_ip, f_l4, f_v4, f_udp, sp_csum, f_id, f_ipsum, f_seq,
                      f_b12, f_b13, sp_mss, pay_len, sp_flags, slot_wp};
   assign sums_new = {sum16[0], sum16[1], sum16[2], sum16[3], sum16[4], herr};
 
--- a/rtl/tx_gso.sv
+++ b/rtl/tx_gso.sv
@@ -30,7 +30,7 @@
   output logic [7:0]   scan_out
 );
 
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // resets
 
@@ -94,10 +94,11 @@
   logic         cap_first;
   logic         cap_drop;
   logic         cap_last;
-  logic [10:0]  cap_idx;
+  logic [13:0]  cap_idx;
   logic [511:0] cap_data;
   logic [63:0]  cap_err;
   logic [38:0]  cap_desc;
+  logic         cap_jumbo;
 
   logic         walk_free;
   logic [9:0]   walk_need;
@@ -114,9 +115,10 @@
   logic         hd_last;
   logic         hd_mis;
   logic         hd_drop;
-  logic [10:0]  hd_idx;
+  logic [13:0]  hd_idx;
   logic [13:0]  hd_mss;
   logic [19:0]  hd_len;
+  logic         hd_jumbo;
   logic         hd_pop;
   logic         al_ready;
   logic         hdr_ready;
@@ -152,7 +154,7 @@
   logic [7:0]   rec_b12;
   logic [7:0]   rec_b13;
   logic [13:0]  rec_mss;
-  logic [16:0]  rec_pay;
+  logic [19:0]  rec_pay;
   logic [23:0]  rec_flags;
   logic [15:0]  rec_sa;
   logic [15:0]  rec_sb;
@@ -243,6 +245,7 @@
     .cap_data    (cap_data),
     .cap_err     (cap_err),
     .cap_desc    (cap_desc),
+    .cap_jumbo   (cap_jumbo),
     .walk_free   (walk_free),
     .walk_need   (walk_need),
     .walk_hmin   (walk_hmin),
@@ -263,6 +266,7 @@
     .hd_idx      (hd_idx),
     .hd_mss      (hd_mss),
     .hd_len      (hd_len),
+    .hd_jumbo    (hd_jumbo),
     .hd_pop      (hd_pop),
     .ev_sp_in    (ev_sp_in),
     .ev_par_in   (ev_par_in),
@@ -283,6 +287,7 @@
     .cap_data      (cap_data),
     .cap_err       (cap_err),
     .cap_desc      (cap_desc),
+    .cap_jumbo     (cap_jumbo),
     .cfg_pass_all  (cfg_pass_all),
     .cfg_tcp_flags (cfg_tcp_flags),
     .inj_tmpl      (inj_tmpl),
@@ -369,6 +374,7 @@
     .hd_idx      (hd_idx),
     .hd_mss      (hd_mss),
     .hd_len      (hd_len),
+    .hd_jumbo    (hd_jumbo),
     .hd_pop      (hd_pop),
     .al_ready    (al_ready),
     .walk_hmin   (walk_hmin),
