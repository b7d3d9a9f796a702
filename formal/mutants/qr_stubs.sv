// Free stand-in for the QR engine: its outputs are left undriven and made free.
module hbf_qr_engine (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        exchange,
  input  logic        convert,
  input  logic        load,
  output logic        ready,
  output logic        finished,
  output logic [4:0]  record_element,
  input  logic [23:0] record_data,
  output logic        result_valid,
  output logic [4:0]  result_element,
  output logic [23:0] result_data,
  output logic        exchange_done
);
endmodule

// The clock runs ungated. Every register of hbf_qr hangs on this one gate and a gated edge holds
// them all, so the ungated module reaches every state that the gated one reaches.
module hbf_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);
  assign clk_out = clk_in;
endmodule
