// Original and mutant 94 arbiters side by side behind the reset pipeline.
module arb_miter
  import hbf_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               a_req,
  input  logic               a_we,
  input  logic [ST_ADDR-1:0] a_addr,
  input  logic [4:0]         a_beat,
  input  logic [ST_DATA-1:0] a_wdata,
  input  logic               b_req,
  input  logic               b_we,
  input  logic [ST_ADDR-1:0] b_addr,
  input  logic [4:0]         b_beat,
  input  logic [ST_DATA-1:0] b_wdata,
  input  logic               st_gnt,
  input  logic               st_rvalid,
  input  logic [ST_DATA-1:0] st_rdata
);

  localparam int OUT_BITS = 1 + 1 + 1 + 1 + ST_DATA + 1 + 1 + ST_ADDR + 5 + ST_DATA;

  logic [3:0]          slice_rst_n;
  logic [3:0]          port_rst_n;
  logic [3:0]          arb_rst_n;
  logic                ingest_rst_n;
  logic                beam_rst_n;
  logic                regs_rst_n;
  logic                qr_rst_n;
  logic [OUT_BITS-1:0] gold_out;
  logic [OUT_BITS-1:0] mutant_out;
  logic [4:0]          pin_low = '0;
  logic [1:0]          arb_low = '0;
  logic                synced = 1'b0;
  logic                equal_from_here;

  hbf_reset u_reset (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_rst_n  (slice_rst_n),
    .port_rst_n   (port_rst_n),
    .arb_rst_n    (arb_rst_n),
    .ingest_rst_n (ingest_rst_n),
    .beam_rst_n   (beam_rst_n),
    .regs_rst_n   (regs_rst_n),
    .qr_rst_n     (qr_rst_n)
  );

  hbf_store_arb #(.MUTANT(1'b0)) u_gold (
    .clk_core (clk_core), .rst_n (arb_rst_n[1]),
    .a_req (a_req), .a_we (a_we), .a_addr (a_addr), .a_beat (a_beat), .a_wdata (a_wdata),
    .a_gnt (gold_out[0]), .a_rvalid (gold_out[1]),
    .b_req (b_req), .b_we (b_we), .b_addr (b_addr), .b_beat (b_beat), .b_wdata (b_wdata),
    .b_gnt (gold_out[2]), .b_rvalid (gold_out[3]), .rdata (gold_out[4 +: ST_DATA]),
    .st_req (gold_out[ST_DATA + 4]), .st_we (gold_out[ST_DATA + 5]),
    .st_addr (gold_out[ST_DATA + 6 +: ST_ADDR]), .st_beat (gold_out[ST_DATA + ST_ADDR + 6 +: 5]),
    .st_wdata (gold_out[ST_DATA + ST_ADDR + 11 +: ST_DATA]),
    .st_gnt (st_gnt), .st_rvalid (st_rvalid), .st_rdata (st_rdata)
  );

  hbf_store_arb #(.MUTANT(1'b1)) u_mutant (
    .clk_core (clk_core), .rst_n (arb_rst_n[1]),
    .a_req (a_req), .a_we (a_we), .a_addr (a_addr), .a_beat (a_beat), .a_wdata (a_wdata),
    .a_gnt (mutant_out[0]), .a_rvalid (mutant_out[1]),
    .b_req (b_req), .b_we (b_we), .b_addr (b_addr), .b_beat (b_beat), .b_wdata (b_wdata),
    .b_gnt (mutant_out[2]), .b_rvalid (mutant_out[3]), .rdata (mutant_out[4 +: ST_DATA]),
    .st_req (mutant_out[ST_DATA + 4]), .st_we (mutant_out[ST_DATA + 5]),
    .st_addr (mutant_out[ST_DATA + 6 +: ST_ADDR]), .st_beat (mutant_out[ST_DATA + ST_ADDR + 6 +: 5]),
    .st_wdata (mutant_out[ST_DATA + ST_ADDR + 11 +: ST_DATA]),
    .st_gnt (st_gnt), .st_rvalid (st_rvalid), .st_rdata (st_rdata)
  );

  // RESET RULE
  // The pin is held low for at least 16 cycles each time it goes low.
  always_ff @(posedge clk_core) begin
    pin_low <= rst_n ? '0 : (pin_low == 5'd31 ? pin_low : pin_low + 5'd1);
    arb_low <= arb_rst_n[1] ? '0 : (arb_low == 2'd3 ? arb_low : arb_low + 2'd1);
    synced <= equal_from_here;
  end

  always_comb begin
    if (rst_n && pin_low != '0) assume (pin_low >= 5'd16);
  end

  // EQUAL STATE AND OUTPUTS
  // Three reset edges at the arbiter clear the mutant's offer history as well. In the first two edges
  // of a later reset the two offer histories may differ, while every output is held by the reset.
  assign equal_from_here = synced || arb_low == 2'd3;

  always_comb begin
    if (equal_from_here) begin
      assert (gold_out == mutant_out);
      if (arb_low == 2'd0 || arb_low == 2'd3) assert (u_gold.a_offered == u_mutant.a_offered);
      assert (u_gold.b_offered == u_mutant.b_offered);
      assert (u_gold.state == u_mutant.state);
      assert (u_gold.slice_gnt == u_mutant.slice_gnt);
      assert (u_gold.turn_b == u_mutant.turn_b);
      assert (u_gold.owner_b == u_mutant.owner_b);
    end
  end

endmodule
