module gso_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic [1:0] retime_q;

  // the stages alternate between clear and set, so QN of the second is low
  // in reset without an inverter in the chain
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (stage2_qn)
  );

  assign rst_async_n = test_mode ? arst_n : stage2_qn;

  // retime before synchronous use
  always_ff @(posedge clk) begin
    retime_q <= {retime_q[0], rst_async_n};
  end

  assign rst_n = retime_q[1];

endmodule
