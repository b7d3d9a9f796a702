// Store arbiter and store of one slice, behind requesters whose group is below 66.
module store_addr_check
  import hbf_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,              // the arbiter's reset; the slice registers it once more
  input  logic               a_req,
  input  logic [ST_ADDR-1:0] a_addr,
  input  logic [4:0]         a_beat,
  input  logic [ST_DATA-1:0] a_wdata,
  input  logic               b_req,
  input  logic               b_we,
  input  logic [ST_ADDR-1:0] b_addr,
  input  logic [4:0]         b_beat,
  input  logic [ST_DATA-1:0] b_wdata,
  input  logic               cfg_exercise,
  input  logic               fetch_read,
  input  logic [6:0]         fetch_group,
  input  logic               flip,
  input  logic               store_hold
);

  logic                 a_gnt;
  logic                 a_rvalid;
  logic                 b_gnt;
  logic                 b_rvalid;
  logic [ST_DATA-1:0]   rdata;
  logic                 st_req;
  logic                 st_we;
  logic [ST_ADDR-1:0]   st_addr;
  logic [4:0]           st_beat;
  logic [ST_DATA-1:0]   st_wdata;
  logic                 st_gnt;
  logic                 st_rvalid;
  logic [ST_DATA-1:0]   st_rdata;
  logic                 fetch_return;
  logic                 fetch_valid;
  logic [WORD_BITS-1:0] fetch_data;
  logic                 alt_load;
  logic [WORD_BITS-1:0] staged;
  logic                 pending_group0;
  logic                 reset_n;

  hbf_store_arb u_arb (
    .clk_core (clk_core), .rst_n (rst_n),
    .a_req (a_req), .a_we (1'b1), .a_addr (a_addr), .a_beat (a_beat), .a_wdata (a_wdata),
    .a_gnt (a_gnt), .a_rvalid (a_rvalid),
    .b_req (b_req), .b_we (b_we), .b_addr (b_addr), .b_beat (b_beat), .b_wdata (b_wdata),
    .b_gnt (b_gnt), .b_rvalid (b_rvalid), .rdata (rdata),
    .st_req (st_req), .st_we (st_we), .st_addr (st_addr), .st_beat (st_beat), .st_wdata (st_wdata),
    .st_gnt (st_gnt), .st_rvalid (st_rvalid), .st_rdata (st_rdata)
  );

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  hbf_store u_store (
    .clk_core (clk_core), .rst_n (reset_n), .scan_en (1'b0), .cfg_exercise (cfg_exercise),
    .st_req (st_req), .st_we (st_we), .st_addr (st_addr), .st_beat (st_beat), .st_wdata (st_wdata),
    .st_gnt (st_gnt), .st_rvalid (st_rvalid), .st_rdata (st_rdata),
    .fetch_read (fetch_read), .fetch_group (fetch_group), .fetch_return (fetch_return),
    .fetch_valid (fetch_valid), .fetch_data (fetch_data), .alt_load (alt_load), .staged (staged),
    .flip (flip), .store_hold (store_hold), .pending_group0 (pending_group0)
  );

  // Two reset edges at the start, so that the slice's own register has passed one on.
  logic [1:0] reset_edges = '0;
  logic       reset_done;

  always_ff @(posedge clk_core) begin
    if (!rst_n && reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;
  end

  assign reset_done = reset_edges == 2'd2;

  // the ingest and QR lemmas
  always_comb begin
    if (!reset_done) assume (!rst_n);
    if (reset_done) assume (a_addr[6:0] < 7'd66 && b_addr[6:0] < 7'd66);
  end

  always_comb begin
    if (reset_done) begin
      // mutant 107
      if (u_store.state == 3'd2) assert (u_store.burst_known);
      // inductive invariants
      assert (st_addr[6:0] < 7'd66);
      if (reset_n) assert (u_store.addr_q[6:0] < 7'd66);
      if (u_store.state != 3'd0) assert (u_store.burst_known);
    end
  end

  always_comb begin
    if (reset_done) cover (u_store.sram_write && u_store.burst_group == 7'd65);
  end

endmodule
