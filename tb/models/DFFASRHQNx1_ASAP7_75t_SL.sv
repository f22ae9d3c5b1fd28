// simulation model of a kit cell, written from its Liberty function, for the project's own simulations
module DFFASRHQNx1_ASAP7_75t_SL (input logic CLK, input logic D, input logic RESETN, input logic SETN, output logic QN);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end
endmodule
