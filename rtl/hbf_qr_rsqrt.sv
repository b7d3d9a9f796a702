// Reciprocal square root of a column norm, exact to the last bit.
module hbf_qr_rsqrt (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] norm,
  output logic        done,
  output logic [21:0] root,
  output logic [3:0]  shift,                   // z, the norm was scaled by 4^z
  output logic        deficient                    // norm below 256
);

  // The root is the largest r with r^2 * m <= 2^68. We form the quotient D = floor(2^68 / m)
  // two bits a cycle and take its integer square root two bits a cycle, one cycle behind, so
  // that r = isqrt(D) follows 24 cycles after start.

  logic        busy;
  logic [4:0]  step;
  logic [26:0] divisor;
  logic [28:0] divisor_triple;
  logic [26:0] remainder;
  logic [1:0]  digit;
  logic        digit_valid;
  logic [23:0] root_remainder;

  logic [3:0]  scale_next;
  logic [26:0] divisor_next;
  logic [28:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] less_one;                       // a difference that is kept is below m, so 27 bits
  logic [29:0] less_two;
  logic [29:0] less_three;
  logic [26:0] root_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit_next;
  logic [26:0] remainder_next;
  logic [25:0] root_trial;

  // NORMALIZATION
  always_comb begin
    scale_next = 4'd0;
    for (int z = 1; z <= 9; z++) begin
      if (norm < (36'd1 << (27 - 2 * z))) begin
        scale_next = 4'(z);
      end
    end
    divisor_next = 27'(norm << (2 * scale_next));
  end

  // DIVISION STEP
  // No digit 3 is taken in the first step, where 3m is not yet formed, because 4 * 2^24 is
  // below 3m for every m of 2^25 or more.
  assign shifted = {remainder, 2'b00};
  assign less_one = {1'b0, shifted} - {3'b000, divisor};
  assign less_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!less_three[29] && step != 5'd0) begin
      digit_next = 2'd3;
      remainder_next = less_three[26:0];
    end else if (!less_two[29]) begin
      digit_next = 2'd2;
      remainder_next = less_two[26:0];
    end else if (!less_one[29]) begin
      digit_next = 2'd1;
      remainder_next = less_one[26:0];
    end else begin
      digit_next = 2'd0;
      remainder_next = shifted[26:0];
    end
  end

  // SQUARE ROOT STEP
  assign root_trial = {root_remainder, digit};
  assign root_difference = {1'b0, root_trial} - {3'b000, root, 2'b01};

  // SEQUENCE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      digit_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 5'd22;
      digit_valid <= busy && step <= 5'd21;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 5'd22;
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      divisor <= divisor_next;
      shift <= scale_next;
      deficient <= norm < 36'd256;
      remainder <= 27'd1 << 24;
      root <= '0;
      root_remainder <= '0;
    end else if (busy) begin
      if (step == 5'd0) begin
        divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      end
      digit <= digit_next;
      remainder <= remainder_next;
      if (digit_valid) begin
        if (!root_difference[26]) begin
          root_remainder <= root_difference[23:0];
          root <= {root[20:0], 1'b1};
        end else begin
          root_remainder <= root_trial[23:0];
          root <= {root[20:0], 1'b0};
        end
      end
    end
  end

endmodule
