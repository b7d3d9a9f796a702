// Resource element sequencing, ready pacing and east beat assembly of a slice.
module hbf_slice_ctrl
  import hbf_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // west port
  input  logic                          sym_valid,
  output logic                          sym_ready,
  input  logic                          sym_first,
  input  logic                          sym_slot,
  input  logic [SYM_WORD-1:0]           sym_data,

  // configuration
  input  logic                          cfg_enable,
  input  logic [3:0]                    cfg_shift,

  // east port
  output logic                          chain_valid,
  output logic                          chain_first,
  output logic                          chain_sel,
  output logic [CHAIN_WORD-1:0]         chain_data,

  // apply columns
  output logic                          column_work,
  output logic [SYM_WORD-1:0]           symbol,
  output logic [$clog2(PHASES)-1:0]     phase,
  output logic                          use_alt,
  output logic [14:0]                   round_bias,
  output logic [3:0]                    round_shift,
  input  logic [COLUMNS*2*OUT_BITS-1:0] column_sample,

  // coefficient fetch
  output logic                          fetch_start,
  output logic [6:0]                    fetch_group,
  input  logic                          fetch_return,
  output logic                          advance,

  // store
  output logic                          flip,
  output logic                          store_hold,
  input  logic                          pending_group0
);

  localparam int PHASE_BITS = $clog2(PHASES);
  localparam int PHASES_PER_BEAT = PHASES / 2;
  localparam int RE_BITS = $clog2(RES_PER_GROUP);

  typedef enum logic [2:0] {
    IDLE,                                   // disabled, no ready
    FETCH,                                  // group 0 precoder being read
    LOAD,                                   // group 0 into the working registers
    WAIT,                                   // discarding until sym_first
    RUN
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic                    valid_q;
  logic                    first_q;
  logic                    slot_q;
  logic                    enable_q;
  logic [3:0]              shift_q;
  logic                    ready_d1;
  logic                    ready_d2;
  logic                    expect_q;
  logic                    window_q;
  logic [PHASE_BITS-1:0]   pace;
  logic                    clk_symbol;
  logic                    symbol_enable;
  logic                    arrival;
  logic                    honoured;
  logic                    compute;
  logic                    group_start;
  logic                    group_last;
  logic                    group_end;
  logic [RE_BITS-1:0]      re_count;
  logic [RE_BITS-1:0]      re_next;
  logic [6:0]              group;
  logic [6:0]              group_next;
  logic [6:0]              group_after;
  logic                    honour_next;
  logic                    tail_valid;
  logic                    tail_last;
  logic                    tail_first;
  logic                    feed_valid;
  logic                    feed_first;
  logic [3:0]              shift_held;
  logic [3:0]              shift_now;
  logic [3:0]              stage1_shift;
  logic [3:0]              stage2_shift;
  logic [14:0]             stage1_bias;
  logic [14:0]             stage2_bias;
  logic [14:0]             bias_now;
  logic                    stage1_valid;
  logic                    stage2_valid;
  logic                    stage3_valid;
  logic [PHASE_BITS-1:0]   stage1_phase;
  logic [PHASE_BITS-1:0]   stage2_phase;
  logic [PHASE_BITS-1:0]   stage3_phase;
  logic                    stage1_first;
  logic                    stage2_first;
  logic                    stage3_first;
  logic                    beat_done;
  logic                    beat_sel;
  logic [CHAIN_WORD-1:0]   beat_data;

  // PORT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      slot_q <= 1'b0;
      enable_q <= 1'b0;
      shift_q <= '0;
    end else begin
      valid_q <= sym_valid;
      first_q <= sym_first;
      slot_q <= sym_slot;
      enable_q <= cfg_enable;
      shift_q <= cfg_shift;
    end
  end

  // SYMBOL REGISTER
  // It loads only in cycles where an RE can be at the port, and holds the RE
  // through all of its phases.
  assign symbol_enable = ~rst_n | ready_d2;

  hbf_clock_gate u_gate_symbol (
    .clk_in  (clk_core),
    .enable  (symbol_enable),
    .scan_en (scan_en),
    .clk_out (clk_symbol)
  );

  always_ff @(posedge clk_symbol) begin
    if (!rst_n) begin
      symbol <= '0;
    end else begin
      symbol <= sym_data;
    end
  end

  // READY PACING
  // An RE granted by a ready in cycle x is at the port in x + 2 and in the
  // port registers in x + 3.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pace <= '0;
      sym_ready <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      pace <= pace + 1'b1;
      sym_ready <= (pace == '0) && (state_next == WAIT || state_next == RUN);
      ready_d1 <= sym_ready;
      ready_d2 <= ready_d1;
      expect_q <= ready_d2;
    end
  end

  // ARRIVAL
  assign arrival = expect_q & valid_q;
  assign honoured = window_q & valid_q & first_q;
  assign flip = honoured & slot_q;
  assign use_alt = flip & pending_group0;
  assign compute = arrival & (enable_q | ~honoured) & (state == RUN | honoured);
  assign group_start = compute && re_count == '0;
  assign group_last = re_count == RE_BITS'(RES_PER_GROUP - 1);
  assign group_after = (group == 7'(GROUPS - 1)) ? '0 : group + 7'd1;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (enable_q) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (fetch_return) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = WAIT;
      end
      default: begin
        if (honoured) begin
          state_next = enable_q ? RUN : IDLE;
        end
      end
    endcase
  end

  // RE AND GROUP COUNTS
  always_comb begin
    re_next = re_count;
    group_next = group;
    if (compute) begin
      re_next = group_last ? '0 : re_count + 1'b1;
      group_next = group_last ? group_after : group;
    end else if (state_next != RUN) begin
      re_next = '0;
      group_next = '0;
    end
  end

  // The store keeps its SRAM writes out of every cycle in which an RE that
  // could start a slot is at the port. The bank of such a write can't be
  // known there, because the RE is only registered at the end of that cycle.
  assign honour_next = state_next == WAIT || (state_next == RUN && re_next == '0 && group_next == '0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      re_count <= '0;
      group <= '0;
      store_hold <= 1'b0;
      window_q <= 1'b0;
    end else begin
      state <= state_next;
      re_count <= re_next;
      group <= group_next;
      store_hold <= ready_d1 & honour_next;
      window_q <= store_hold;
    end
  end

  // COEFFICIENT FETCH
  assign fetch_start = group_start || (state == IDLE && enable_q);
  assign fetch_group = group_start ? group_after : '0;
  assign advance = state == LOAD || group_end;

  // PHASES OF THE RE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_last <= 1'b0;
      tail_first <= 1'b0;
      phase <= '0;
    end else if (compute) begin
      tail_valid <= 1'b1;
      tail_last <= group_last;
      tail_first <= honoured;
      phase <= PHASE_BITS'(1);
    end else if (tail_valid && phase == PHASE_BITS'(PHASES - 1)) begin
      tail_valid <= 1'b0;
      phase <= '0;
    end else if (tail_valid) begin
      phase <= phase + 1'b1;
    end
  end

  assign group_end = tail_valid && tail_last && phase == PHASE_BITS'(PHASES - 1);
  assign feed_valid = compute | tail_valid;
  assign feed_first = compute ? honoured : tail_first;
  assign column_work = feed_valid | stage1_valid | stage2_valid;

  // OUTPUT SHIFT
  assign shift_now = honoured ? shift_q : shift_held;
  assign bias_now = shift_now == '0 ? '0 : 15'd1 << (shift_now - 1'b1);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      shift_held <= '0;
      stage1_shift <= '0;
      stage2_shift <= '0;
      round_shift <= '0;
      stage1_bias <= '0;
      stage2_bias <= '0;
      round_bias <= '0;
    end else begin
      shift_held <= shift_now;
      stage1_shift <= shift_now;
      stage2_shift <= stage1_shift;
      round_shift <= stage2_shift;
      stage1_bias <= bias_now;
      stage2_bias <= stage1_bias;
      round_bias <= stage2_bias;
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage1_phase <= '0;
      stage2_phase <= '0;
      stage3_phase <= '0;
      stage1_first <= 1'b0;
      stage2_first <= 1'b0;
      stage3_first <= 1'b0;
    end else begin
      stage1_valid <= feed_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage1_phase <= phase;
      stage2_phase <= stage1_phase;
      stage3_phase <= stage2_phase;
      stage1_first <= feed_first;
      stage2_first <= stage1_first;
      stage3_first <= stage2_first;
    end
  end

  // BEAT ASSEMBLY
  if (PHASES_PER_BEAT == 1) begin : g_direct
    assign beat_done = stage3_valid;
    assign beat_sel = stage3_phase[0];
    assign beat_data = column_sample;
  end else begin : g_held
    logic [CHAIN_WORD/2-1:0] held;

    assign beat_done = stage3_valid & stage3_phase[0];
    assign beat_sel = stage3_phase[1];
    assign beat_data = {column_sample, held};

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        held <= '0;
      end else if (stage3_valid && !stage3_phase[0]) begin
        held <= column_sample;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_first <= 1'b0;
      chain_sel <= 1'b0;
      chain_data <= '0;
    end else begin
      chain_valid <= beat_done;
      chain_first <= beat_done & ~beat_sel & stage3_first;
      chain_sel <= beat_done & beat_sel;
      chain_data <= beat_done ? beat_data : '0;
    end
  end

endmodule
