// The walker's bound b_d2_hi equals f_din plus 8 words for inner IPv6 (plus none for inner IPv4) whenever the
// header pass can read it, in W_RES and W_PREP. tests/walker_proof.py writes the jobs: a bounded run from the reset
// and one-step induction over states after the first cycle (INDUCT), for the design and for a mutant of line 692.
module walker_invariants (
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
  input  logic          res_take,
  input  logic          tw_busy,
  input  logic          slot_release,
  input  logic          rec_take
);

  localparam logic [2:0] W_RES  = 3'd3;
  localparam logic [2:0] W_PREP = 3'd4;

  logic          inj_tmpl_done;
  logic          inj_rec_done;
  logic          walk_free;
  logic [9:0]    walk_need;
  logic [9:0]    walk_hmin;
  logic          walk_done;
  logic [1:0]    walk_kind;
  logic [8:0]    walk_h;
  logic          res_valid;
  logic [1:0]    res_kind;
  logic [8:0]    res_h;
  logic          tw_load;
  logic [5:0]    tw_addr;
  logic [511:0]  tw_data;
  logic [15:0]   tw_par;
  logic          rec_valid;
  logic [8:0]    rec_h;
  logic [8:0]    rec_o6;
  logic [8:0]    rec_ou;
  logic [8:0]    rec_ip;
  logic [8:0]    rec_l4;
  logic          rec_v4;
  logic          rec_udp;
  logic [2:0]    rec_csum;
  logic [15:0]   rec_id;
  logic [15:0]   rec_ipsum;
  logic [31:0]   rec_seq;
  logic [7:0]    rec_b12;
  logic [7:0]    rec_b13;
  logic [13:0]   rec_mss;
  logic [16:0]   rec_pay;
  logic [23:0]   rec_flags;
  logic [15:0]   rec_sa;
  logic [15:0]   rec_sb;
  logic [15:0]   rec_sd;
  logic [15:0]   rec_se;
  logic [15:0]   rec_sh;
  logic [4:0]    rec_slot;
  logic          rec_herr;
  logic          rec_par;
  logic          rec_sok;
  logic          sums_soon;
  logic          ev_pass_whole;
  logic          idle;

  gso_walker u_walker (.*);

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

  logic       reading;
  logic [7:0] bound;

  assign reading = (u_walker.state == W_RES) || (u_walker.state == W_PREP);
  assign bound   = u_walker.f_din + (u_walker.f_v4 ? 8'd0 : 8'd8);

  always_comb begin
    if (started) begin
      bound_held: assert (!reading || (u_walker.b_d2_hi == bound));
    end
  end

endmodule
