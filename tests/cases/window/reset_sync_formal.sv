// Formal stand-in for gso_reset_sync in the reset-window check (tests/reset_window.py), on the one clock of
// that model. The two asynchronous stages become flops that the reset clears at the next edge, with the
// reset's assertion passed at once to rst_async_n, as the cells do; the two retiming flops are as in the
// RTL and have no reset, so they power up in any state.
module gso_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic [1:0] retime_q;

  always_ff @(posedge clk) begin
    stage1_q <= arst_n;
    stage2_q <= arst_n & stage1_q;
  end

  assign rst_async_n = test_mode ? arst_n : (arst_n & stage2_q);

  always_ff @(posedge clk) begin
    retime_q <= {retime_q[0], rst_async_n};
  end

  assign rst_n = retime_q[1];

endmodule
