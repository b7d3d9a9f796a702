// Store port arbiter that lets the ingest and the QR engine take turns on one slice.
module hbf_store_arb
  import hbf_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,

  // REQUESTER A, INGEST
  input  logic                a_req,
  input  logic                a_we,
  input  logic [ST_ADDR-1:0]  a_addr,
  input  logic [4:0]          a_beat,
  input  logic [ST_DATA-1:0]  a_wdata,
  output logic                a_gnt,
  output logic                a_rvalid,

  // REQUESTER B, QR ENGINE
  input  logic                b_req,
  input  logic                b_we,
  input  logic [ST_ADDR-1:0]  b_addr,
  input  logic [4:0]          b_beat,
  input  logic [ST_DATA-1:0]  b_wdata,
  output logic                b_gnt,
  output logic                b_rvalid,

  output logic [ST_DATA-1:0]  rdata,   // read beats of either requester

  // SLICE STORE PORT
  output logic                st_req,
  output logic                st_we,
  output logic [ST_ADDR-1:0]  st_addr,
  output logic [4:0]          st_beat,
  output logic [ST_DATA-1:0]  st_wdata,
  input  logic                st_gnt,
  input  logic                st_rvalid,
  input  logic [ST_DATA-1:0]  st_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,                          // burst started, slice grant not yet seen low
    WAIT_HIGH                          // slice busy with the burst
  } state_t;

  state_t     state;
  logic       slice_gnt;               // st_gnt, registered after the channel
  logic [1:0] a_offered;               // a_gnt of the two previous cycles
  logic [1:0] b_offered;
  logic       turn_b;                  // the next offer goes to B
  logic       owner_b;                 // the burst under way is B's
  logic       start_a;
  logic       start_b;
  logic       forward_a;
  logic       forward_b;
  logic       offer;

  // BURST START
  // A grant lasts one cycle. The first beat is taken in that cycle or in the two after it, so that
  // a requester may register the grant before it starts, and two cycles with no grant follow every
  // offer to keep the windows of the two requesters apart.
  assign start_a = (state == IDLE) & a_req & (a_gnt | (|a_offered));
  assign start_b = (state == IDLE) & b_req & (b_gnt | (|b_offered)) & ~start_a;

  assign forward_a = start_a | ((state != IDLE) & ~owner_b & a_req);
  assign forward_b = start_b | ((state != IDLE) & owner_b & b_req);

  // GRANT OFFERS
  assign offer = (state == IDLE) & slice_gnt & ~a_gnt & ~b_gnt & ~(|a_offered) & ~(|b_offered) & ~start_a & ~start_b;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      slice_gnt <= 1'b0;
      a_gnt <= 1'b0;
      b_gnt <= 1'b0;
      a_offered <= '0;
      b_offered <= '0;
      turn_b <= 1'b0;
      owner_b <= 1'b0;
    end else begin
      slice_gnt <= st_gnt;
      a_gnt <= offer & ~turn_b;
      b_gnt <= offer & turn_b;
      a_offered <= {a_offered[0], a_gnt};
      b_offered <= {b_offered[0], b_gnt};

      // Round robin: after a burst the other requester is offered first.
      if (start_a) begin
        turn_b <= 1'b1;
        owner_b <= 1'b0;
      end else if (start_b) begin
        turn_b <= 1'b0;
        owner_b <= 1'b1;
      end else if (offer) begin
        turn_b <= ~turn_b;
      end

      case (state)
        IDLE: begin
          if (start_a | start_b) begin
            state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!slice_gnt) begin
            state <= WAIT_HIGH;
          end
        end
        default: begin
          if (slice_gnt) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // BEATS TO THE SLICE
  // Only one requester drives a beat at a time, so its own request selects the fields. The forward
  // decision gates the request alone, which keeps it off the wide select.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      st_req <= 1'b0;
      st_we <= 1'b0;
      st_addr <= '0;
      st_beat <= '0;
    end else begin
      st_req <= forward_a | forward_b;
      st_we <= a_req ? a_we : b_we;
      st_addr <= a_req ? a_addr : b_addr;
      st_beat <= a_req ? a_beat : b_beat;
    end
  end

  always_ff @(posedge clk_core) begin
    st_wdata <= a_req ? a_wdata : b_wdata;
  end

  // READ BEATS TO THE OWNER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      a_rvalid <= 1'b0;
      b_rvalid <= 1'b0;
    end else begin
      a_rvalid <= st_rvalid & ~owner_b;
      b_rvalid <= st_rvalid & owner_b;
    end
  end

  always_ff @(posedge clk_core) begin
    rdata <= st_rdata;
  end

endmodule
