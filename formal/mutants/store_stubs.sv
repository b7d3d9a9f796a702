// Free store SRAM and an ungated clock: the checked signals hang on no gated register.
module hbf_sram_256x128 (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         exercise,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
endmodule

module hbf_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);
  assign clk_out = clk_in;
endmodule
