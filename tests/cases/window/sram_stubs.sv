// Stand-in for fakeram_256x64 in the reset-window check: the read register takes any defined value on a read, so
// that two blocks with alike contents and equal pins read alike; what is written is not kept, and the
// check asserts instead that every pin is defined in every cycle of the window.
module fakeram_256x64 (
  input  logic        clk,
  (* keep *) input logic ce_in,
  (* keep *) input logic we_in,
  (* keep *) input logic [7:0] addr_in,
  (* keep *) input logic [63:0] wd_in,
  output logic [63:0] rd_out,
  input  logic [63:0] any_data  // left open by the RTL; the check ties it to an input of the harness
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= any_data;
    end
  end

endmodule

// Stand-in for fakeram7_64x256 in the reset-window check: the read register takes any defined value on a read, so
// that two blocks with alike contents and equal pins read alike; what is written is not kept, and the
// check asserts instead that every pin is defined in every cycle of the window.
module fakeram7_64x256 (
  input  logic        clk,
  (* keep *) input logic ce_in,
  (* keep *) input logic we_in,
  (* keep *) input logic [5:0] addr_in,
  (* keep *) input logic [255:0] wd_in,
  output logic [255:0] rd_out,
  input  logic [255:0] any_data  // left open by the RTL; the check ties it to an input of the harness
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= any_data;
    end
  end

endmodule

// Stand-in for fakeram7_64x28 in the reset-window check: the read register takes any defined value on a read, so
// that two blocks with alike contents and equal pins read alike; what is written is not kept, and the
// check asserts instead that every pin is defined in every cycle of the window.
module fakeram7_64x28 (
  input  logic        clk,
  (* keep *) input logic ce_in,
  (* keep *) input logic we_in,
  (* keep *) input logic [5:0] addr_in,
  (* keep *) input logic [27:0] wd_in,
  output logic [27:0] rd_out,
  input  logic [27:0] any_data  // left open by the RTL; the check ties it to an input of the harness
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= any_data;
    end
  end

endmodule

