--- a/tb/hbf_tb.sv
+++ b/tb/hbf_tb.sv
@@ -67,6 +67,15 @@
     .tmg_symbol  (tmg_symbol)
   );
 
+  // SLICE STORE PORTS
+  // Driven from the slices' pins by checks/slice_store_ports.sv in the own interface check. The sign-off
+  // bench reaches nothing inside the design, so flip_edge is not one of its runs.
+  logic [SLICES-1:0] slice_st_req;
+  logic [SLICES-1:0] slice_st_we;
+  logic [SLICES-1:0] slice_st_gnt;
+  logic [7:0]        slice_st_addr [SLICES];
+  logic [4:0]        slice_st_beat [SLICES];
+
   // BENCH STATE
   typedef struct {
     longint     due;
@@ -134,8 +143,32 @@
   longint       res_accepted;
   longint       codeword_beats;
   int           result_entry [SLICES][GROUPS];
+
+  // slice store ports, watched by flip_edge
+  bit           watch_writes;
+  bit           gnt_before [SLICES];
+  int           write_address [SLICES];
+  longint       write_last_beat [SLICES];
+  longint       edge_last_beat [SLICES][$];
+  longint       edge_written [SLICES][$];
   longint       settle_deadline;
 
+  // rounding run
+  localparam int SHIFTS = 16;
+  localparam int ROUNDING_KINDS = 8;                 // stimulus kinds of a lane, see rounding_target
+  localparam int LIMIT_VALUES = 10;
+  localparam int LIMIT_SHIFT_MAX = 6;                // largest shift at which the stimulus reaches the limits
+  bit           tally_rounding;
+  int           rounding_symbol_count;
+  word_t        rounding_words [SLICES][GROUPS];
+  int           ties [SLICES][SHIFTS][2][2][CHAINS][2];   // slice, shift, negative, odd q, chain, Q
+  int           ties_clipped;                      // ties whose result saturates either way
+  int           beyond [SLICES][CHAINS][2][2];     // slice, chain, Q, below: rounded to 32,768 or -32,769
+  localparam int EDGE_TIES = 5;
+  localparam longint EDGE_Q [EDGE_TIES] = '{32766, 32767, -32768, -32769, -32770};
+  int           edge_ties [SLICES][CHAINS][2][EDGE_TIES];  // slice, chain, Q, ties at q of EDGE_Q
+  longint       rounding_lanes;
+
   // REPORTING
   function automatic void fail(string text);
     errors++;
@@ -293,6 +326,7 @@
   function automatic void check_east(int k);
     expect_t e;
     beat_t   seen;
+    int      errors_before;
     seen = chain_data[CHAIN_WORD * k +: CHAIN_WORD];
     while (east[k].size() > 0 && east[k][0].due < cycle) begin
       e = east[k].pop_front();
@@ -309,7 +343,9 @@
         fail($sformatf("slice %0d RE accepted in cycle %0d: chain_sel %0d chain_first %0d, expected %0d %0d",
                        k, e.accepted, chain_sel[k], chain_first[k], e.sel, e.first));
       end
+      errors_before = errors;
       match_beat(k, e, seen);
+      if (tally_rounding && errors == errors_before) tally_beat(k, e, seen);
       if (e.sel && cycle - e.accepted > latency_worst) begin
         latency_worst = int'(cycle - e.accepted);
       end
@@ -388,6 +424,9 @@
         check_east(k);
       end
       check_codewords();
+      if (watch_writes) begin
+        for (int k = 0; k < SLICES; k++) watch_store_port(k);
+      end
     end
 
     // sources move on when their offer was taken, in reset too
@@ -466,6 +505,8 @@
         virus_symbols[k] = virus_symbol_word(offered_res[k] / RES_PER_GROUP % 2 == 1);
       end
       sym_data[SYM_WORD * k +: SYM_WORD] = virus_symbols[k];
+    end else if (current[k].data == DATA_ROUNDING) begin
+      sym_data[SYM_WORD * k +: SYM_WORD] = rounding_re(k, offered_res[k]);
     end else begin
       sym_data[SYM_WORD * k +: SYM_WORD] = random_symbols(data_rng[k]);
     end
@@ -1109,6 +1150,98 @@
     if (latency_worst != LAST_BEAT) fail($sformatf("apply latency %0d cycles", latency_worst));
   endtask
 
+  // TEST: FLIP EDGE
+  // A precoder word is written in the cycle before the slice raises st_gnt again. It flips at a slot
+  // whose starting RE reaches the slice port after that cycle, and at no earlier one. That RE reaches
+  // the slice port one cycle after the top port took it, and the model keeps the top port's cycle as
+  // the slot start, so the written cycle itself becomes both bounds of the group's model entry.
+  function automatic void watch_store_port(int k);
+    hbf_group_model group;
+    int     index;
+    longint written;
+    if (slice_st_req[k] && slice_st_we[k] && slice_st_beat[k] == 5'd0) begin
+      write_address[k] = int'(slice_st_addr[k]);
+    end
+    if (slice_st_req[k] && slice_st_we[k] && slice_st_beat[k] == 5'(ST_BEATS - 1)) begin
+      write_last_beat[k] = cycle;
+    end
+    if (slice_st_gnt[k] && !gnt_before[k] && write_last_beat[k] >= 0 && write_address[k] >= 128) begin
+      written = cycle - 1;
+      group = model.groups[k][write_address[k] - 128];
+      index = group.last_index();
+      if (written > group.earliest[index] + LOAD_DELAY) begin
+        fail($sformatf("slice %0d group %0d written %0d cycles after its last beat", k, write_address[k] - 128,
+                       written - group.earliest[index]));
+      end
+      group.earliest[index] = written;
+      group.latest[index] = written;
+      edge_last_beat[k].push_back(write_last_beat[k]);
+      edge_written[k].push_back(written);
+      write_last_beat[k] = -1;
+    end
+    gnt_before[k] = slice_st_gnt[k];
+  endfunction
+
+  task automatic test_flip_edge();
+    localparam int FIRST_OFFSET = -36;        // last stream beat from the slot start at the top port
+    localparam int OFFSETS = 18;
+    localparam int COVER_FROM = -3;           // last beat at the slice port from the RE's arrival there
+    localparam int COVER_TO = -1;
+    int     slots;
+    int     stagger;
+    int     group_number;
+    longint arrival;
+    longint offset;
+    bit     covered [int];
+    int     missing;
+
+    slots = OFFSETS + 3;
+    stagger = SYMBOL_CYCLES / SLICES;
+    max_cycles = longint'(slots + 3) * SYMBOL_CYCLES + 20000;
+    bring_up(4'hf, {4{4'd7}});
+    for (int k = 0; k < SLICES; k++) begin
+      write_last_beat[k] = -1;
+      gnt_before[k] = 1;
+      add_symbols(k, slots, 1, DATA_RANDOM, k * stagger);
+    end
+    for (int k = 0; k < SLICES; k++) begin
+      wait_slot(k, 1);
+    end
+    watch_writes = 1;
+
+    // one load a slot and slice, one cycle later at each slot
+    for (int n = 2; n < OFFSETS + 2; n++) begin
+      for (int k = 0; k < SLICES; k++) begin
+        group_number = 2 + (n * SLICES + k) % (GROUPS - 6);
+        void'(send_ending(load_packet(k, group_number, random_word(rng, 2048)),
+                          planned_slot(k, n) + FIRST_OFFSET + (n - 2)));
+      end
+    end
+    for (int k = 0; k < SLICES; k++) begin
+      wait_slot(k, slots);
+    end
+    step(GROUP_CYCLES * 2);
+    finish_test();
+
+    // the sweep must hold a word in the store across the arrival of the slot start
+    for (int k = 0; k < SLICES; k++) begin
+      covered.delete();
+      for (int m = 0; m < edge_last_beat[k].size(); m++) begin
+        arrival = slot_time(k, m + 2) + 1;
+        offset = edge_last_beat[k][m] - arrival;
+        covered[int'(offset)] = 1;
+        if (offset >= COVER_FROM && offset <= COVER_TO) begin
+          $display("flip_edge: slice %0d last beat at %0d, written at %0d from the slot start's arrival", k,
+                   offset, edge_written[k][m] - arrival);
+        end
+      end
+      missing = 0;
+      for (int o = COVER_FROM; o <= COVER_TO; o++) if (!covered.exists(o)) missing++;
+      if (edge_written[k].size() != OFFSETS) fail($sformatf("slice %0d: %0d of %0d loads seen at the store port", k, edge_written[k].size(), OFFSETS));
+      if (missing > 0) fail($sformatf("slice %0d: %0d last-beat offsets from %0d to %0d not reached", k, missing, COVER_FROM, COVER_TO));
+    end
+  endtask
+
   // TEST: CONFIG
   // Cycle of a write at the given cycle offset from the cadence of slice k, at or after the cycle.
   function automatic longint at_offset(longint at, int k, int offset);
@@ -1991,6 +2124,313 @@
     finish_test();
   endtask
 
+  // TEST: ROUNDING
+  // Chain samples round half to even. Every slice runs 4 symbols (+symbols=16 for every shift in every
+  // slice), symbol n of slice k at shift (k + 4n + n / 4) mod 16, so that the four slices together
+  // cover shifts 0 to 15 in their first four symbols. Each RE aims at one chain (RE n at chain n mod 8)
+  // and gives its I and Q lanes exact values: ties q * 2^s + 2^(s-1) of both signs and parities, values
+  // one off a tie, values at random, and values at the saturation limits. The precoders (see
+  // rounding_word) let one RE set any value on the chain it aims at; the other chains see other sums,
+  // all checked as well. Every beat is checked against the model as in every run, and every lane
+  // again against the specification's rule worked out here. The run fails unless every slice met, at
+  // each of its shifts from 1 to 15, ties of both signs and both parities on I and Q of every chain
+  // (so in every apply column), and on every lane values that round to 32,768 and to -32,769 and the
+  // ties at q = 32,766, 32,767, -32,768, -32,769 and -32,770, where the result meets the limits (in
+  // reach at shifts up to 6, and slice k starts at shift k).
+  function automatic int rounding_shift(int k, int n);
+    return (k + SLICES * n + n / SLICES) % SHIFTS;
+  endfunction
+
+  function automatic logic [15:0] rounding_shift_word(int n);
+    logic [15:0] value;
+    for (int k = 0; k < SLICES; k++) value[4 * k +: 4] = 4'(rounding_shift(k, n));
+    return value;
+  endfunction
+
+  // A random q of the given sign and parity whose tie at shift s stays inside the output range and
+  // the stimulus range.
+  function automatic longint rounding_q(int s, bit negative, bit odd);
+    longint low;
+    longint high;
+    longint q;
+    high = (ROUNDING_RANGE - (64'sd1 <<< s)) >>> s;
+    if (high > 32766) high = 32766;
+    low = -high - 1;
+    if (low < -32768) low = -32768;
+    if (rng.range(0, 1) == 0) begin
+      q = negative ? -longint'(rng.range(1, 8)) : longint'(rng.range(0, 7));
+    end else begin
+      q = negative ? low + longint'(rng.next() % longint'(-low)) : longint'(rng.next() % longint'(high + 1));
+    end
+    if (q[0] != odd) q = negative ? q + 1 : (q > 0 ? q - 1 : q + 1);
+    if (negative && q == 0) q = -2;
+    return q;
+  endfunction
+
+  // Lane value of a stimulus kind: 0 to 3 ties (kind 2 and 3 negative, 1 and 3 odd q), 4 a value one
+  // off a tie, 5 a value at random, 6 and 7 the limit values in turn (round is the lane's count of
+  // visits by kind 0), where the shift lets them be reached, and ties otherwise.
+  function automatic longint rounding_target(int s, int kind, int round);
+    longint unit;
+    longint half;
+    longint q;
+    bit     negative;
+    bit     odd;
+    longint limits [LIMIT_VALUES];
+    unit = 64'sd1 <<< s;
+    half = s > 0 ? unit >>> 1 : 0;
+    if (kind >= 6 && s > LIMIT_SHIFT_MAX) kind = (kind + round) % 4;
+    if (kind < 4) begin
+      q = rounding_q(s, kind >= 2, kind % 2 == 1);
+      return q * unit + half;
+    end
+    // one draw a statement, so that every simulator draws the same stimulus
+    if (kind == 4) begin
+      negative = rng.range(0, 1) == 1;
+      odd = rng.range(0, 1) == 1;
+      q = rounding_q(s, negative, odd);
+      return q * unit + half + (rng.range(0, 1) == 1 ? 1 : -1);
+    end
+    if (kind == 5) begin
+      return longint'(rng.next() % longint'(2 * ROUNDING_RANGE + 1)) - ROUNDING_RANGE;
+    end
+    limits = '{32768 * unit,                 // rounds to 32,768 and saturates
+               32767 * unit + half,          // tie at odd q: 32,768, saturates
+               32766 * unit + half,          // tie at even q: 32,766 (half up gave 32,767)
+               32767 * unit + half - 1,      // just below that tie: 32,767
+               -32769 * unit,                // rounds to -32,769 and saturates
+               -32769 * unit + half,         // tie at odd q: -32,768
+               -32768 * unit + half,         // tie at even q: -32,768 (half up gave -32,767)
+               -32770 * unit + half,         // tie at even q: -32,770, saturates
+               ROUNDING_RANGE,
+               -ROUNDING_RANGE};
+    return limits[(2 * round + kind - 6) % LIMIT_VALUES];
+  endfunction
+
+  // Layer symbols of RE number n of slice k's rounding source.
+  function automatic symbols_t rounding_re(int k, longint n);
+    int       symbol_number;
+    int       re;
+    int       s;
+    int       g;
+    int       i;
+    int       visit;
+    longint   target_re;
+    longint   target_im;
+    int       z_step;
+    int       u_step;
+    symbols_t x;
+    cplx_t    acc;
+    symbol_number = int'(n / RES_PER_SYMBOL);
+    re = int'(n % RES_PER_SYMBOL);
+    s = rounding_shift(k, symbol_number);
+    g = re / RES_PER_GROUP;
+    i = re % CHAINS;
+    visit = re / CHAINS;
+    target_re = rounding_target(s, visit % ROUNDING_KINDS, visit / ROUNDING_KINDS);
+    target_im = rounding_target(s, (visit + 3) % ROUNDING_KINDS, (visit + 3) / ROUNDING_KINDS);
+    z_step = rng.range(-7, 7);
+    u_step = rng.range(-64, 64);
+    if (!rounding_symbols(k, g, i, target_re, target_im, z_step, u_step, x)) begin
+      fail($sformatf("rounding: no symbols give chain %0d the values %0d and %0d", i, target_re, target_im));
+    end
+    acc = chain_acc(x, rounding_words[k][g], i);
+    if (acc.re != target_re || acc.im != target_im) begin
+      fail($sformatf("rounding: symbols give chain %0d %0d and %0d, not %0d and %0d", i, acc.re, acc.im,
+                     target_re, target_im));
+    end
+    return x;
+  endfunction
+
+  // Tallies a beat that matched the model, and checks each lane against the specification's rule.
+  function automatic void tally_beat(int k, expect_t e, beat_t seen);
+    hbf_group_model group;
+    word_t  c;
+    int     s;
+    int     chain;
+    cplx_t  acc;
+    longint x;
+    longint q;
+    longint r;
+    longint half;
+    longint y;
+    longint clipped;
+    bit     tie;
+    logic [15:0] lane;
+    group = model.groups[k][e.group];
+    if (group.candidates.size() != 1 || e.setting.shifts.size() != 1) begin
+      fail($sformatf("rounding: slice %0d RE accepted in cycle %0d has %0d precoders and %0d shifts possible",
+                     k, e.accepted, group.candidates.size(), e.setting.shifts.size()));
+      return;
+    end
+    c = group.words[group.candidates[0]];
+    s = e.setting.shifts[0];
+    for (int j = 0; j < 4; j++) begin
+      chain = 4 * int'(e.sel) + j;
+      acc = chain_acc(e.x, c, chain);
+      for (int l = 0; l < 2; l++) begin
+        x = l == 0 ? acc.re : acc.im;
+        lane = seen[32 * j + 16 * l +: 16];
+        tie = 0;
+        if (s == 0) begin
+          q = x;
+          y = x;
+        end else begin
+          q = x >>> s;
+          r = x - (q <<< s);
+          half = 64'sd1 <<< (s - 1);
+          tie = r == half;
+          y = (r > half || (tie && q[0])) ? q + 1 : q;
+        end
+        clipped = y > 32767 ? 32767 : (y < -32768 ? -32768 : y);
+        rounding_lanes++;
+        if (longint'($signed(lane)) != clipped) begin
+          fail($sformatf("rounding: slice %0d chain %0d %s of x = %0d at s = %0d is %0d, the rule gives %0d",
+                         k, chain, l == 0 ? "I" : "Q", x, s, $signed(lane), clipped));
+        end
+        if (tie) begin
+          if (q >= -32768 && q <= 32766) ties[k][s][x < 0][q[0]][chain][l]++;
+          else ties_clipped++;
+          for (int n = 0; n < EDGE_TIES; n++) if (q == EDGE_Q[n]) edge_ties[k][chain][l][n]++;
+        end
+        if (y == 32768) beyond[k][chain][l][0]++;
+        if (y == -32769) beyond[k][chain][l][1]++;
+      end
+    end
+  endfunction
+
+  function automatic void rounding_report();
+    string line;
+    int    count;
+    int    missing;
+    int    needed;
+    bit    scheduled [SLICES][SHIFTS];
+    for (int k = 0; k < SLICES; k++) begin
+      for (int s = 0; s < SHIFTS; s++) scheduled[k][s] = 0;
+      for (int n = 0; n < rounding_symbol_count; n++) scheduled[k][rounding_shift(k, n)] = 1;
+    end
+    $display("rounding: %0d lanes checked against the rule; ties with q in -32768..32766 by shift, sign and parity of q,",
+             rounding_lanes);
+    $display("rounding: per apply column (chains c and c + 4 of every slice), I/Q:");
+    for (int s = 1; s < SHIFTS; s++) begin
+      for (int negative = 0; negative < 2; negative++) begin
+        for (int odd = 0; odd < 2; odd++) begin
+          line = $sformatf("  s=%0d %s %s:", s, negative ? "x<0" : "x>0", odd ? "q odd " : "q even");
+          for (int column = 0; column < COLUMNS; column++) begin
+            line = {line, $sformatf(" col%0d", column)};
+            for (int l = 0; l < 2; l++) begin
+              count = 0;
+              for (int k = 0; k < SLICES; k++) begin
+                for (int chain = column; chain < CHAINS; chain += COLUMNS) count += ties[k][s][negative][odd][chain][l];
+              end
+              line = {line, $sformatf("%s%0d", l == 0 ? " " : "/", count)};
+            end
+          end
+          $display("%s", line);
+        end
+      end
+    end
+    $display("rounding: %0d ties beyond the output range (saturated either way)", ties_clipped);
+    for (int item = 0; item < 2 + EDGE_TIES; item++) begin
+      if (item < 2) line = $sformatf("  rounded to %6d:", item == 0 ? 32768 : -32769);
+      else line = $sformatf("  tie at q = %6d:", EDGE_Q[item - 2]);
+      for (int column = 0; column < COLUMNS; column++) begin
+        line = {line, $sformatf(" col%0d", column)};
+        for (int l = 0; l < 2; l++) begin
+          count = 0;
+          for (int k = 0; k < SLICES; k++) begin
+            for (int chain = column; chain < CHAINS; chain += COLUMNS) begin
+              count += item < 2 ? beyond[k][chain][l][item] : edge_ties[k][chain][l][item - 2];
+            end
+          end
+          line = {line, $sformatf("%s%0d", l == 0 ? " " : "/", count)};
+        end
+      end
+      $display("%s", line);
+    end
+
+    // every combination that the schedule makes due, and the limits on every lane of every slice
+    missing = 0;
+    needed = 0;
+    for (int k = 0; k < SLICES; k++) begin
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        for (int l = 0; l < 2; l++) begin
+          for (int s = 1; s < SHIFTS; s++) begin
+            if (!scheduled[k][s]) continue;
+            for (int negative = 0; negative < 2; negative++) begin
+              for (int odd = 0; odd < 2; odd++) begin
+                needed++;
+                if (ties[k][s][negative][odd][chain][l] == 0) begin
+                  missing++;
+                  fail($sformatf("rounding: no tie at s = %0d with %s %s q in slice %0d chain %0d %s", s,
+                                 negative ? "negative" : "positive", odd ? "odd" : "even", k, chain, l == 0 ? "I" : "Q"));
+                end
+              end
+            end
+          end
+          // Slice k runs its first symbol at shift k, where the limits are in reach.
+          for (int side = 0; side < 2; side++) begin
+            needed++;
+            if (beyond[k][chain][l][side] == 0) begin
+              missing++;
+              fail($sformatf("rounding: nothing rounded to %0d in slice %0d chain %0d %s", side ? -32769 : 32768,
+                             k, chain, l == 0 ? "I" : "Q"));
+            end
+          end
+          for (int n = 0; n < EDGE_TIES; n++) begin
+            needed++;
+            if (edge_ties[k][chain][l][n] == 0) begin
+              missing++;
+              fail($sformatf("rounding: no tie at q = %0d in slice %0d chain %0d %s", EDGE_Q[n], k, chain,
+                             l == 0 ? "I" : "Q"));
+            end
+          end
+        end
+      end
+    end
+    $display("rounding: %0d symbols a slice, %0d required combinations, %0d missing", rounding_symbol_count, needed, missing);
+  endfunction
+
+  task automatic test_rounding();
+    longint latest;
+    if (!$value$plusargs("symbols=%d", rounding_symbol_count)) rounding_symbol_count = 4;
+    if (rounding_symbol_count < 4) rounding_symbol_count = 4;
+    if (rounding_symbol_count > SHIFTS) rounding_symbol_count = SHIFTS;
+    max_cycles = longint'(rounding_symbol_count + 4) * SYMBOL_CYCLES + 20000;
+    rounding_lanes = 0;
+    ties_clipped = 0;
+    for (int k = 0; k < SLICES; k++) begin
+      for (int g = 0; g < GROUPS; g++) rounding_words[k][g] = rounding_word(k, g);
+    end
+    bring_up(4'hf, rounding_shift_word(0));
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int k = 0; k < SLICES; k++) begin
+        void'(send(load_packet(k, g, rounding_words[k][g])));
+      end
+    end
+    drain_stream();
+    step(LOAD_DELAY);
+    tally_rounding = 1;
+    for (int k = 0; k < SLICES; k++) begin
+      add_symbols(k, rounding_symbol_count, 1, DATA_ROUNDING);
+    end
+    // each slice's next shift, written in the middle of a symbol of every slice
+    for (int n = 1; n < rounding_symbol_count; n++) begin
+      latest = 0;
+      for (int k = 0; k < SLICES; k++) begin
+        wait_slot(k, n);
+        if (slot_time(k, n) > latest) latest = slot_time(k, n);
+      end
+      wait_until(latest + SYMBOL_CYCLES / 2);
+      write_register(REG_SHIFT, {16'h0, rounding_shift_word(n)});
+    end
+    for (int k = 0; k < SLICES; k++) begin
+      while (source_active[k] || plan[k].size() > 0) step();
+    end
+    finish_test();
+    rounding_report();
+  endtask
+
   // MAIN
   initial begin
     period_ns = 0.8138;
@@ -2030,6 +2470,9 @@
     codeword_beats = 0;
     settle_deadline = 0;
     reset_start = 0;
+    watch_writes = 0;
+    tally_rounding = 0;
+    rounding_symbol_count = 0;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     rng = new(longint'(seed));
     stream_rng = new(longint'(seed) + 1000);
@@ -2075,6 +2518,8 @@
       "overtake":  test_overtake();
       "prefetch":  test_prefetch();
       "random":    test_random();
+      "rounding":  test_rounding();
+      "flip_edge": test_flip_edge();
       default:     fail($sformatf("no test named %s", test_name));
     endcase
     report();
--- a/tb/hbf_tb_pkg.sv
+++ b/tb/hbf_tb_pkg.sv
@@ -166,6 +166,124 @@
     return value;
   endfunction
 
+  // ROUNDING STIMULUS
+  // Chain i of group g in slice k takes the coefficients -2048, -2048, 64 and 1 (roles 0 to 3) on the
+  // four layers in an order of its own, all real or all imaginary ("turned"). A lane of that chain is
+  // then -2048 * (u + v) + 64 * w + z for the layer symbols u, v, w and z of the roles, which reaches
+  // every value from -ROUNDING_RANGE to ROUNDING_RANGE, enough to saturate at shifts up to 6. The
+  // other chains of the group see other orders, so that one RE gives each chain its own value.
+  localparam longint ROUNDING_RANGE = 2100000;
+
+  function automatic int rounding_role_coef(int role);
+    return role < 2 ? -2048 : (role == 2 ? 64 : 1);
+  endfunction
+
+  // {turned, layer of role 3, ... of role 0}
+  function automatic logic [8:0] rounding_layout(int k, int g, int i);
+    int p;
+    int free [4];
+    int left;
+    int f;
+    logic [8:0] layout;
+    p = (3 * g + 5 * i + 7 * k) % 24;
+    free = '{0, 1, 2, 3};
+    left = 4;
+    for (int role = 0; role < 4; role++) begin
+      f = p % left;
+      p = p / left;
+      layout[2 * role +: 2] = 2'(free[f]);
+      for (int n = f; n < 3; n++) free[n] = free[n + 1];
+      left--;
+    end
+    layout[8] = (g + i + k) % 2;
+    return layout;
+  endfunction
+
+  function automatic word_t rounding_word(int k, int g);
+    word_t w;
+    logic [8:0] layout;
+    int layer;
+    w = '0;
+    for (int i = 0; i < CHAINS; i++) begin
+      layout = rounding_layout(k, g, i);
+      for (int role = 0; role < 4; role++) begin
+        layer = int'(layout[2 * role +: 2]);
+        if (layout[8]) w = with_element(w, i, layer, 0, rounding_role_coef(role));
+        else w = with_element(w, i, layer, rounding_role_coef(role), 0);
+      end
+    end
+    return w;
+  endfunction
+
+  // Symbols u, v, w and z (10 bits each, role 0 in the low bits) with -2048 (u + v) + 64 w + z = t.
+  // z_step moves z by multiples of 64 and u_step shifts the split of u + v, so that the low bits of
+  // both half sums of a column vary. With no step, z lies in -32..31 and u and v differ by one at most.
+  function automatic bit rounding_split(longint t, int z_step, int u_step, output logic [39:0] parts);
+    longint z;
+    longint rest;
+    longint w0;
+    longint b;
+    longint w;
+    longint u;
+    z = t - ((t >>> 6) <<< 6);
+    if (z >= 32) z -= 64;
+    z += 64 * z_step;
+    rest = (t - z) >>> 6;
+    w0 = rest - ((rest >>> 5) <<< 5);
+    if (w0 >= 16) w0 -= 32;
+    b = -((rest - w0) >>> 5);
+    if (b > 1022) b = 1022;
+    if (b < -1024) b = -1024;
+    w = rest + 32 * b;
+    u = (b >>> 1) + u_step;
+    parts = {10'(z), 10'(w), 10'(b - u), 10'(u)};
+    return w >= -512 && w <= 511 && u >= -512 && u <= 511 && b - u >= -512 && b - u <= 511
+           && z >= -512 && z <= 511 && -2048 * b + 64 * w + z == t;
+  endfunction
+
+  // Layer symbols that give chain i of group g in slice k the lane values (re, im).
+  function automatic bit rounding_symbols(int k, int g, int i, longint re, longint im, int z_step, int u_step,
+                                          output symbols_t x);
+    logic [8:0]  layout;
+    logic [39:0] parts_i;
+    logic [39:0] parts_q;
+    bit          ok;
+    int          layer;
+    layout = rounding_layout(k, g, i);
+    // turned: re = -(a . x_q) and im = a . x_i
+    // the steps first, and none where they leave a symbol out of range
+    ok = 0;
+    for (int plain = 0; plain < 2 && !ok; plain++) begin
+      if (layout[8]) ok = rounding_split(im, plain ? 0 : z_step, plain ? 0 : u_step, parts_i)
+                          & rounding_split(-re, plain ? 0 : z_step, plain ? 0 : u_step, parts_q);
+      else ok = rounding_split(re, plain ? 0 : z_step, plain ? 0 : u_step, parts_i)
+                & rounding_split(im, plain ? 0 : z_step, plain ? 0 : u_step, parts_q);
+    end
+    x = '0;
+    for (int role = 0; role < 4; role++) begin
+      layer = int'(layout[2 * role +: 2]);
+      x[20 * layer +: 10] = parts_i[10 * role +: 10];
+      x[20 * layer + 10 +: 10] = parts_q[10 * role +: 10];
+    end
+    return ok;
+  endfunction
+
+  // The exact sum of chain i, as the specification states it.
+  function automatic cplx_t chain_acc(symbols_t x, word_t c, int i);
+    cplx_t acc;
+    cplx_t xk;
+    cplx_t ck;
+    acc.re = 0;
+    acc.im = 0;
+    for (int k = 0; k < LAYERS; k++) begin
+      xk = symbol(x, k);
+      ck = element(c, i, k);
+      acc.re += xk.re * ck.re - xk.im * ck.im;
+      acc.im += xk.re * ck.im + xk.im * ck.re;
+    end
+    return acc;
+  endfunction
+
   // CONJUGATE RULE
   // H^T C in real arithmetic. Returns the worst deviation from alpha I, relative to alpha, and 1e9 when
   // alpha is not positive.
@@ -206,7 +324,7 @@
   endfunction
 
   // WEST SOURCE PLAN
-  typedef enum int {DATA_RANDOM, DATA_VIRUS} data_kind_t;
+  typedef enum int {DATA_RANDOM, DATA_VIRUS, DATA_ROUNDING} data_kind_t;
 
   typedef struct {
     int         res;                   // REs in the symbol
