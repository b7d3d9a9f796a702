// Beam controller that issues the analog codewords on each symbol pulse.
module hbf_beam
  import hbf_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                exercise,

  // RADIO TIMING
  input  logic                tmg_slot,
  input  logic                tmg_symbol,

  // WRITES FROM THE INGEST
  input  logic                write_valid,
  input  logic                write_codebook,     // 1 codebook entry, 0 schedule entry
  input  logic                write_pol,
  input  logic [7:0]          write_index,
  input  logic [255:0]        write_data,
  output logic                write_ready,

  // CODEWORD BEATS
  output logic                cw_valid,
  output logic [2:0]          cw_addr,
  output logic [CW_DATA-1:0]  cw_data
);

  // Steps of an issue, counted from the cycle after the registered tmg_symbol. The codebooks are
  // read two cycles late so that every write accepted up to the pulse has landed first.
  localparam logic [3:0] STEP_SCHEDULE = 4'd1;     // schedule read, codebook read registered
  localparam logic [3:0] STEP_CAPTURE = 4'd3;      // codebook data taken
  localparam logic [3:0] STEP_FIRST_BEAT = 4'd4;
  localparam logic [3:0] STEP_LAST_BEAT = STEP_FIRST_BEAT + 4'(CW_BEATS - 1);
  localparam logic [3:0] STEP_LAST = 4'd13;        // last cycle that ignores tmg_symbol

  logic                 beam_clk;
  logic                 gate_enable;
  logic                 symbol_pulse;              // tmg_symbol, registered
  logic                 slot_pulse;                // tmg_slot, registered
  logic [3:0]           step;
  logic [3:0]           position;
  logic [3:0]           issue_entry;
  logic                 issue_start;
  logic                 schedule_step;             // step is STEP_SCHEDULE
  logic [3:0]           entry;                     // schedule entry of the issue
  logic [7:0]           schedule [2*SCHEDULE_ENTRIES];   // SCHEDULE_ENTRIES * polarization + entry
  logic [15:0][7:0]     schedule_row [2];          // padded to a power of two for the entry select
  logic [2*256-1:0]     codeword;                  // polarization 1 above polarization 0
  logic [1:0]           codebook_write;
  logic [1:0]           codebook_req;
  logic [1:0]           codebook_we;
  logic [$clog2(BEAMS)-1:0] codebook_addr [2];
  logic [255:0]         codebook_rdata [2];
  logic                 beat_step;
  logic [2:0]           beat;

  // TIMING INPUTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      symbol_pulse <= 1'b0;
      slot_pulse <= 1'b0;
    end else begin
      symbol_pulse <= tmg_symbol;
      slot_pulse <= tmg_slot;
    end
  end

  // CLOCK GATE
  assign gate_enable = ~rst_n | symbol_pulse | slot_pulse | (step != 4'd0) | write_valid | (|codebook_req);

  hbf_clock_gate u_gate (
    .clk_in  (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .clk_out (beam_clk)
  );

  // ISSUE SEQUENCE
  assign issue_start = symbol_pulse & (step == 4'd0);
  assign issue_entry = slot_pulse ? 4'd0 : position;

  always_ff @(posedge beam_clk) begin
    if (!rst_n) begin
      step <= '0;
      position <= '0;
      entry <= '0;
      schedule_step <= 1'b0;
    end else begin
      schedule_step <= issue_start;
      if (issue_start) begin
        step <= STEP_SCHEDULE;
        entry <= issue_entry;
        position <= (issue_entry == 4'(SCHEDULE_ENTRIES - 1)) ? 4'd0 : issue_entry + 4'd1;
      end else begin
        if (slot_pulse) begin
          position <= '0;
        end
        if (step == STEP_LAST) begin
          step <= '0;
        end else if (step != 4'd0) begin
          step <= step + 4'd1;
        end
      end
    end
  end

  // SCHEDULES
  // The schedule feeds the codebook address, so it is reset like every other address source.
  always_ff @(posedge beam_clk) begin
    if (!rst_n) begin
      for (int pol = 0; pol < 2; pol++) begin
        for (int index = 0; index < SCHEDULE_ENTRIES; index++) begin
          schedule[SCHEDULE_ENTRIES * pol + index] <= '0;
        end
      end
    end else if (write_valid & ~write_codebook & (write_index < 8'(SCHEDULE_ENTRIES))) begin
      schedule[SCHEDULE_ENTRIES * write_pol + 32'(write_index[3:0])] <= write_data[7:0];
    end
  end

  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      schedule_row[pol] = '0;
      for (int index = 0; index < SCHEDULE_ENTRIES; index++) begin
        schedule_row[pol][index] = schedule[SCHEDULE_ENTRIES * pol + index];
      end
    end
  end

  // CODEBOOKS
  // The wrapper inputs come from registers. The issue read is registered in the schedule step and
  // wins, so a codebook write waits through that one step and a write accepted after the pulse
  // applies from the next issue. The write data stays on write_data, which the ingest holds for the
  // cycle after the write is taken.
  assign write_ready = ~write_codebook | ~schedule_step;

  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      codebook_write[pol] = write_valid & write_codebook & write_ready & (write_pol == pol[0]);
    end
  end

  always_ff @(posedge beam_clk) begin
    if (!rst_n) begin
      codebook_req <= '0;
      codebook_we <= '0;
      codebook_addr[0] <= '0;
      codebook_addr[1] <= '0;
    end else begin
      for (int pol = 0; pol < 2; pol++) begin
        codebook_req[pol] <= codebook_write[pol] | schedule_step;
        codebook_we[pol] <= codebook_write[pol];
        if (schedule_step) begin
          codebook_addr[pol] <= schedule_row[pol][entry];
        end else if (codebook_write[pol]) begin
          codebook_addr[pol] <= write_index;
        end
      end
    end
  end

  hbf_sram_256x256 u_codebook_0 (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .exercise (exercise),
    .req      (codebook_req[0]),
    .we       (codebook_we[0]),
    .addr     (codebook_addr[0]),
    .wdata    (write_data),
    .rdata    (codebook_rdata[0])
  );

  hbf_sram_256x256 u_codebook_1 (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .exercise (exercise),
    .req      (codebook_req[1]),
    .we       (codebook_we[1]),
    .addr     (codebook_addr[1]),
    .wdata    (write_data),
    .rdata    (codebook_rdata[1])
  );

  always_ff @(posedge beam_clk) begin
    if (step == STEP_CAPTURE) begin
      codeword <= {codebook_rdata[1], codebook_rdata[0]};
    end
  end

  // CODEWORD BEATS
  assign beat_step = (step >= STEP_FIRST_BEAT) & (step <= STEP_LAST_BEAT);
  assign beat = 3'(step - STEP_FIRST_BEAT);

  always_ff @(posedge beam_clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_addr <= '0;
      cw_data <= '0;
    end else begin
      cw_valid <= beat_step;
      cw_addr <= beat_step ? beat : 3'd0;
      cw_data <= beat_step ? codeword[CW_DATA*beat +: CW_DATA] : '0;
    end
  end

endmodule
