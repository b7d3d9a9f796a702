// Channel stream parser that writes the slices, the beam controller and the registers.
module hbf_ingest
  import hbf_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CHANNEL STREAM
  input  logic                 chs_tvalid,
  output logic                 chs_tready,
  input  logic [255:0]         chs_tdata,
  input  logic                 chs_tlast,

  // STORE REQUESTS, ONE ARBITER PORT PER SLICE
  output logic [SLICES-1:0]    st_req,
  output logic [ST_ADDR-1:0]   st_addr,
  output logic [4:0]           st_beat,
  output logic [ST_DATA-1:0]   st_wdata,
  input  logic [SLICES-1:0]    st_gnt,

  // NOTICES TO THE QR ENGINE
  output logic                 rec_valid,
  output logic [1:0]           rec_slice,
  output logic [6:0]           rec_group,
  output logic                 load_valid,
  output logic [1:0]           load_slice,
  output logic [6:0]           load_group,

  // BEAM CONTROLLER WRITES
  output logic                 beam_valid,
  output logic                 beam_codebook,     // 1 codebook entry, 0 schedule entry
  output logic                 beam_pol,
  output logic [7:0]           beam_index,
  output logic [255:0]         beam_data,
  input  logic                 beam_ready,

  // REGISTER WRITES
  output logic                 reg_valid,
  output logic [7:0]           reg_addr,
  output logic [15:0]          reg_data
);

  typedef enum logic [2:0] {
    DISCARD,                           // after reset, up to the first tlast
    HEADER,
    HEADER_DONE,                       // the beat after a header, placed by the header's decode
    PAYLOAD,
    DROP,                              // malformed packet, up to its tlast
    WAIT_GRANT,
    SEND,
    SEND_END                           // waits to see the grant low
  } state_t;

  state_t          state;
  state_t          position;           // what the beat offered in this cycle is
  state_t          state_next;
  logic            ingest_clk;
  logic            gate_enable;
  logic            accept;

  logic [3:0]      head_type;
  logic [1:0]      head_slice;
  logic            head_pol;
  logic [7:0]      head_index;
  logic [15:0]     head_data;
  logic            head_last;
  logic            head_take;
  logic            head_payload;       // a known type with payload beats and its index in range
  logic            head_word;          // record or precoder
  logic            head_beam;          // codebook or schedule entry
  logic [1:0]      payload_count;      // payload beats taken so far
  logic            payload_last;
  logic [767:0]    payload;
  logic            payload_take;
  logic [31:0][ST_DATA-1:0] payload_beats;     // padded to a power of two for the beat select
  logic [4:0]      send_count;         // next beat to send
  logic            commit_word;
  logic            commit_beam;
  logic            beam_hold;
  logic            send_start;
  logic            send_done;
  logic            transfer_busy;

  // CLOCK GATE
  // The clock runs while a beat is offered and while anything is under way. chs_tready low counts
  // as work, so the ready that follows a reset or a transfer rises without a beat being offered.
  assign gate_enable = ~rst_n | chs_tvalid | ~chs_tready | beam_valid | reg_valid | rec_valid | load_valid | (state == HEADER_DONE);

  hbf_clock_gate u_gate (
    .clk_in  (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .clk_out (ingest_clk)
  );

  assign accept = chs_tvalid & chs_tready;

  // HEADER
  // The stream arrives late in the cycle, so a header is only registered as it is accepted, and it
  // is decoded from the registers in the next cycle. Its capture does not wait on chs_tvalid, since
  // the registers are read only after a header has been accepted.
  assign head_take = (position == HEADER) & chs_tready;

  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      head_type <= '0;
      head_slice <= '0;
      head_pol <= 1'b0;
      head_index <= '0;
      head_data <= '0;
      head_last <= 1'b0;
    end else if (head_take) begin
      head_type <= chs_tdata[3:0];
      head_slice <= chs_tdata[5:4];
      head_pol <= chs_tdata[6];
      head_index <= chs_tdata[15:8];
      head_data <= chs_tdata[31:16];
      head_last <= chs_tlast;
    end
  end

  assign head_word = (head_type == PKT_RECORD) | (head_type == PKT_PRECODER);
  assign head_beam = (head_type == PKT_CODEBOOK) | (head_type == PKT_SCHEDULE);

  always_comb begin
    case (head_type)
      PKT_RECORD, PKT_PRECODER: begin
        head_payload = head_index < 8'(GROUPS);
      end
      PKT_CODEBOOK: begin
        head_payload = 1'b1;
      end
      PKT_SCHEDULE: begin
        head_payload = head_index < 8'(SCHEDULE_ENTRIES);
      end
      default: begin
        head_payload = 1'b0;
      end
    endcase
  end

  // PACKET STATE
  always_comb begin
    if (state == HEADER_DONE) begin
      if (head_last) begin
        position = HEADER;
      end else if (head_payload) begin
        position = PAYLOAD;
      end else begin
        position = DROP;
      end
    end else begin
      position = state;
    end
  end

  assign payload_last = head_word ? (payload_count == 2'd2) : 1'b1;
  assign commit_word = accept & chs_tlast & (position == PAYLOAD) & payload_last & head_word;
  assign commit_beam = accept & chs_tlast & (position == PAYLOAD) & payload_last & head_beam;
  assign send_start = (state == WAIT_GRANT) & st_gnt[head_slice];
  assign send_done = (state == SEND) & (send_count == 5'(ST_BEATS));

  always_comb begin
    state_next = position;
    case (position)
      DISCARD, DROP: begin
        if (accept & chs_tlast) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (accept) begin
          state_next = HEADER_DONE;
        end
      end
      PAYLOAD: begin
        if (accept) begin
          if (payload_last & !chs_tlast) begin
            state_next = DROP;
          end else if (commit_word) begin
            state_next = WAIT_GRANT;
          end else if (chs_tlast) begin
            state_next = HEADER;
          end
        end
      end
      WAIT_GRANT: begin
        if (send_start) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (send_done) begin
          state_next = st_gnt[head_slice] ? SEND_END : HEADER;
        end
      end
      default: begin
        if (!st_gnt[head_slice]) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  // STREAM READY
  // A codebook or schedule write that the beam controller holds keeps its data in the first payload
  // segment, so the stream waits while it is held.
  assign beam_hold = beam_valid & ~beam_ready;
  assign transfer_busy = (state == WAIT_GRANT) | ((state == SEND) & ~(send_done & ~st_gnt[head_slice])) | ((state == SEND_END) & st_gnt[head_slice]);

  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      state <= DISCARD;
      chs_tready <= 1'b0;
    end else begin
      state <= state_next;
      chs_tready <= ~commit_word & ~transfer_busy & ~beam_hold;
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      payload_count <= '0;
    end else if (head_take) begin
      payload_count <= '0;
    end else if (accept & (position == PAYLOAD)) begin
      payload_count <= payload_count + 2'd1;
    end
  end

  // PAYLOAD BUFFER
  // A segment takes the bus in every cycle that could accept its beat, so the wide enable does not
  // wait on chs_tvalid. Only an accepted beat moves the count on.
  assign payload_take = (position == PAYLOAD) & chs_tready;

  always_ff @(posedge ingest_clk) begin
    for (int segment = 0; segment < 3; segment++) begin
      if (payload_take & (payload_count == 2'(segment))) begin
        payload[256*segment +: 256] <= chs_tdata;
      end
    end
  end

  // STORE BURST
  assign payload_beats = {256'd0, payload};

  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      st_req <= '0;
      st_addr <= '0;
      st_beat <= '0;
      send_count <= '0;
    end else begin
      if (send_start) begin
        st_req[head_slice] <= 1'b1;
        st_addr <= {head_type == PKT_PRECODER, head_index[6:0]};
        st_beat <= '0;
        send_count <= 5'd1;
      end else if (send_done) begin
        st_req <= '0;
      end else if (state == SEND) begin
        st_beat <= send_count;
        send_count <= send_count + 5'd1;
      end
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (send_start | (state == SEND)) begin
      st_wdata <= payload_beats[send_start ? 5'd0 : send_count];
    end
  end

  // QR ENGINE NOTICES
  // The precoder load notice goes out when the whole packet has been accepted, because a malformed
  // packet must leave the fresh bits and the jobs as they are.
  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      rec_valid <= send_done & (head_type == PKT_RECORD);
      load_valid <= commit_word & (head_type == PKT_PRECODER);
    end
  end

  assign rec_slice = head_slice;
  assign rec_group = head_index[6:0];
  assign load_slice = head_slice;
  assign load_group = head_index[6:0];

  // BEAM CONTROLLER WRITES
  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_codebook <= 1'b0;
      beam_pol <= 1'b0;
      beam_index <= '0;
    end else begin
      beam_valid <= commit_beam | beam_hold;
      if (!beam_hold) begin
        beam_codebook <= head_type == PKT_CODEBOOK;
        beam_pol <= head_pol;
        beam_index <= head_index;
      end
    end
  end

  assign beam_data = payload[255:0];

  // REGISTER WRITES
  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      reg_addr <= '0;
      reg_data <= '0;
    end else begin
      reg_valid <= (state == HEADER_DONE) & head_last & (head_type == PKT_REGISTER);
      if (state == HEADER_DONE) begin
        reg_addr <= head_index;
        reg_data <= head_data;
      end
    end
  end

endmodule
