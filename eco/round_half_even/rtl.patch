--- a/rtl/hbf_apply_col.sv
+++ b/rtl/hbf_apply_col.sv
@@ -13,7 +13,9 @@
   input  logic                                  use_alt,
   input  logic [14:0]                           round_bias,
   input  logic [3:0]                            round_shift,
-  output logic [2*OUT_BITS-1:0]                 sample
+  output logic [2*OUT_BITS-1:0]                 sample,     // rounded half up
+  output logic [1:0]                            tie,        // sample that the slice rounds to even
+  output logic [1:0]                            clip_high   // sample clipped to the largest value
 );
 
   localparam int CHAIN_COEF = LAYERS * ELEMENT_BITS;
@@ -32,6 +34,11 @@
   logic signed [SUM_BITS-1:0]     sum [2];
   logic signed [SUM_BITS-1:0]     shifted [2];
   logic [OUT_BITS-1:0]            clipped [2];
+  logic [14:0]                    tie_mask;
+  logic [14:0]                    save_sum [2];             // carry-save form of the low sum bits
+  logic [14:0]                    save_carry [2];
+  logic [14:0]                    zero_test [2];
+  logic                           in_range [2];
 
   // CLOCK GATE
   assign gate_enable = ~rst_n | work;
@@ -113,7 +120,8 @@
     for (int n = 0; n < 2; n++) begin
       sum[n] = SUM_BITS'(half[2 * n]) + SUM_BITS'(half[2 * n + 1]) + SUM_BITS'(round_bias);
       shifted[n] = sum[n] >>> round_shift;
-      if (shifted[n][SUM_BITS-1:OUT_BITS-1] == '0 || shifted[n][SUM_BITS-1:OUT_BITS-1] == '1) begin
+      in_range[n] = shifted[n][SUM_BITS-1:OUT_BITS-1] == '0 || shifted[n][SUM_BITS-1:OUT_BITS-1] == '1;
+      if (in_range[n]) begin
         clipped[n] = shifted[n][OUT_BITS-1:0];
       end else begin
         clipped[n] = {shifted[n][SUM_BITS-1], {(OUT_BITS-1){~shifted[n][SUM_BITS-1]}}};
@@ -123,4 +131,23 @@
 
   assign sample = {clipped[1], clipped[0]};
 
+  // TIES
+  // The bias has rounded a tie up, and the slice rounds it to even. A tie
+  // leaves the sum's low round_shift bits at zero. They are tested on the
+  // carry-save form of the sum, without its carries, because the sum itself
+  // arrives too late: the low k bits of x + y are zero exactly when bit i of
+  // x ^ y equals bit i-1 of x | y for every i below k.
+  assign tie_mask = 15'((16'd1 << round_shift) - 16'd1);
+
+  always_comb begin
+    for (int n = 0; n < 2; n++) begin
+      save_sum[n] = half[2 * n][14:0] ^ half[2 * n + 1][14:0] ^ round_bias;
+      save_carry[n] = {(half[2 * n][13:0] & half[2 * n + 1][13:0]) | (half[2 * n][13:0] & round_bias[13:0])
+                       | (half[2 * n + 1][13:0] & round_bias[13:0]), 1'b0};
+      zero_test[n] = save_sum[n] ^ save_carry[n] ^ {save_sum[n][13:0] | save_carry[n][13:0], 1'b0};
+      tie[n] = round_shift != '0 && (zero_test[n] & tie_mask) == '0;
+      clip_high[n] = !in_range[n] && !shifted[n][SUM_BITS-1];
+    end
+  end
+
 endmodule
--- a/rtl/hbf_slice.sv
+++ b/rtl/hbf_slice.sv
@@ -54,6 +54,10 @@
   logic [14:0]                      round_bias;
   logic [3:0]                       round_shift;
   logic [COLUMNS*SAMPLE_BITS-1:0]   column_sample;
+  logic [COLUMNS*SAMPLE_BITS-1:0]   column_half_up;
+  logic [2*COLUMNS-1:0]             column_tie;
+  logic [2*COLUMNS-1:0]             column_clip_high;
+  logic [2*COLUMNS-1:0]             column_even;
   logic                             fetch_start;
   logic [6:0]                       fetch_group;
   logic                             advance;
@@ -178,8 +182,17 @@
       .use_alt     (use_alt),
       .round_bias  (round_bias),
       .round_shift (round_shift),
-      .sample      (column_sample[c*SAMPLE_BITS +: SAMPLE_BITS])
+      .sample      (column_half_up[c*SAMPLE_BITS +: SAMPLE_BITS]),
+      .tie         (column_tie[2*c +: 2]),
+      .clip_high   (column_clip_high[2*c +: 2])
     );
+
+    // TIES TO EVEN
+    // A tie clears the LSB of the sample rounded half up, unless the sample is
+    // clipped high, where the LSB stays set. A sample clipped low has it clear.
+    assign column_even[2*c +: 2] = column_tie[2*c +: 2] & ~column_clip_high[2*c +: 2];
+    assign column_sample[c*SAMPLE_BITS +: SAMPLE_BITS] = column_half_up[c*SAMPLE_BITS +: SAMPLE_BITS]
+      & ~{{(OUT_BITS-1){1'b0}}, column_even[2*c+1], {(OUT_BITS-1){1'b0}}, column_even[2*c]};
   end
 
 endmodule
