// Radix-4 Booth digits of a multiplier operand, coded as single, double and negative.
module hbf_qr_booth #(
  parameter int B_BITS = 16,
  parameter int DIGITS = (B_BITS + 1) / 2
) (
  input  logic signed [B_BITS-1:0] b,
  output logic [3*DIGITS-1:0]      code         // digit d at [3d+2:3d]: negative, double, single
);

  logic [2*DIGITS:0] b_digits;

  assign b_digits = {(2*DIGITS)'(b), 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      unique case (b_digits[2*digit +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: code[3*digit +: 2] = 2'b01;
        3'b011, 3'b100: code[3*digit +: 2] = 2'b10;
        default: code[3*digit +: 2] = 2'b00;
      endcase
      code[3*digit+2] = b_digits[2*digit+2];
    end
  end

endmodule
