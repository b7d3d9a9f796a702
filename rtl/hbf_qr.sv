// QR engine: takes fresh channel records from the slice stores and writes their precoders back.
module hbf_qr (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [1:0]   rec_slice,
  input  logic [6:0]   rec_group,
  input  logic         load_valid,
  input  logic [1:0]   load_slice,
  input  logic [6:0]   load_group,
  output logic [3:0]   qr_req,
  output logic [3:0]   qr_we,
  output logic [31:0]  qr_addr,
  output logic [19:0]  qr_beat,
  output logic [127:0] qr_wdata,
  input  logic [3:0]   qr_gnt,
  input  logic [3:0]   qr_rvalid,
  input  logic [127:0] qr_rdata
);

  import hbf_pkg::*;

  localparam int BEAT_BITS = 5;

  // The word buffer holds the next record from its read until the record moves into the
  // engine, and then the precoder of the job before until its write burst has gone out. Both
  // move in one exchange, element by element.
  typedef enum logic [2:0] {
    EMPTY,
    FILLING,
    RECORD,
    EXCHANGE,
    RESULT,
    WRITING
  } buffer_t;

  logic                 clk_qr;
  logic                 gate_enable;

  logic [GROUPS-1:0]    fresh [SLICES];
  logic                 any_fresh;
  logic [GROUPS-1:0]    rec_groups;
  logic [GROUPS-1:0]    load_groups;
  logic [GROUPS-1:0]    issued_groups;
  logic                 arrive;              // rec_valid of the cycle before, for the search
  logic [1:0]           arrive_slice;
  logic [6:0]           arrive_group;
  logic [SLICES-1:0]    found;
  logic [6:0]           candidate [SLICES];
  logic [SLICES-1:0]    waiting;             // any fresh bit of the slice
  logic [1:0]           turn_next;
  logic [1:0]           turn_slice;          // next slice in turn with a fresh record
  logic                 turn_held;
  logic [1:0]           last_slice;

  logic [SLICES-1:0]    port_ready;
  logic [SLICES-1:0]    wait_low;            // a burst was started and qr_gnt has not yet been seen low
  logic                 read_start;
  logic [1:0]           read_slice;
  logic [6:0]           read_group;
  logic                 issued;              // read_start of the cycle before
  logic [1:0]           issued_slice;
  logic [6:0]           issued_group;
  logic                 write_start;

  buffer_t              buffer_state;
  logic [WORD_BITS-1:0] buffer;
  logic [31:0][ST_DATA-1:0] buffer_beats;      // padded to a power of two for the beat select
  logic [4:0]           beat;
  logic [1:0]           fetch_slice;
  logic [6:0]           fetch_group;
  logic                 fetch_cancelled;
  logic                 fetch_hit;
  logic [1:0]           store_slice;
  logic [6:0]           store_group;
  logic                 store_cancelled;
  logic                 store_hit;
  logic                 exchange_converting;

  logic                 job_active;
  logic [1:0]           job_slice;
  logic [6:0]           job_group;
  logic                 job_cancelled;
  logic                 job_hit;
  logic                 job_kept;
  logic                 record_kept;

  logic                 engine_ready;
  logic                 engine_finished;
  logic                 exchange;
  logic                 convert;
  logic                 load;
  logic [4:0]           record_element;
  logic                 result_valid;
  logic [4:0]           result_element;
  logic [23:0]          result_data;
  logic                 exchange_done;

  // CLOCK GATE
  assign any_fresh = |{fresh[0], fresh[1], fresh[2], fresh[3]};
  assign gate_enable = !rst_n
                     || rec_valid
                     || load_valid
                     || any_fresh
                     || buffer_state != EMPTY
                     || job_active
                     || !engine_ready
                     || |wait_low
                     || |qr_req;

  hbf_clock_gate u_clock_gate (
    .clk_in  (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .clk_out (clk_qr)
  );

  // CANCELLATION
  // A precoder load cancels every job of its group whose result burst has not started, also
  // when the load comes in the cycle in which the job would move on.
  assign fetch_hit = load_valid && load_slice == fetch_slice && load_group == fetch_group;
  assign job_hit = load_valid && load_slice == job_slice && load_group == job_group;
  assign store_hit = load_valid && load_slice == store_slice && load_group == store_group;

  // FRESH RECORDS
  // A fresh bit is cleared, and the search moves on, in the cycle after the read request is
  // issued, which keeps the decode off the path of the choice. No second choice can come in
  // between, because the word buffer is then filling.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      rec_groups[group] = rec_group == 7'(group);
      load_groups[group] = load_group == 7'(group);
      issued_groups[group] = issued_group == 7'(group);
    end
  end

  always_ff @(posedge clk_qr) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        fresh[slice] <= '0;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (load_valid && load_slice == 2'(slice) && load_groups[group]) begin
            fresh[slice][group] <= 1'b0;
          end else if (rec_valid && rec_slice == 2'(slice) && rec_groups[group]) begin
            fresh[slice][group] <= 1'b1;
          end else if (issued && issued_slice == 2'(slice) && issued_groups[group]) begin
            fresh[slice][group] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_qr) begin
    if (!rst_n) begin
      arrive <= 1'b0;
    end else begin
      arrive <= rec_valid;
    end
    arrive_slice <= rec_slice;
    arrive_group <= rec_group;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pick
    hbf_qr_pick u_pick (
      .clk_core     (clk_qr),
      .rst_n        (rst_n),
      .fresh        (fresh[slice]),
      .arrive       (arrive && arrive_slice == 2'(slice)),
      .arrive_group (arrive_group),
      .serve        (issued && issued_slice == 2'(slice)),
      .served_group (issued_group),
      .found        (found[slice]),
      .group        (candidate[slice])
    );

    assign waiting[slice] = |fresh[slice];
  end

  // JOB ORDER
  // The turn goes to the first slice with a fresh record, from the one after the last served. Once
  // that slice's search has found a group, the turn stays on it until its read starts, so that a
  // slice is never passed over while it waits for its grant. The turn is registered from the fresh
  // bits and last_slice of the cycle before. The lag is harmless, because the buffer fills for at
  // least 24 cycles after a read starts, and issued releases the hold, since the served group is
  // still found in that cycle.
  assign turn_held = found[turn_slice] && !issued;

  always_comb begin
    turn_next = 2'(last_slice + 2'd1);
    for (int step = SLICES; step >= 1; step--) begin
      if (waiting[2'(last_slice + 2'(step))]) begin
        turn_next = 2'(last_slice + 2'(step));
      end
    end
    if (turn_held) begin
      turn_next = turn_slice;
    end
  end

  assign read_start = found[turn_slice]
                   && port_ready[turn_slice]
                   && !(write_start && store_slice == turn_slice)
                   && buffer_state == EMPTY
                   && !convert;
  assign read_slice = turn_slice;
  assign read_group = candidate[turn_slice];

  always_ff @(posedge clk_qr) begin
    if (!rst_n) begin
      turn_slice <= 2'd0;
      last_slice <= 2'd3;
      issued <= 1'b0;
    end else begin
      turn_slice <= turn_next;
      issued <= read_start;
      if (read_start) begin
        last_slice <= read_slice;
      end
    end
    issued_slice <= read_slice;
    issued_group <= read_group;
  end

  // EXCHANGE
  // A finished precoder needs the buffer empty or holding a record. A cancelled job only
  // releases the engine, and a cancelled record is dropped when its turn comes.
  assign job_kept = job_active && !job_cancelled && !job_hit;
  assign record_kept = buffer_state == RECORD && !fetch_cancelled && !fetch_hit;

  always_comb begin
    exchange = 1'b0;
    convert = 1'b0;
    load = 1'b0;
    if (engine_finished) begin
      if (!job_kept) begin
        exchange = 1'b1;
        load = record_kept;
      end else if (buffer_state == EMPTY || buffer_state == RECORD) begin
        exchange = 1'b1;
        convert = 1'b1;
        load = record_kept;
      end
    end else if (engine_ready && buffer_state == RECORD) begin
      exchange = 1'b1;
      load = record_kept;
    end
  end

  hbf_qr_engine u_engine (
    .clk_core       (clk_qr),
    .rst_n          (rst_n),
    .exchange       (exchange),
    .convert        (convert),
    .load           (load),
    .ready          (engine_ready),
    .finished       (engine_finished),
    .record_element (record_element),
    .record_data    (buffer[ELEMENT_BITS*record_element +: ELEMENT_BITS]),
    .result_valid   (result_valid),
    .result_element (result_element),
    .result_data    (result_data),
    .exchange_done  (exchange_done)
  );

  always_ff @(posedge clk_qr) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_cancelled <= 1'b0;
      job_slice <= '0;
      job_group <= '0;
    end else if (exchange) begin
      job_active <= load;
      job_cancelled <= 1'b0;
      job_slice <= fetch_slice;
      job_group <= fetch_group;
    end else if (job_hit) begin
      job_cancelled <= 1'b1;
    end
  end

  // WORD BUFFER
  assign write_start = buffer_state == RESULT && port_ready[store_slice] && !store_hit;

  always_ff @(posedge clk_qr) begin
    if (!rst_n) begin
      buffer_state <= EMPTY;
      beat <= '0;
      fetch_slice <= '0;
      fetch_group <= '0;
      fetch_cancelled <= 1'b0;
      store_slice <= '0;
      store_group <= '0;
      store_cancelled <= 1'b0;
      exchange_converting <= 1'b0;
    end else begin
      if (fetch_hit) begin
        fetch_cancelled <= 1'b1;
      end
      if (store_hit) begin
        store_cancelled <= 1'b1;
      end
      unique case (buffer_state)
        EMPTY: begin
          if (read_start) begin
            buffer_state <= FILLING;
            beat <= '0;
            fetch_slice <= read_slice;
            fetch_group <= read_group;
            fetch_cancelled <= load_valid && load_slice == read_slice && load_group == read_group;
          end
        end
        RECORD: begin
          if (fetch_cancelled) begin
            buffer_state <= EMPTY;
          end
        end
        FILLING: begin
          if (qr_rvalid[fetch_slice]) begin
            beat <= beat + 5'd1;
            if (beat == 5'(ST_BEATS - 1)) begin
              buffer_state <= RECORD;
            end
          end
        end
        RESULT: begin
          if (write_start) begin
            buffer_state <= WRITING;
            beat <= 5'd1;
          end else if (store_hit) begin
            buffer_state <= EMPTY;
          end
        end
        WRITING: begin
          beat <= beat + 5'd1;
          if (beat == 5'(ST_BEATS - 1)) begin
            buffer_state <= EMPTY;
          end
        end
        EXCHANGE: begin
          if (exchange_done) begin
            buffer_state <= exchange_converting && !store_cancelled && !store_hit ? RESULT : EMPTY;
          end
        end
        default: begin
        end
      endcase
      if (exchange) begin
        exchange_converting <= convert;
        if (convert) begin
          store_slice <= job_slice;
          store_group <= job_group;
          store_cancelled <= 1'b0;
        end
        if (convert || load) begin
          buffer_state <= EXCHANGE;
        end else if (buffer_state == RECORD) begin
          buffer_state <= EMPTY;
        end
      end
    end
  end

  // Beats and elements are written at constant positions. A write at a variable position becomes
  // a shift by a negative amount in the written netlist, and the simulator keeps only beat 0 of it.
  always_ff @(posedge clk_qr) begin
    for (int index = 0; index < ST_BEATS; index++) begin
      if (buffer_state == FILLING && qr_rvalid[fetch_slice] && beat == 5'(index)) begin
        buffer[ST_DATA*index +: ST_DATA] <= qr_rdata[ST_DATA*fetch_slice +: ST_DATA];
      end
    end
    for (int element = 0; element < CHAINS * LAYERS; element++) begin
      if (result_valid && result_element == 5'(element)) begin
        buffer[ELEMENT_BITS*element +: ELEMENT_BITS] <= result_data;
      end
    end
  end

  // The write burst reads its beats from a copy padded to 32, so that a beat count past the end,
  // which only a power-up state can hold, selects zero rather than an unknown value.
  assign buffer_beats = {256'd0, buffer};

  // REQUESTER PORTS
  // Every requester output is a register. A burst starts in the cycle after qr_gnt was seen high.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_port
    assign port_ready[slice] = qr_gnt[slice]
                            && !wait_low[slice]
                            && !(buffer_state == WRITING && store_slice == 2'(slice));

    always_ff @(posedge clk_qr) begin
      if (!rst_n) begin
        wait_low[slice] <= 1'b0;
        qr_req[slice] <= 1'b0;
        qr_we[slice] <= 1'b0;
        qr_addr[ST_ADDR*slice +: ST_ADDR] <= '0;
        qr_beat[BEAT_BITS*slice +: BEAT_BITS] <= '0;
        qr_wdata[ST_DATA*slice +: ST_DATA] <= '0;
      end else begin
        qr_req[slice] <= 1'b0;
        qr_we[slice] <= 1'b0;
        qr_addr[ST_ADDR*slice +: ST_ADDR] <= '0;
        qr_beat[BEAT_BITS*slice +: BEAT_BITS] <= '0;
        qr_wdata[ST_DATA*slice +: ST_DATA] <= '0;
        if (write_start && store_slice == 2'(slice)) begin
          qr_req[slice] <= 1'b1;
          qr_we[slice] <= 1'b1;
          qr_addr[ST_ADDR*slice +: ST_ADDR] <= {1'b1, store_group};
          qr_wdata[ST_DATA*slice +: ST_DATA] <= buffer[ST_DATA-1:0];
        end else if (buffer_state == WRITING && store_slice == 2'(slice)) begin
          qr_req[slice] <= 1'b1;
          qr_we[slice] <= 1'b1;
          qr_addr[ST_ADDR*slice +: ST_ADDR] <= {1'b1, store_group};
          qr_beat[BEAT_BITS*slice +: BEAT_BITS] <= beat;
          qr_wdata[ST_DATA*slice +: ST_DATA] <= buffer_beats[beat];
        end else if (read_start && read_slice == 2'(slice)) begin
          qr_req[slice] <= 1'b1;
          qr_addr[ST_ADDR*slice +: ST_ADDR] <= {1'b0, read_group};
        end
        if ((write_start && store_slice == 2'(slice)) || (read_start && read_slice == 2'(slice))) begin
          wait_low[slice] <= 1'b1;
        end else if (!qr_gnt[slice]) begin
          wait_low[slice] <= 1'b0;
        end
      end
    end
  end

endmodule
