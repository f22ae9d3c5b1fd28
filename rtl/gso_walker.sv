module gso_walker #(
  parameter int HDR_BYTES = 192
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          scan_en,

  input  logic          cap_valid,
  input  logic          cap_first,
  input  logic          cap_drop,
  input  logic          cap_last,
  input  logic [10:0]   cap_idx,
  input  logic [511:0]  cap_data,
  input  logic [63:0]   cap_err,
  input  logic [38:0]   cap_desc,

  input  logic          cfg_pass_all,
  input  logic [23:0]   cfg_tcp_flags,
  input  logic          inj_tmpl,
  input  logic          inj_rec,
  output logic          inj_tmpl_done,
  output logic          inj_rec_done,

  output logic          walk_free,
  output logic [9:0]    walk_need,
  output logic [9:0]    walk_hmin,
  output logic          walk_done,
  output logic [1:0]    walk_kind,
  output logic [8:0]    walk_h,

  output logic          res_valid,
  output logic [1:0]    res_kind,
  output logic [8:0]    res_h,
  input  logic          res_take,

  input  logic          tw_busy,
  output logic          tw_load,
  output logic [5:0]    tw_addr,
  output logic [511:0]  tw_data,
  output logic [15:0]   tw_par,

  input  logic          slot_release,

  output logic          rec_valid,
  input  logic          rec_take,
  output logic [8:0]    rec_h,
  output logic [8:0]    rec_o6,
  output logic [8:0]    rec_ou,
  output logic [8:0]    rec_ip,
  output logic [8:0]    rec_l4,
  output logic          rec_v4,
  output logic          rec_udp,
  output logic [2:0]    rec_csum,
  output logic [15:0]   rec_id,
  output logic [15:0]   rec_ipsum,
  output logic [31:0]   rec_seq,
  output logic [7:0]    rec_b12,
  output logic [7:0]    rec_b13,
  output logic [13:0]   rec_mss,
  output logic [16:0]   rec_pay,
  output logic [23:0]   rec_flags,
  output logic [15:0]   rec_sa,
  output logic [15:0]   rec_sb,
  output logic [15:0]   rec_sd,
  output logic [15:0]   rec_se,
  output logic [15:0]   rec_sh,
  output logic [4:0]    rec_slot,
  output logic          rec_herr,
  output logic          rec_par,
  output logic          rec_sok,
  output logic          sums_soon,

  output logic          ev_pass_whole,
  output logic          idle
);

  localparam int HR    = HDR_BYTES / 64;
  localparam int HW    = HDR_BYTES / 2;
  localparam int NSLOT = 64 / HR;
  localparam int DEPTH = HDR_BYTES / 16;
  localparam int SB    = $clog2(HW);
  localparam int RECW  = 271;

  localparam logic [1:0] KIND_SEG  = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  localparam logic [3:0] T_ETH_O  = 4'd0;
  localparam logic [3:0] T_VLAN_O = 4'd1;
  localparam logic [3:0] T_IP6_O  = 4'd2;
  localparam logic [3:0] T_EXT_O  = 4'd3;
  localparam logic [3:0] T_UDP_O  = 4'd4;
  localparam logic [3:0] T_VXLAN  = 4'd5;
  localparam logic [3:0] T_GENEVE = 4'd6;
  localparam logic [3:0] T_ETH_I  = 4'd7;
  localparam logic [3:0] T_VLAN_I = 4'd8;
  localparam logic [3:0] T_IP4_I  = 4'd9;
  localparam logic [3:0] T_IP6_I  = 4'd10;
  localparam logic [3:0] T_EXT_I  = 4'd11;
  localparam logic [3:0] T_TCP    = 4'd12;
  localparam logic [3:0] T_UDP_I  = 4'd13;

  localparam logic [1:0] EXT_HBH = 2'd0;
  localparam logic [1:0] EXT_RT  = 2'd1;
  localparam logic [1:0] EXT_DST = 2'd2;

  typedef enum logic [2:0] {
    W_IDLE,
    W_READ,
    W_DEC,
    W_RES,
    W_PREP,
    W_FOLD
  } state_t;

  state_t state;

  // header window

  logic [511:0] win_data [HR];
  logic [63:0]  win_err  [HR];
  logic [2:0]   rows_cap;
  logic         last_seen;
  logic         sp_take;

  assign sp_take = cap_valid & cap_first & ~cap_drop & (state == W_IDLE);

  for (genvar r = 0; r < HR; r++) begin : g_row
    logic         row_en;
    logic         row_gclk;
    logic [511:0] row_data;
    logic [63:0]  row_err;

    assign row_en = cap_valid & ~cap_drop & (cap_first ? (state == W_IDLE) && (r == 0)
                                                       : (state != W_IDLE) && (cap_idx == 11'(r)));

    gso_icg u_icg (
      .clk     (clk),
      .en      (row_en | ~rst_n),
      .test_en (scan_en),
      .gclk    (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      row_data <= cap_data;
      row_err  <= cap_err;
    end

    assign win_data[r] = row_data;
    assign win_err[r]  = row_err;
  end

  // super-packet parameters

  logic [19:0] sp_length;
  logic [13:0] sp_mss;
  logic [1:0]  sp_tunnel;
  logic [2:0]  sp_csum;
  logic        sp_pass_all;
  logic [23:0] sp_flags;

  always_ff @(posedge clk) begin
    if (sp_take) begin
      sp_mss      <= cap_desc[13:0];
      sp_length   <= cap_desc[33:14];
      sp_tunnel   <= cap_desc[35:34];
      sp_csum     <= {cap_desc[38], cap_desc[37], cap_desc[36]};
      sp_pass_all <= cfg_pass_all;
      sp_flags    <= cfg_tcp_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_cap  <= '0;
      last_seen <= 1'b0;
    end else if (sp_take) begin
      rows_cap  <= 3'd1;
      last_seen <= cap_last;
    end else if (cap_valid && !cap_drop && !cap_first && state != W_IDLE) begin
      if (cap_idx < 11'(HR)) begin
        rows_cap <= 3'(cap_idx + 11'd1);
      end
      if (cap_last) begin
        last_seen <= 1'b1;
      end
    end
  end

  // window read, shifted by whole words

  logic [8:0]          off;
  logic [3:0]          htype;
  logic [1:0]          extk;
  logic [4:0]          depth;
  logic [16*HW-1:0]    shift [SB+1];
  logic [111:0]        read_bytes;
  logic [13:0]         read_mask;
  logic [9:0]          need_end;
  logic [9:0]          have_end;
  logic                avail;
  logic [7:0]          rd [14];

  always_comb begin
    for (int r = 0; r < HR; r++) begin
      shift[0][512*r +: 512] = win_data[r];
    end
    for (int s = 0; s < SB; s++) begin
      shift[s+1] = off[SB-s] ? (shift[s] >> (16 << (SB - 1 - s))) : shift[s];
    end
    read_bytes = shift[SB][111:0];
  end

  // bytes of the header that its decode reads, all of them inside the shortest legal header of the type
  function automatic logic [3:0] used_bytes(input logic [3:0] kind);
    case (kind)
      T_ETH_O, T_ETH_I, T_TCP: return 4'd14;
      T_IP4_I:                 return 4'd12;
      T_IP6_O, T_IP6_I:        return 4'd7;
      T_VLAN_O, T_VLAN_I, T_EXT_O, T_EXT_I, T_GENEVE: return 4'd4;
      default:                 return 4'd0;
    endcase
  endfunction

  logic [3:0] read_len;

  assign read_len = used_bytes(htype);

  assign need_end = ((10'(off) + 10'(read_len)) > 10'(HDR_BYTES)) ? 10'(HDR_BYTES) : (10'(off) + 10'(read_len));
  assign have_end = {1'b0, rows_cap, 6'd0};
  assign avail    = last_seen | (have_end >= need_end);

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      read_mask[k] = ~last_seen | ((10'(off) + 10'(k)) < have_end);
    end
  end

  always_ff @(posedge clk) begin
    if (state == W_READ && avail) begin
      for (int k = 0; k < 14; k++) begin
        rd[k] <= read_mask[k] ? read_bytes[8*k +: 8] : 8'd0;
      end
    end
  end

  // header decode

  logic [11:0] hlen;
  logic [3:0]  ntype;
  logic [1:0]  nextk;
  logic        problem;
  logic        jumbo;
  logic        routed;
  logic        final_hdr;
  logic [11:0] hend;
  logic        out_of_bounds;
  logic [15:0] ethertype;
  logic [7:0]  next_header;
  logic        outer_side;

  always_comb begin
    hlen       = 12'd0;
    ntype      = T_ETH_O;
    nextk      = EXT_HBH;
    problem    = 1'b0;
    jumbo      = 1'b0;
    routed     = 1'b0;
    final_hdr  = 1'b0;
    ethertype  = {rd[12], rd[13]};
    next_header = rd[6];
    outer_side = (htype <= T_UDP_O);

    case (htype)
      T_ETH_O, T_ETH_I, T_VLAN_O, T_VLAN_I: begin
        if (htype == T_VLAN_O || htype == T_VLAN_I) begin
          hlen      = 12'd4;
          ethertype = {rd[2], rd[3]};
        end else begin
          hlen = 12'd14;
        end
        if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
          ntype = outer_side ? T_VLAN_O : T_VLAN_I;
        end else if (ethertype == 16'h86DD) begin
          ntype = outer_side ? T_IP6_O : T_IP6_I;
        end else if (ethertype == 16'h0800 && !outer_side) begin
          ntype = T_IP4_I;
        end else begin
          problem = 1'b1;
        end
      end

      T_IP6_O, T_IP6_I, T_EXT_O, T_EXT_I: begin
        if (htype == T_IP6_O || htype == T_IP6_I) begin
          hlen        = 12'd40;
          next_header = rd[6];
        end else begin
          hlen        = {9'(rd[1]) + 9'd1, 3'd0};
          next_header = rd[0];
          jumbo       = (extk == EXT_HBH) && (rd[2] == 8'hC2);
          if (extk == EXT_RT && rd[3] != 8'd0) begin
            if (rd[2] == 8'd2 || rd[2] == 8'd4) begin
              routed = 1'b1;
            end else begin
              problem = 1'b1;
            end
          end
        end
        if (next_header == 8'd0 || next_header == 8'd43 || next_header == 8'd60) begin
          ntype = outer_side ? T_EXT_O : T_EXT_I;
          nextk = (next_header == 8'd0) ? EXT_HBH : (next_header == 8'd43) ? EXT_RT : EXT_DST;
        end else if (outer_side && next_header == 8'd17) begin
          ntype = T_UDP_O;
        end else if (!outer_side && next_header == 8'd6) begin
          ntype = T_TCP;
        end else if (!outer_side && next_header == 8'd17) begin
          ntype = T_UDP_I;
        end else begin
          problem = 1'b1;
        end
      end

      T_UDP_O: begin
        hlen  = 12'd8;
        ntype = (sp_tunnel == 2'd1) ? T_VXLAN : T_GENEVE;
      end

      T_VXLAN: begin
        hlen  = 12'd8;
        ntype = T_ETH_I;
      end

      T_GENEVE: begin
        hlen    = 12'd8 + {4'd0, rd[0][5:0], 2'd0};
        ntype   = T_ETH_I;
        problem = ({rd[2], rd[3]} != 16'h6558);
      end

      T_IP4_I: begin
        hlen = {6'd0, rd[0][3:0], 2'd0};
        if (rd[0][3:0] < 4'd5) begin
          problem = 1'b1;
        end else if (rd[6][5] || {rd[6][4:0], rd[7]} != 13'd0) begin
          problem = 1'b1;
        end else if (rd[9] == 8'd6) begin
          ntype = T_TCP;
        end else if (rd[9] == 8'd17) begin
          ntype = T_UDP_I;
        end else begin
          problem = 1'b1;
        end
      end

      T_TCP: begin
        hlen      = {6'd0, rd[12][7:4], 2'd0};
        problem   = (rd[12][7:4] < 4'd5);
        final_hdr = 1'b1;
      end

      default: begin
        hlen      = 12'd8;
        final_hdr = 1'b1;
      end
    endcase

    hend          = 12'(off) + hlen;
    out_of_bounds = (hend > 12'(HDR_BYTES)) || ({8'd0, hend} >= sp_length);
  end

  // walk fields

  logic [8:0]  f_h;
  logic [8:0]  f_o6;
  logic [8:0]  f_ou;
  logic [8:0]  f_ip;
  logic [8:0]  f_l4;
  logic [7:0]  f_dout;
  logic [7:0]  f_din;
  logic        f_v4;
  logic        f_udp;
  logic [15:0] f_id;
  logic [15:0] f_ipsum;
  logic [31:0] f_seq;
  logic [7:0]  f_b12;
  logic [7:0]  f_b13;
  logic [1:0]  f_kind;

  logic        dec_stop;
  logic [1:0]  dec_kind;

  always_comb begin
    dec_stop = 1'b1;
    dec_kind = KIND_PASS;
    if (depth == 5'(DEPTH)) begin
      dec_kind = KIND_PASS;
    end else if (out_of_bounds) begin
      dec_kind = KIND_PASS;
    end else if (jumbo) begin
      dec_kind = KIND_DROP;
    end else if (problem) begin
      dec_kind = KIND_PASS;
    end else if (final_hdr) begin
      dec_kind = sp_pass_all ? KIND_PASS : KIND_SEG;
    end else begin
      dec_stop = 1'b0;
    end
  end

  // fields that a chain does not set are zero, so that the record parity is defined
  always_ff @(posedge clk) begin
    if (sp_take) begin
      f_h     <= '0;
      f_o6    <= '0;
      f_ou    <= '0;
      f_ip    <= '0;
      f_l4    <= '0;
      f_dout  <= '0;
      f_din   <= '0;
      f_v4    <= 1'b0;
      f_udp   <= 1'b0;
      f_id    <= '0;
      f_ipsum <= '0;
      f_seq   <= '0;
      f_b12   <= '0;
      f_b13   <= '0;
    end else if (state == W_DEC && depth != 5'(DEPTH) && !out_of_bounds && !jumbo && !problem) begin
      case (htype)
        T_IP6_O: begin
          f_o6   <= off;
          f_dout <= off[8:1] + 8'd12;
        end
        T_EXT_O: begin
          if (routed) begin
            f_dout <= off[8:1] + 8'd4;
          end
        end
        T_UDP_O: begin
          f_ou <= off;
        end
        T_IP4_I: begin
          f_ip    <= off;
          f_v4    <= 1'b1;
          f_din   <= off[8:1] + 8'd8;
          f_id    <= {rd[4], rd[5]};
          f_ipsum <= {rd[10], rd[11]};
        end
        T_IP6_I: begin
          f_ip  <= off;
          f_v4  <= 1'b0;
          f_din <= off[8:1] + 8'd12;
        end
        T_EXT_I: begin
          if (routed) begin
            f_din <= off[8:1] + 8'd4;
          end
        end
        T_TCP: begin
          f_l4  <= off;
          f_udp <= 1'b0;
          f_seq <= {rd[4], rd[5], rd[6], rd[7]};
          f_b12 <= rd[12];
          f_b13 <= rd[13];
          f_h   <= hend[8:0];
        end
        T_UDP_I: begin
          f_l4  <= off;
          f_udp <= 1'b1;
          f_h   <= hend[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // walk sequence

  logic       res_free;
  logic       res_sent;
  logic       res_post;
  logic       res_go;
  logic [4:0] slots_used;
  logic [4:0] slot_wp;
  logic [2:0] prep_row;
  logic [2:0] prep_rows;
  logic       prep_issue;
  logic       mask_valid;
  logic       p1_adv;
  logic       st1_valid;
  logic       last_issued;
  logic       rec_room;
  logic       rec_push;
  logic [1:0] rec_count;

  assign res_free   = ~res_valid | res_take;
  // the result goes to the aligner once, even while the walk waits for a record entry or a slot
  assign res_post   = (state == W_RES) && !res_sent && res_free;
  assign res_go     = (state == W_RES) && (res_sent || res_free)
                    && ((f_kind != KIND_SEG) || (rec_room && slots_used < 5'(NSLOT)));
  assign rec_room   = (rec_count < 2'd2);
  assign prep_rows  = 3'((10'(f_h) + 10'd63) >> 6);
  assign p1_adv     = mask_valid & ~tw_busy;
  // the last header can end in a beat that the walk itself did not need
  assign prep_issue = (rec_push || (state == W_PREP && !last_issued)) && (!mask_valid || p1_adv)
                    && (rows_cap > prep_row || last_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= W_IDLE;
      off         <= '0;
      htype       <= T_ETH_O;
      extk        <= EXT_HBH;
      depth       <= '0;
      f_kind      <= KIND_PASS;
      prep_row    <= '0;
      last_issued <= 1'b0;
      res_sent    <= 1'b0;
    end else begin
      if (res_go) begin
        res_sent <= 1'b0;
      end else if (res_post) begin
        res_sent <= 1'b1;
      end
      case (state)
        W_IDLE: begin
          if (sp_take) begin
            state <= W_READ;
            off   <= '0;
            htype <= T_ETH_O;
            extk  <= EXT_HBH;
            depth <= '0;
          end
        end

        W_READ: begin
          if (avail) begin
            state <= W_DEC;
          end
        end

        W_DEC: begin
          if (dec_stop) begin
            state    <= W_RES;
            f_kind   <= dec_kind;
            prep_row <= '0;
          end else begin
            state <= W_READ;
            off   <= hend[8:0];
            htype <= ntype;
            extk  <= nextk;
            depth <= depth + 5'd1;
          end
        end

        W_RES: begin
          if (res_go) begin
            state       <= (f_kind == KIND_SEG) ? W_PREP : W_IDLE;
            last_issued <= 1'b0;
          end
          if (prep_issue) begin
            prep_row    <= 3'd1;
            last_issued <= (prep_rows == 3'd1);
          end
        end

        W_PREP: begin
          if (prep_issue) begin
            prep_row <= prep_row + 3'd1;
            if (prep_row == prep_rows - 3'd1) begin
              last_issued <= 1'b1;
            end
          end
          // the last row is in its sum stage when its masks are gone
          if (last_issued && !mask_valid) begin
            state <= W_FOLD;
          end
        end

        default: begin
          state <= W_IDLE;
        end
      endcase
    end
  end

  // the window is reused only once the first beat of the next super-packet can be taken
  assign walk_free = (state == W_IDLE);

  // the decode asks for the bytes of the next step, so that their beat is taken while that step is
  // read and the walk loses one cycle for it, not two
  logic [11:0] next_end;

  assign next_end = hend + 12'(used_bytes(ntype));

  always_comb begin
    walk_need = '0;
    if (!last_seen) begin
      if (state == W_READ) begin
        walk_need = need_end;
      end else if (state == W_DEC && !dec_stop) begin
        walk_need = (next_end > 12'(HDR_BYTES)) ? 10'(HDR_BYTES) : next_end[9:0];
      end
    end
  end

  // shortest legal chain from the current header to the end of the walk
  logic [6:0] rest_min;

  always_comb begin
    case (htype)
      T_ETH_O:          rest_min = 7'd112;
      T_VLAN_O:         rest_min = 7'd102;
      T_IP6_O:          rest_min = 7'd98;
      T_EXT_O:          rest_min = 7'd66;
      T_UDP_O:          rest_min = 7'd58;
      T_VXLAN, T_GENEVE: rest_min = 7'd50;
      T_IP6_I:          rest_min = 7'd48;
      T_ETH_I:          rest_min = 7'd42;
      T_VLAN_I:         rest_min = 7'd32;
      T_IP4_I:          rest_min = 7'd28;
      T_TCP:            rest_min = 7'd20;
      T_EXT_I:          rest_min = 7'd16;
      default:          rest_min = 7'd8;
    endcase
  end

  // a lower bound of H for a super-packet that segments, so bytes below it are header bytes
  assign walk_hmin = (state == W_IDLE) ? 10'd112 : (10'(off) + 10'(rest_min));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
      walk_kind <= KIND_PASS;
      walk_h    <= '0;
    end else begin
      walk_done <= (state == W_DEC) && dec_stop;
      if (state == W_DEC && dec_stop) begin
        walk_kind <= dec_kind;
        walk_h    <= hend[8:0];
      end
    end
  end

  // result for the aligner

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid     <= 1'b0;
      res_kind      <= KIND_PASS;
      res_h         <= '0;
      ev_pass_whole <= 1'b0;
    end else begin
      ev_pass_whole <= 1'b0;
      if (res_post) begin
        res_valid     <= 1'b1;
        res_kind      <= f_kind;
        res_h         <= f_h;
        ev_pass_whole <= (f_kind == KIND_PASS);
      end else if (res_take) begin
        res_valid <= 1'b0;
      end
    end
  end

  // bounds of the checksum classes, in words

  logic [7:0] b_a1_lo;
  logic [7:0] b_a1_hi;
  logic [7:0] b_a2_lo;
  logic [7:0] b_a2_hi;
  logic [7:0] b_ou;
  logic [7:0] b_ip;
  logic [7:0] b_l4;
  logic [7:0] b_h;
  logic [7:0] b_d1_lo;
  logic [7:0] b_d1_hi;
  logic [7:0] b_d2_lo;
  logic [7:0] b_d2_hi;
  logic [7:0] x_pos [9];
  logic [8:0] x_en;
  logic       herr;

  // the transport header is the last one, so its decode gives the last bounds
  logic [7:0] last_l4;
  logic       last_udp;

  assign last_l4  = off[8:1];
  assign last_udp = (htype == T_UDP_I);

  always_ff @(posedge clk) begin
    if (state == W_DEC) begin
      b_a1_lo <= f_o6[8:1] + 8'd4;
      b_a1_hi <= f_o6[8:1] + 8'd12;
      b_a2_lo <= f_dout;
      b_a2_hi <= f_dout + 8'd8;
      b_ou    <= f_ou[8:1];
      b_ip    <= f_ip[8:1];
      b_l4    <= last_l4;
      b_h     <= hend[8:1];
      b_d1_lo <= f_ip[8:1] + (f_v4 ? 8'd6 : 8'd4);
      b_d1_hi <= f_ip[8:1] + (f_v4 ? 8'd10 : 8'd12);
      b_d2_lo <= f_din;
      b_d2_hi <= f_din + (f_v4 ? 8'd0 : 8'd8);
      x_pos[0] <= f_ou[8:1] + 8'd2;
      x_pos[1] <= f_ou[8:1] + 8'd3;
      x_pos[2] <= f_ip[8:1] + 8'd1;
      x_pos[3] <= f_ip[8:1] + 8'd2;
      x_pos[4] <= f_ip[8:1] + 8'd5;
      x_pos[5] <= last_l4 + 8'd2;
      x_pos[6] <= last_l4 + 8'd3;
      x_pos[7] <= last_l4 + 8'd6;
      x_pos[8] <= last_l4 + 8'd8;
      x_en     <= {~last_udp, ~last_udp, 2'b11, f_v4, 1'b1, f_v4, 2'b11};
    end
  end

  // an ingress parity error in any of the first H bytes poisons the whole super-packet
  always_ff @(posedge clk) begin
    if (state == W_RES || state == W_PREP) begin
      herr <= 1'b0;
      for (int r = 0; r < HR; r++) begin
        for (int l = 0; l < 64; l++) begin
          if ((64 * r + l) < int'(f_h) && win_err[r][l]) begin
            herr <= 1'b1;
          end
        end
      end
    end
  end

  // class masks for the next row

  function automatic logic [31:0] below(input logic [7:0] bound, input logic [2:0] row);
    logic [31:0] mask;
    if (bound[7:5] > row) begin
      mask = '1;
    end else if (bound[7:5] < row) begin
      mask = '0;
    end else begin
      mask = (32'd1 << bound[4:0]) - 32'd1;
    end
    return mask;
  endfunction

  function automatic logic [31:0] at(input logic [7:0] pos, input logic [2:0] row);
    logic [31:0] mask;
    mask = '0;
    if (pos[7:5] == row) begin
      mask[pos[4:0]] = 1'b1;
    end
    return mask;
  endfunction

  logic [31:0] m_a;
  logic [31:0] m_b;
  logic [31:0] m_d;
  logic [31:0] m_e;
  logic [31:0] m_h;
  logic [31:0] mask_q [5];
  logic [2:0]  mask_row;

  always_comb begin
    logic [31:0] excl;
    excl = '0;
    for (int i = 0; i < 9; i++) begin
      if (x_en[i]) begin
        excl = excl | at(x_pos[i], prep_row);
      end
    end
    m_a = ((below(b_a1_hi, prep_row) & ~below(b_a1_lo, prep_row))
        |  (below(b_a2_hi, prep_row) & ~below(b_a2_lo, prep_row))
        |  (below(b_ip, prep_row) & ~below(b_ou, prep_row) & ~excl));
    m_b = below(b_l4, prep_row) & ~below(b_ip, prep_row) & ~excl;
    m_d = (below(b_d1_hi, prep_row) & ~below(b_d1_lo, prep_row))
        | (below(b_d2_hi, prep_row) & ~below(b_d2_lo, prep_row));
    m_e = below(b_h, prep_row) & ~below(b_l4, prep_row) & ~excl;
    m_h = below(b_h, prep_row);
  end

  // row p0: masks; p1: row read, template write and first tree levels; p2: last levels and sum

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else if (prep_issue) begin
      mask_valid <= 1'b1;
    end else if (p1_adv) begin
      mask_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_issue) begin
      mask_q[0] <= m_a;
      mask_q[1] <= m_b;
      mask_q[2] <= m_d;
      mask_q[3] <= m_e;
      mask_q[4] <= m_h;
      mask_row  <= prep_row;
    end
  end

  logic [511:0] prow;
  logic [15:0]  pword [32];
  logic [15:0]  wpar;

  always_comb begin
    prow = win_data[0];
    for (int r = 1; r < HR; r++) begin
      if (mask_row == 3'(r)) begin
        prow = win_data[r];
      end
    end
    for (int i = 0; i < 32; i++) begin
      pword[i] = {prow[16*i +: 8], prow[16*i+8 +: 8]};
    end
    for (int i = 0; i < 16; i++) begin
      wpar[i] = ~^prow[32*i +: 32];
    end
  end

  logic [4:0] slot_of_sp;

  // the slot is taken with the record, so the sequence writes the rows of slot_wp - 1
  assign slot_of_sp = (slot_wp == 5'd0) ? 5'(NSLOT - 1) : slot_wp - 5'd1;
  assign tw_load    = p1_adv;
  assign tw_addr    = 6'(slot_of_sp * HR + int'(mask_row));
  assign tw_data    = prow;
  assign tw_par     = {wpar[15:1], wpar[0] ^ inj_tmpl};
  assign inj_tmpl_done = p1_adv & inj_tmpl;

  logic [18:0] part1 [5][4];
  logic [18:0] part1_q [5][4];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      for (int q = 0; q < 4; q++) begin
        logic [16:0] l1 [4];
        logic [17:0] l2 [2];
        for (int j = 0; j < 4; j++) begin
          l1[j] = {1'b0, (mask_q[t][8*q+2*j] ? pword[8*q+2*j] : 16'd0)}
                + {1'b0, (mask_q[t][8*q+2*j+1] ? pword[8*q+2*j+1] : 16'd0)};
        end
        l2[0] = {1'b0, l1[0]} + {1'b0, l1[1]};
        l2[1] = {1'b0, l1[2]} + {1'b0, l1[3]};
        part1[t][q] = {1'b0, l2[0]} + {1'b0, l2[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
    end else begin
      st1_valid <= p1_adv;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_adv) begin
      part1_q <= part1;
    end
  end

  logic [23:0] acc [5];

  always_ff @(posedge clk) begin
    if (state == W_RES) begin
      for (int t = 0; t < 5; t++) begin
        acc[t] <= '0;
      end
    end else if (st1_valid) begin
      for (int t = 0; t < 5; t++) begin
        acc[t] <= acc[t] + 24'(part1_q[t][0]) + 24'(part1_q[t][1]) + 24'(part1_q[t][2]) + 24'(part1_q[t][3]);
      end
    end
  end

  // fold to 16 bits

  logic [15:0] sum16 [5];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      logic [16:0] once;
      once     = {1'b0, acc[t][15:0]} + {9'd0, acc[t][23:16]};
      sum16[t] = once[15:0] + {15'd0, once[16]};
    end
  end

  // parse record queue: the walk fields go in at the end of the walk, the sums follow

  localparam int RECA = RECW - 81;

  logic [RECA-1:0] rec_new;
  logic [80:0]     sums_new;
  logic            sums_fill;
  logic [16:0]     pay_len;
  logic [RECA-1:0] ra_q [2];
  logic [80:0]     rs_q [2];
  logic            rok_q [2];
  logic            rp_q [2];

  assign rec_push  = res_go && (f_kind == KIND_SEG);
  assign sums_fill = (state == W_FOLD);
  assign pay_len   = 17'(sp_length - {11'd0, f_h});

  assign rec_new  = {f_h, f_o6, f_ou, f_ip, f_l4, f_v4, f_udp, sp_csum, f_id, f_ipsum, f_seq,
                     f_b12, f_b13, sp_mss, pay_len, sp_flags, slot_wp};
  assign sums_new = {sum16[0], sum16[1], sum16[2], sum16[3], sum16[4], herr};

  assign inj_rec_done = rec_push & inj_rec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_count <= '0;
      rok_q[0]  <= 1'b0;
      rok_q[1]  <= 1'b0;
    end else begin
      logic [1:0] count;
      count = rec_count;
      if (rec_take && count != 2'd0) begin
        ra_q[0]  <= ra_q[1];
        rs_q[0]  <= rs_q[1];
        rok_q[0] <= rok_q[1];
        rp_q[0]  <= rp_q[1];
        count    = count - 2'd1;
        if (sums_fill && count == 2'd1) begin
          rs_q[0]  <= sums_new;
          rok_q[0] <= 1'b1;
          rp_q[0]  <= rp_q[1] ^ (^sums_new);
        end
      end else if (sums_fill && count != 2'd0) begin
        rs_q[1'(count - 2'd1)]  <= sums_new;
        rok_q[1'(count - 2'd1)] <= 1'b1;
        rp_q[1'(count - 2'd1)]  <= rp_q[1'(count - 2'd1)] ^ (^sums_new);
      end
      if (rec_push) begin
        ra_q[1'(count)]  <= rec_new;
        rok_q[1'(count)] <= 1'b0;
        rp_q[1'(count)]  <= (^rec_new) ^ inj_rec;
        count        = count + 2'd1;
      end
      rec_count <= count;
    end
  end

  assign rec_valid = (rec_count != 2'd0);
  assign rec_sok   = rok_q[0];
  assign rec_par   = rp_q[0];

  assign {rec_h, rec_o6, rec_ou, rec_ip, rec_l4, rec_v4, rec_udp, rec_csum, rec_id, rec_ipsum, rec_seq,
          rec_b12, rec_b13, rec_mss, rec_pay, rec_flags, rec_slot} = ra_q[0];
  assign {rec_sa, rec_sb, rec_sd, rec_se, rec_sh, rec_herr} = rs_q[0];
  assign sums_soon = (state == W_FOLD);

  // template slot ring

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      slot_wp    <= '0;
    end else begin
      slots_used <= slots_used + {4'd0, rec_push} - {4'd0, slot_release};
      if (rec_push) begin
        slot_wp <= (slot_wp == 5'(NSLOT - 1)) ? 5'd0 : slot_wp + 5'd1;
      end
    end
  end

  assign idle = (state == W_IDLE) && !res_valid && (rec_count == 2'd0);

  // every walk step is one read cycle followed by one decode cycle
  a_step_two_cycles: assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n)
    (state == W_READ && avail) |=> (state == W_DEC));
  a_decode_after_read: assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n)
    (state == W_DEC) |-> $past(state == W_READ && avail));

endmodule
