// Integrated clock gate with a scan-shift override.
module hbf_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (clk_out),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk_in)
  );

endmodule
