// Pipelined signed multiplier with radix-4 Booth rows and a carry-save tree.
module hbf_qr_multiplier #(
  parameter int A_BITS = 24,
  parameter int B_BITS = 16,
  parameter bit ADDEND = 1'b0,                  // one more row for a rounding constant
  parameter int STAGES = 2,                     // 3 splits the tree over two cycles
  parameter int DIGITS = (B_BITS + 1) / 2,
  parameter int P_BITS = A_BITS + B_BITS
) (
  input  logic                     clk_core,
  input  logic signed [A_BITS-1:0] a,
  input  logic [3*DIGITS-1:0]      b_code,      // Booth digits of b, from hbf_qr_booth
  input  logic        [P_BITS-1:0] addend,
  output logic signed [P_BITS-1:0] product      // a * b + addend, STAGES cycles later
);

  localparam int ROWS = DIGITS + 1 + int'(ADDEND);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int ROW_BITS = A_BITS + 2;

  function automatic logic [P_BITS-1:0] sign_fix();
    logic [P_BITS+2*DIGITS+ROW_BITS:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + ((P_BITS+2*DIGITS+ROW_BITS+1)'(1) << (ROW_BITS - 1 + 2 * digit));
    end
    return P_BITS'(-total);
  endfunction

  localparam logic [P_BITS-1:0] SIGN_FIX = sign_fix();

  if (2 * (DIGITS - 1) >= ROW_BITS - 1) begin : g_overlap
    $error("the row of signs reaches the sign correction");
  end
  localparam int LATE_LEVELS = (STAGES == 3) ? 2 : 0;
  localparam int EARLY_LEVELS = LEVELS - LATE_LEVELS;
  localparam int EARLY_ROWS = rows_after(EARLY_LEVELS);

  logic [P_BITS-1:0] early [EARLY_LEVELS+1][ROWS];
  logic [P_BITS-1:0] late [LATE_LEVELS+1][EARLY_ROWS];
  logic [P_BITS-1:0] early_rows [EARLY_ROWS];
  logic [ROW_BITS-1:0] a_single;
  logic [ROW_BITS-1:0] a_double;
  logic [ROW_BITS-1:0] magnitude;
  logic [ROW_BITS-1:0] row_value;
  logic [P_BITS-1:0] signs;
  logic [P_BITS-1:0] sum_row;
  logic [P_BITS-1:0] carry_row;

  // BOOTH ROWS
  // Each row d * a (d from -2 to 2) is A_BITS + 2 bits wide. Its sign bit is inverted and the
  // constant that this takes away from every row is put back once, in the row of signs, so
  // that no row is sign-extended. A negative row is the complement of its magnitude, with the
  // missing one at bit 2 * digit also in the row of signs.
  assign a_single = ROW_BITS'(a);
  assign a_double = ROW_BITS'(a) << 1;
  always_comb begin
    for (int level = 0; level <= EARLY_LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        early[level][row] = '0;
      end
    end
    signs = SIGN_FIX;
    magnitude = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (b_code[3*digit]) begin
        magnitude = a_single;
      end else if (b_code[3*digit+1]) begin
        magnitude = a_double;
      end else begin
        magnitude = '0;
      end
      if (b_code[3*digit+2]) begin
        row_value = ~magnitude;
      end else begin
        row_value = magnitude;
      end
      row_value[ROW_BITS-1] = ~row_value[ROW_BITS-1];
      early[0][digit] = P_BITS'({{(P_BITS){1'b0}}, row_value} << (2 * digit));
      signs[2*digit] = b_code[3*digit+2];
    end
    early[0][DIGITS] = signs;
    if (ADDEND) begin
      early[0][ROWS-1] = addend;
    end

    // FIRST CARRY-SAVE LEVELS
    for (int level = 0; level < EARLY_LEVELS; level++) begin
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        early[level+1][2*group] = early[level][3*group] ^ early[level][3*group+1] ^ early[level][3*group+2];
        early[level+1][2*group+1] = ((early[level][3*group] & early[level][3*group+1])
                                    | (early[level][3*group] & early[level][3*group+2])
                                    | (early[level][3*group+1] & early[level][3*group+2])) << 1;
      end
      for (int row = 0; row < rows_after(level) % 3; row++) begin
        early[level+1][2*(rows_after(level)/3)+row] = early[level][3*(rows_after(level)/3)+row];
      end
    end
  end

  // LATE CARRY-SAVE LEVELS
  if (STAGES == 3) begin : g_split
    always_ff @(posedge clk_core) begin
      for (int row = 0; row < EARLY_ROWS; row++) begin
        early_rows[row] <= early[EARLY_LEVELS][row];
      end
    end
  end else begin : g_whole
    always_comb begin
      for (int row = 0; row < EARLY_ROWS; row++) begin
        early_rows[row] = early[EARLY_LEVELS][row];
      end
    end
  end

  always_comb begin
    for (int level = 0; level <= LATE_LEVELS; level++) begin
      for (int row = 0; row < EARLY_ROWS; row++) begin
        late[level][row] = '0;
      end
    end
    for (int row = 0; row < EARLY_ROWS; row++) begin
      late[0][row] = early_rows[row];
    end
    for (int level = 0; level < LATE_LEVELS; level++) begin
      for (int group = 0; group < rows_after(EARLY_LEVELS + level) / 3; group++) begin
        late[level+1][2*group] = late[level][3*group] ^ late[level][3*group+1] ^ late[level][3*group+2];
        late[level+1][2*group+1] = ((late[level][3*group] & late[level][3*group+1])
                                   | (late[level][3*group] & late[level][3*group+2])
                                   | (late[level][3*group+1] & late[level][3*group+2])) << 1;
      end
      for (int row = 0; row < rows_after(EARLY_LEVELS + level) % 3; row++) begin
        late[level+1][2*(rows_after(EARLY_LEVELS + level)/3)+row] = late[level][3*(rows_after(EARLY_LEVELS + level)/3)+row];
      end
    end
  end

  // CARRY-PROPAGATE ADDITION
  always_ff @(posedge clk_core) begin
    sum_row <= late[LATE_LEVELS][0];
    carry_row <= late[LATE_LEVELS][1];
    product <= sum_row + carry_row;
  end

endmodule
