// Ingest alone, every input free: the group of each store burst and record notice is below 66.
module ingest_check
  import hbf_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              chs_tvalid,
  input  logic [255:0]      chs_tdata,
  input  logic              chs_tlast,
  input  logic [SLICES-1:0] st_gnt,
  input  logic              beam_ready
);

  logic                 chs_tready;
  logic [SLICES-1:0]    st_req;
  logic [ST_ADDR-1:0]   st_addr;
  logic [4:0]           st_beat;
  logic [ST_DATA-1:0]   st_wdata;
  logic                 rec_valid;
  logic [1:0]           rec_slice;
  logic [6:0]           rec_group;
  logic                 load_valid;
  logic [1:0]           load_slice;
  logic [6:0]           load_group;
  logic                 beam_valid;
  logic                 beam_codebook;
  logic                 beam_pol;
  logic [7:0]           beam_index;
  logic [255:0]         beam_data;
  logic                 reg_valid;
  logic [7:0]           reg_addr;
  logic [15:0]          reg_data;

  hbf_ingest u_ingest (
    .clk_core (clk_core), .rst_n (rst_n), .scan_en (1'b0),
    .chs_tvalid (chs_tvalid), .chs_tready (chs_tready), .chs_tdata (chs_tdata), .chs_tlast (chs_tlast),
    .st_req (st_req), .st_addr (st_addr), .st_beat (st_beat), .st_wdata (st_wdata), .st_gnt (st_gnt),
    .rec_valid (rec_valid), .rec_slice (rec_slice), .rec_group (rec_group),
    .load_valid (load_valid), .load_slice (load_slice), .load_group (load_group),
    .beam_valid (beam_valid), .beam_codebook (beam_codebook), .beam_pol (beam_pol),
    .beam_index (beam_index), .beam_data (beam_data), .beam_ready (beam_ready),
    .reg_valid (reg_valid), .reg_addr (reg_addr), .reg_data (reg_data)
  );

  // One reset edge at the start; the reset pin is free after it.
  logic reset_done = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  always_comb begin
    if (!reset_done) assume (!rst_n);
  end

  always_comb begin
    if (reset_done) begin
      assert (st_addr[6:0] < 7'd66);
      if (rec_valid) assert (rec_group < 7'd66);
      // inductive invariants
      if (u_ingest.state == 3'd3) assert (u_ingest.head_payload);
      if (u_ingest.state == 3'd5 || u_ingest.state == 3'd6 || u_ingest.state == 3'd7) begin
        assert (u_ingest.head_word && u_ingest.head_index < 8'd66);
      end
    end
  end

  always_comb begin
    if (reset_done) cover (u_ingest.state == 3'd5 && u_ingest.head_index == 8'd65);
    if (reset_done) cover (|st_req && st_addr == 8'd193);
  end

endmodule
