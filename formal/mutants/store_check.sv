// Store of one slice behind a requester that keeps the store port rules, or behind free inputs.
module store_check
  import hbf_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               cfg_exercise,
  input  logic               fetch_read,
  input  logic [6:0]         fetch_group,
  input  logic               flip,
  input  logic               store_hold,
  input  logic               start,          // requester's free choices
  input  logic               start_write,
  input  logic [ST_ADDR-1:0] start_addr,
  input  logic               free_req,
  input  logic               free_we,
  input  logic [ST_ADDR-1:0] free_addr,
  input  logic [4:0]         free_beat,
  input  logic [ST_DATA-1:0] st_wdata
);

  logic                 st_req;
  logic                 st_we;
  logic [ST_ADDR-1:0]   st_addr;
  logic [4:0]           st_beat;
  logic                 st_gnt;
  logic                 st_rvalid;
  logic [ST_DATA-1:0]   st_rdata;
  logic                 fetch_return;
  logic                 fetch_valid;
  logic [WORD_BITS-1:0] fetch_data;
  logic                 alt_load;
  logic [WORD_BITS-1:0] staged;
  logic                 pending_group0;

  hbf_store u_store (
    .clk_core (clk_core), .rst_n (rst_n), .scan_en (1'b0), .cfg_exercise (cfg_exercise),
    .st_req (st_req), .st_we (st_we), .st_addr (st_addr), .st_beat (st_beat), .st_wdata (st_wdata),
    .st_gnt (st_gnt), .st_rvalid (st_rvalid), .st_rdata (st_rdata),
    .fetch_read (fetch_read), .fetch_group (fetch_group), .fetch_return (fetch_return),
    .fetch_valid (fetch_valid), .fetch_data (fetch_data), .alt_load (alt_load), .staged (staged),
    .flip (flip), .store_hold (store_hold), .pending_group0 (pending_group0)
  );

  // POWER-UP RESET
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

`ifdef PORT_RULES
  // REQUESTER
  // A burst starts only after st_gnt was seen high, and the next one only after st_gnt was then seen
  // low. A write burst is 24 beats in consecutive cycles, beat numbers 0 to 23, one address. A reset
  // drops the burst under way.
  logic                 busy = 1'b0;
  logic                 writing;
  logic [4:0]           beat;
  logic [ST_ADDR-1:0]   address;
  logic                 gnt_high_seen;
  logic                 gnt_low_seen;
  logic                 may_start;

  assign may_start = gnt_high_seen && !busy && (gnt_low_seen || st_gnt);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
      writing <= 1'b0;
      beat <= '0;
      address <= '0;
      gnt_high_seen <= 1'b0;
      gnt_low_seen <= 1'b1;
    end else if (start && may_start) begin
`ifdef SHORT_BURST
      busy <= 1'b0;
`else
      busy <= start_write;
`endif
      writing <= start_write;
      beat <= 5'd1;
      address <= start_addr;
      gnt_high_seen <= 1'b0;
      gnt_low_seen <= 1'b0;
    end else begin
      if (busy) begin
        beat <= beat + 5'd1;
        if (beat == 5'(ST_BEATS - 1)) busy <= 1'b0;
      end
      if (st_gnt && gnt_low_seen) gnt_high_seen <= 1'b1;
      if (!st_gnt) gnt_low_seen <= 1'b1;
    end
  end

  always_comb begin
    if (start && may_start) begin
      st_req = 1'b1;
      st_we = start_write;
      st_addr = start_addr;
`ifdef SHORT_BURST
      st_beat = free_beat;
`else
      st_beat = '0;
`endif
    end else if (busy) begin
      st_req = 1'b1;
      st_we = 1'b1;
      st_addr = address;
      st_beat = beat;
    end else begin
      st_req = 1'b0;
      st_we = free_we;
      st_addr = free_addr;
      st_beat = free_beat;
    end
  end
`else
  assign st_req = free_req;
  assign st_we = free_we;
  assign st_addr = free_addr;
  assign st_beat = free_beat;
`endif

  // BUFFER CONTENT
  // The buffer is settled once a load or 24 beats have passed through it since the last reset.
  logic [4:0] beats_in = '0;
  logic       loaded = 1'b0;
  logic       settled;
  logic       request_before = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beats_in <= '0;
      loaded <= 1'b0;
    end else begin
      if (u_store.beat_in && beats_in < 5'd24) beats_in <= beats_in + 5'd1;
      if (u_store.state == 3'd4) loaded <= 1'b1;
    end
    request_before <= u_store.sram_req;
  end

  assign settled = beats_in == 5'd24 || loaded;

  always_comb begin
    if (!first && rst_n) begin
`ifdef PORT_RULES
      // mutant 108
      if (u_store.sram_write) assert (settled);
      if (u_store.state == 3'd5) assert (loaded);
`ifndef SHORT_BURST
      // inductive invariants
      if (u_store.state == 3'd2) assert (settled);
      if (u_store.state == 3'd1) assert (u_store.req_q && u_store.we_q && beats_in >= u_store.beat_q);
      if (busy && beat == 5'd1) assert (u_store.state == 3'd0 && u_store.req_q && u_store.we_q && u_store.beat_q == '0);
      if (busy && beat > 5'd1) assert (u_store.state == 3'd1 && u_store.beat_q == beat - 5'd1);
      if (u_store.state == 3'd6) assert (loaded);
      if (st_gnt) assert (u_store.state == 3'd0);
      assert (beats_in <= 5'd24);
      if (gnt_high_seen) assert (st_gnt && !u_store.req_q && !busy);
`endif
`else
      // mutant 11
      if (u_store.fetch_valid) assert (request_before);
      if (u_store.state == 3'd4 && u_store.read_keep) assert (request_before);
`endif
    end
  end

  always_comb begin
`ifdef PORT_RULES
    cover (u_store.sram_write && !u_store.burst_region);
    cover (u_store.state == 3'd5);
`else
    cover (u_store.fetch_valid);
    cover (u_store.state == 3'd4 && u_store.read_keep);
`endif
  end

endmodule
