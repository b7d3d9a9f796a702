// Reset pipeline from the pin to the slices and the top units.
module hbf_reset (
  input  logic       clk_core,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,      // to the slices, which register it once more
  output logic [3:0] port_rst_n,       // top pipeline registers of each slice
  output logic [3:0] arb_rst_n,        // store port arbiters
  output logic       ingest_rst_n,
  output logic       beam_rst_n,
  output logic       regs_rst_n,
  output logic       qr_rst_n
);

  logic pin_rst_n;                     // placed beside the pin
  logic spine_rst_n;                   // placed at the middle of the spine

  // PIN AND SPINE STAGES
  always_ff @(posedge clk_core) begin
    pin_rst_n <= rst_n;
    spine_rst_n <= pin_rst_n;
  end

  // Every destination has a register of its own, placed beside it. The copies are equal, so
  // synthesis must keep them.
  always_ff @(posedge clk_core) begin
    slice_rst_n <= {4{spine_rst_n}};
    port_rst_n <= {4{spine_rst_n}};
    arb_rst_n <= {4{spine_rst_n}};
    ingest_rst_n <= spine_rst_n;
    beam_rst_n <= spine_rst_n;
    regs_rst_n <= spine_rst_n;
    qr_rst_n <= spine_rst_n;
  end

endmodule
