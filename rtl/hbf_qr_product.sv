// Complex products for inner products, column updates, scaling and back-substitution sums.
module hbf_qr_product #(
  parameter int TAG_BITS = 5
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                issue,
  input  logic [1:0]          mode,           // DOT, UPDATE, BACK or SCALE
  input  logic                first,
  input  logic                last,
  input  logic                round,          // DOT: start the sum at 2^13, so sum >>> 14 is rounded
  input  logic                wide,           // SCALE: saturate to 24 bits, else to 16
  input  logic [4:0]          shift,
  input  logic [TAG_BITS-1:0] tag,
  input  logic signed [23:0]  a_re,
  input  logic signed [23:0]  a_im,
  input  logic signed [15:0]  b_re,
  input  logic signed [15:0]  b_im,
  output logic [TAG_BITS-1:0] fetch_tag,      // element whose v (UPDATE) or q (BACK) is due
  input  logic signed [15:0]  fetch_re,
  input  logic signed [15:0]  fetch_im,
  output logic                write_valid,    // UPDATE and SCALE: element to be written in this cycle
  output logic                write_wide,
  output logic [TAG_BITS-1:0] write_tag,
  output logic signed [23:0]  write_re,
  output logic signed [23:0]  write_im,
  output logic                sum_valid,      // BACK: saturated sum of a row element
  output logic                dot_valid,      // DOT: sum over the column
  output logic [TAG_BITS-1:0] result_tag,
  output logic signed [23:0]  sum_re,
  output logic signed [23:0]  sum_im,
  output logic signed [37:0]  dot_re,
  output logic signed [37:0]  dot_im
);

  // DOT:    sum of conj(a) * b
  // UPDATE: fetch - rnd(a * b, shift), saturated to 16 bits
  // BACK:   fetch - sum of rnd(a * conj(b), shift), saturated to 24 bits
  // SCALE:  rnd(a * r, shift), saturated, where b carries r[10:0] and r[21:11]
  localparam logic [1:0] DOT = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] BACK = 2'd2;
  localparam logic [1:0] SCALE = 2'd3;
  localparam int DEPTH = 3;                   // operand register and two multiplier stages

  logic signed [23:0]  operand_a_re;
  logic signed [23:0]  operand_a_im;
  logic [23:0]         b_re_code;
  logic [23:0]         b_im_code;
  logic [23:0]         operand_b_re;          // Booth digits of b
  logic [23:0]         operand_b_im;
  logic [DEPTH-1:0]    valid_pipe;
  logic [1:0]          mode_pipe [DEPTH];
  logic [DEPTH-1:0]    first_pipe;
  logic [DEPTH-1:0]    last_pipe;
  logic [DEPTH-1:0]    round_pipe;
  logic [DEPTH-1:0]    wide_pipe;
  logic [4:0]          shift_pipe [DEPTH];
  logic [TAG_BITS-1:0] tag_pipe [DEPTH];
  logic signed [39:0]  real_real;
  logic signed [39:0]  imag_imag;
  logic signed [39:0]  real_imag;
  logic signed [39:0]  imag_real;
  logic signed [46:0]  rounding;

  logic                combine_valid;
  logic [1:0]          combine_mode;
  logic                combine_first;
  logic                combine_last;
  logic                combine_round;
  logic                combine_wide;
  logic [4:0]          combine_shift;
  logic [TAG_BITS-1:0] combine_tag;
  logic signed [46:0]  combine_re;
  logic signed [46:0]  combine_im;

  logic                scaled_valid;
  logic [1:0]          scaled_mode;
  logic                scaled_first;
  logic                scaled_last;
  logic                scaled_round;
  logic                scaled_wide;
  logic [TAG_BITS-1:0] scaled_tag;
  logic signed [37:0]  scaled_re;
  logic signed [37:0]  scaled_im;
  logic signed [15:0]  fetched_re;
  logic signed [15:0]  fetched_im;

  logic signed [37:0]  output_re;
  logic signed [37:0]  output_im;
  logic signed [37:0]  base_re;
  logic signed [37:0]  base_im;
  logic signed [37:0]  total_re;
  logic signed [37:0]  total_im;

  // OPERANDS
  // b is coded into Booth digits before its register, which keeps the decode out of the first
  // multiplier stage.
  hbf_qr_booth #(.B_BITS(16)) u_b_re_code (
    .b    (b_re),
    .code (b_re_code)
  );

  hbf_qr_booth #(.B_BITS(16)) u_b_im_code (
    .b    (b_im),
    .code (b_im_code)
  );

  always_ff @(posedge clk_core) begin
    operand_a_re <= a_re;
    operand_a_im <= a_im;
    operand_b_re <= b_re_code;
    operand_b_im <= b_im_code;
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      combine_valid <= 1'b0;
      scaled_valid <= 1'b0;
      sum_valid <= 1'b0;
      dot_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], issue};
      combine_valid <= valid_pipe[DEPTH-1];
      scaled_valid <= combine_valid;
      sum_valid <= scaled_valid && scaled_mode == BACK && scaled_last;
      dot_valid <= scaled_valid && scaled_mode == DOT && scaled_last;
    end
  end

  always_ff @(posedge clk_core) begin
    first_pipe <= {first_pipe[DEPTH-2:0], first};
    last_pipe <= {last_pipe[DEPTH-2:0], last};
    round_pipe <= {round_pipe[DEPTH-2:0], round};
    wide_pipe <= {wide_pipe[DEPTH-2:0], wide};
    mode_pipe[0] <= mode;
    shift_pipe[0] <= shift;
    tag_pipe[0] <= tag;
    for (int stage = 1; stage < DEPTH; stage++) begin
      mode_pipe[stage] <= mode_pipe[stage-1];
      shift_pipe[stage] <= shift_pipe[stage-1];
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  // PRODUCTS
  hbf_qr_multiplier #(.A_BITS(24), .B_BITS(16)) u_real_real (
    .clk_core (clk_core),
    .a        (operand_a_re),
    .b_code   (operand_b_re),
    .addend   ('0),
    .product  (real_real)
  );

  hbf_qr_multiplier #(.A_BITS(24), .B_BITS(16)) u_imag_imag (
    .clk_core (clk_core),
    .a        (operand_a_im),
    .b_code   (operand_b_im),
    .addend   ('0),
    .product  (imag_imag)
  );

  hbf_qr_multiplier #(.A_BITS(24), .B_BITS(16)) u_real_imag (
    .clk_core (clk_core),
    .a        (operand_a_re),
    .b_code   (operand_b_im),
    .addend   ('0),
    .product  (real_imag)
  );

  hbf_qr_multiplier #(.A_BITS(24), .B_BITS(16)) u_imag_real (
    .clk_core (clk_core),
    .a        (operand_a_im),
    .b_code   (operand_b_re),
    .addend   ('0),
    .product  (imag_real)
  );

  // COMBINE AND ROUND
  // conj(a) * b = (rr + ii) + j(ri - ir), a * b = (rr - ii) + j(ri + ir),
  // a * conj(b) = (rr + ii) + j(ir - ri), a * r = (rr + ri * 2^11) + j(ir + ii * 2^11).
  assign rounding = mode_pipe[DEPTH-1] == DOT ? 47'sd0 : 47'sd1 <<< (shift_pipe[DEPTH-1] - 5'd1);

  always_ff @(posedge clk_core) begin
    combine_mode <= mode_pipe[DEPTH-1];
    combine_first <= first_pipe[DEPTH-1];
    combine_last <= last_pipe[DEPTH-1];
    combine_round <= round_pipe[DEPTH-1];
    combine_wide <= wide_pipe[DEPTH-1];
    combine_shift <= mode_pipe[DEPTH-1] == DOT ? 5'd0 : shift_pipe[DEPTH-1];
    combine_tag <= tag_pipe[DEPTH-1];
    unique case (mode_pipe[DEPTH-1])
      UPDATE: begin
        combine_re <= 47'(real_real) - 47'(imag_imag) + rounding;
        combine_im <= 47'(real_imag) + 47'(imag_real) + rounding;
      end
      BACK: begin
        combine_re <= 47'(real_real) + 47'(imag_imag) + rounding;
        combine_im <= 47'(imag_real) - 47'(real_imag) + rounding;
      end
      SCALE: begin
        combine_re <= 47'(real_real) + (47'(real_imag) <<< 11) + rounding;
        combine_im <= 47'(imag_real) + (47'(imag_imag) <<< 11) + rounding;
      end
      default: begin
        combine_re <= 47'(real_real) + 47'(imag_imag);
        combine_im <= 47'(real_imag) - 47'(imag_real);
      end
    endcase
  end

  // SHIFT
  assign fetch_tag = combine_tag;

  always_ff @(posedge clk_core) begin
    scaled_mode <= combine_mode;
    scaled_first <= combine_first;
    scaled_last <= combine_last;
    scaled_round <= combine_round;
    scaled_wide <= combine_wide;
    scaled_tag <= combine_tag;
    scaled_re <= 38'(combine_re >>> combine_shift);
    scaled_im <= 38'(combine_im >>> combine_shift);
    fetched_re <= fetch_re;
    fetched_im <= fetch_im;
  end

  // WRITTEN ELEMENTS
  assign output_re = scaled_mode == SCALE ? scaled_re : 38'(fetched_re) - scaled_re;
  assign output_im = scaled_mode == SCALE ? scaled_im : 38'(fetched_im) - scaled_im;
  assign write_valid = scaled_valid && (scaled_mode == UPDATE || scaled_mode == SCALE);
  assign write_wide = scaled_wide && scaled_mode == SCALE;
  assign write_tag = scaled_tag;
  assign write_re = write_wide ? saturate24(output_re) : 24'(saturate16(output_re));
  assign write_im = write_wide ? saturate24(output_im) : 24'(saturate16(output_im));

  // SUMS
  always_comb begin
    if (!scaled_first) begin
      base_re = total_re;
      base_im = total_im;
    end else if (scaled_mode == BACK) begin
      base_re = 38'(fetched_re);
      base_im = 38'(fetched_im);
    end else begin
      base_re = scaled_round ? 38'sd8192 : 38'sd0;
      base_im = scaled_round ? 38'sd8192 : 38'sd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (scaled_valid && scaled_mode == BACK) begin
      total_re <= base_re - scaled_re;
      total_im <= base_im - scaled_im;
    end else if (scaled_valid && scaled_mode == DOT) begin
      total_re <= base_re + scaled_re;
      total_im <= base_im + scaled_im;
    end
    result_tag <= scaled_tag;
  end

  assign sum_re = saturate24(total_re);
  assign sum_im = saturate24(total_im);
  assign dot_re = total_re;
  assign dot_im = total_im;

  function automatic logic signed [15:0] saturate16(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sd32767;
    end
    if (value < -38'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [37:0] value);
    if (value > 38'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -38'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

endmodule
