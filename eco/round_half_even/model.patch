--- a/model/hbf_model_pkg.sv
+++ b/model/hbf_model_pkg.sv
@@ -21,6 +21,7 @@
   localparam int SEQUENCE_CYCLES = 6 + CW_BEATS;    // a tmg_symbol inside a codeword sequence is ignored
 
   // FIXED POINT
+  // rnd rounds half up: the QR engine and the precoder conversion.
   function automatic longint rnd(longint x, int s);
     if (s <= 0) begin
       return x;
@@ -28,6 +29,24 @@
     return (x + (64'sd1 <<< (s - 1))) >>> s;
   endfunction
 
+  // rnd_even rounds half to even: the chain samples. With q = floor(x / 2^s) and r = x - q * 2^s, it
+  // gives q + 1 when r > 2^(s-1), or when r = 2^(s-1) and q is odd, and q otherwise.
+  function automatic longint rnd_even(longint x, int s);
+    longint q;
+    longint r;
+    longint half;
+    if (s <= 0) begin
+      return x;
+    end
+    q = x >>> s;
+    r = x - (q <<< s);
+    half = 64'sd1 <<< (s - 1);
+    if (r > half || (r == half && q[0])) begin
+      return q + 1;
+    end
+    return q;
+  endfunction
+
   function automatic longint sat(longint x, int bits);
     longint high;
     longint low;
@@ -244,8 +263,8 @@
         acc_re += xk.re * ck.re - xk.im * ck.im;
         acc_im += xk.re * ck.im + xk.im * ck.re;
       end
-      y_re = sat(rnd(acc_re, shift), 16);
-      y_im = sat(rnd(acc_im, shift), 16);
+      y_re = sat(rnd_even(acc_re, shift), 16);
+      y_im = sat(rnd_even(acc_im, shift), 16);
       beat[32 * j +: 32] = {y_im[15:0], y_re[15:0]};
     end
     return beat;
