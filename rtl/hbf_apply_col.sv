// Apply column computing one chain sample per cycle.
module hbf_apply_col
  import hbf_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  work,
  input  logic [SYM_WORD-1:0]                   symbol,
  input  logic [PHASES*LAYERS*ELEMENT_BITS-1:0] coef_cur,
  input  logic [LAYERS*ELEMENT_BITS-1:0]        coef_alt,   // chain of phase 0 from the pending group 0 precoder
  input  logic [$clog2(PHASES)-1:0]             phase,
  input  logic                                  use_alt,
  input  logic [14:0]                           round_bias,
  input  logic [3:0]                            round_shift,
  output logic [2*OUT_BITS-1:0]                 sample,     // rounded half up
  output logic [1:0]                            tie,        // sample that the slice rounds to even
  output logic [1:0]                            clip_high   // sample clipped to the largest value
);

  localparam int CHAIN_COEF = LAYERS * ELEMENT_BITS;
  localparam int PRODUCT_BITS = SYM_BITS + COEF_BITS;
  localparam int HALF_BITS = PRODUCT_BITS + 2;
  localparam int SUM_BITS = PRODUCT_BITS + 3;

  logic                           clk_column;
  logic                           gate_enable;
  logic [SYM_WORD-1:0]            operand_symbol;
  logic [CHAIN_COEF-1:0]          operand_coef;
  logic signed [PRODUCT_BITS-1:0] term [4][LAYERS];        // ii, qq, iq, qi
  logic signed [PRODUCT_BITS-1:0] product [4*LAYERS];      // LAYERS * term + layer
  logic signed [HALF_BITS-1:0]    half_sum [2][2];          // part, pair of layers
  logic signed [HALF_BITS-1:0]    half [4];                 // 2 * part + pair
  logic signed [SUM_BITS-1:0]     sum [2];
  logic signed [SUM_BITS-1:0]     shifted [2];
  logic [OUT_BITS-1:0]            clipped [2];
  logic [14:0]                    tie_mask;
  logic [14:0]                    save_sum [2];             // carry-save form of the low sum bits
  logic [14:0]                    save_carry [2];
  logic [14:0]                    zero_test [2];
  logic                           in_range [2];

  // CLOCK GATE
  assign gate_enable = ~rst_n | work;

  hbf_clock_gate u_gate (
    .clk_in  (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .clk_out (clk_column)
  );

  // OPERANDS
  // The coefficient select and its wide fanout get a cycle of their own,
  // ahead of the multipliers.
  always_ff @(posedge clk_column) begin
    if (!rst_n) begin
      operand_symbol <= '0;
      operand_coef <= '0;
    end else if (use_alt) begin
      operand_symbol <= symbol;
      operand_coef <= coef_alt;
    end else begin
      operand_symbol <= symbol;
      operand_coef <= coef_cur[phase*CHAIN_COEF +: CHAIN_COEF];
    end
  end

  // REAL PRODUCTS
  for (genvar k = 0; k < LAYERS; k++) begin : g_layer
    logic signed [SYM_BITS-1:0]  x_i;
    logic signed [SYM_BITS-1:0]  x_q;
    logic signed [COEF_BITS-1:0] c_i;
    logic signed [COEF_BITS-1:0] c_q;

    assign x_i = operand_symbol[2*SYM_BITS*k +: SYM_BITS];
    assign x_q = operand_symbol[2*SYM_BITS*k+SYM_BITS +: SYM_BITS];
    assign c_i = operand_coef[ELEMENT_BITS*k +: COEF_BITS];
    assign c_q = operand_coef[ELEMENT_BITS*k+COEF_BITS +: COEF_BITS];
    assign term[0][k] = x_i * c_i;
    assign term[1][k] = x_q * c_q;
    assign term[2][k] = x_i * c_q;
    assign term[3][k] = x_q * c_i;
  end

  always_ff @(posedge clk_column) begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < LAYERS; k++) begin
        product[LAYERS * n + k] <= rst_n ? term[n][k] : '0;
      end
    end
  end

  // COMPLEX SUM OF LAYERS
  // The sum is split into two pairs of layers because eight products and the
  // rounding bias in one cycle miss the clock on RVT cells. The last stage
  // adds the pairs and the bias, where it has the time.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[0][h] = '0;
      half_sum[1][h] = '0;
      for (int k = 2 * h; k < 2 * h + 2; k++) begin
        half_sum[0][h] = half_sum[0][h] + HALF_BITS'(product[k]) - HALF_BITS'(product[LAYERS + k]);
        half_sum[1][h] = half_sum[1][h] + HALF_BITS'(product[2 * LAYERS + k]) + HALF_BITS'(product[3 * LAYERS + k]);
      end
    end
  end

  always_ff @(posedge clk_column) begin
    for (int n = 0; n < 2; n++) begin
      for (int h = 0; h < 2; h++) begin
        half[2 * n + h] <= rst_n ? half_sum[n][h] : '0;
      end
    end
  end

  // ROUND AND SATURATE
  // This stage ends in the slice output register.
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      sum[n] = SUM_BITS'(half[2 * n]) + SUM_BITS'(half[2 * n + 1]) + SUM_BITS'(round_bias);
      shifted[n] = sum[n] >>> round_shift;
      in_range[n] = shifted[n][SUM_BITS-1:OUT_BITS-1] == '0 || shifted[n][SUM_BITS-1:OUT_BITS-1] == '1;
      if (in_range[n]) begin
        clipped[n] = shifted[n][OUT_BITS-1:0];
      end else begin
        clipped[n] = {shifted[n][SUM_BITS-1], {(OUT_BITS-1){~shifted[n][SUM_BITS-1]}}};
      end
    end
  end

  assign sample = {clipped[1], clipped[0]};

  // TIES
  // The bias has rounded a tie up, and the slice rounds it to even. A tie
  // leaves the sum's low round_shift bits at zero. They are tested on the
  // carry-save form of the sum, without its carries, because the sum itself
  // arrives too late: the low k bits of x + y are zero exactly when bit i of
  // x ^ y equals bit i-1 of x | y for every i below k.
  assign tie_mask = 15'((16'd1 << round_shift) - 16'd1);

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      save_sum[n] = half[2 * n][14:0] ^ half[2 * n + 1][14:0] ^ round_bias;
      save_carry[n] = {(half[2 * n][13:0] & half[2 * n + 1][13:0]) | (half[2 * n][13:0] & round_bias[13:0])
                       | (half[2 * n + 1][13:0] & round_bias[13:0]), 1'b0};
      zero_test[n] = save_sum[n] ^ save_carry[n] ^ {save_sum[n][13:0] | save_carry[n][13:0], 1'b0};
      tie[n] = round_shift != '0 && (zero_test[n] & tie_mask) == '0;
      clip_high[n] = !in_range[n] && !shifted[n][SUM_BITS-1];
    end
  end

endmodule
