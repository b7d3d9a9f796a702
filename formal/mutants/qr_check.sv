// QR engine control with a free engine, behind any record and load notices whose group is below 66.
module qr_check
  import hbf_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      rec_valid,
  input  logic [1:0]                rec_slice,
  input  logic [6:0]                rec_group,
  input  logic                      load_valid,
  input  logic [1:0]                load_slice,
  input  logic [6:0]                load_group,
  input  logic [SLICES-1:0]         qr_gnt,
  input  logic [SLICES-1:0]         qr_rvalid,
  input  logic [SLICES*ST_DATA-1:0] qr_rdata
);

  logic [SLICES-1:0]         qr_req;
  logic [SLICES-1:0]         qr_we;
  logic [SLICES*ST_ADDR-1:0] qr_addr;
  logic [SLICES*5-1:0]       qr_beat;
  logic [SLICES*ST_DATA-1:0] qr_wdata;

  hbf_qr u_qr (
    .clk_core (clk_core), .rst_n (rst_n), .scan_en (1'b0),
    .rec_valid (rec_valid), .rec_slice (rec_slice), .rec_group (rec_group),
    .load_valid (load_valid), .load_slice (load_slice), .load_group (load_group),
    .qr_req (qr_req), .qr_we (qr_we), .qr_addr (qr_addr), .qr_beat (qr_beat), .qr_wdata (qr_wdata),
    .qr_gnt (qr_gnt), .qr_rvalid (qr_rvalid), .qr_rdata (qr_rdata)
  );

  logic reset_done = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // the ingest lemma
  always_comb begin
    if (!reset_done) assume (!rst_n);
    if (reset_done && rec_valid) assume (rec_group < 7'd66);
  end

  always_comb begin
    if (reset_done) begin
      // mutant 100
      if (u_qr.arrive) assert (u_qr.arrive_group < 7'd66);
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (qr_addr[ST_ADDR*slice +: 7] < 7'd66);
      end
      // inductive invariants
      assert (u_qr.fetch_group < 7'd66);
      assert (u_qr.job_group < 7'd66);
      assert (u_qr.store_group < 7'd66);
      assert (u_qr.g_pick[0].u_pick.group < 7'd66);
      assert (u_qr.g_pick[1].u_pick.group < 7'd66);
      assert (u_qr.g_pick[2].u_pick.group < 7'd66);
      assert (u_qr.g_pick[3].u_pick.group < 7'd66);
    end
  end

  always_comb begin
    if (reset_done) cover (u_qr.arrive && u_qr.arrive_group == 7'd65);
    if (reset_done) cover (qr_req[2] && !qr_we[2] && qr_addr[23:16] == 8'd3);
  end

endmodule
