package hbf_tb_pkg;

  import hbf_pkg::*;
  import hbf_model_pkg::*;

  // RANDOM NUMBERS
  // An own generator, so that every simulator draws the same stimulus for a seed.
  class hbf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % longint'(high - low + 1));
    endfunction
  endclass

  // STREAM PACKETS
  class hbf_packet;
    logic [255:0] data[$];
    bit           last[$];
    longint       start_at;            // first cycle in which the header may be offered
    longint       last_at;             // first cycle in which the last beat may be offered
    longint       accepted[$];
    int           stalls;              // cycles offered and not taken
    int           gaps;                // percent of cycles with tvalid low inside the packet
    bit           beam_write;
    bit           done;

    function new();
      start_at = 0;
      last_at = 0;
      stalls = 0;
      gaps = 0;
      beam_write = 0;
      done = 0;
    endfunction

    function void add(logic [255:0] beat, bit is_last);
      data.push_back(beat);
      last.push_back(is_last);
    endfunction

    function longint last_time();
      return accepted.size() == data.size() ? accepted[accepted.size() - 1] : -1;
    endfunction
  endclass

  function automatic logic [255:0] header(logic [3:0] kind, int slice, int polarization, int index,
                                          logic [31:0] value = '0);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = kind;
    beat[5:4] = 2'(slice);
    beat[6] = polarization[0];
    beat[15:8] = 8'(index);
    beat[47:16] = value;
    return beat;
  endfunction

  function automatic hbf_packet word_packet(logic [3:0] kind, int slice, int group, word_t w);
    hbf_packet p;
    p = new();
    p.add(header(kind, slice, 0, group), 0);
    for (int b = 0; b < 3; b++) begin
      p.add(w[256 * b +: 256], b == 2);
    end
    return p;
  endfunction

  function automatic hbf_packet record_packet(int slice, int group, word_t w);
    return word_packet(PKT_RECORD, slice, group, w);
  endfunction

  function automatic hbf_packet load_packet(int slice, int group, word_t w);
    return word_packet(PKT_PRECODER, slice, group, w);
  endfunction

  function automatic hbf_packet codebook_packet(int polarization, int beam, entry_t value);
    hbf_packet p;
    p = new();
    p.add(header(PKT_CODEBOOK, 0, polarization, beam), 0);
    p.add(value, 1);
    p.beam_write = 1;
    return p;
  endfunction

  function automatic hbf_packet schedule_packet(int polarization, int entry, int beam);
    hbf_packet p;
    logic [255:0] payload;
    p = new();
    payload = '0;
    payload[7:0] = 8'(beam);
    p.add(header(PKT_SCHEDULE, 0, polarization, entry), 0);
    p.add(payload, 1);
    p.beam_write = 1;
    return p;
  endfunction

  function automatic hbf_packet register_packet(logic [7:0] address, logic [31:0] value);
    hbf_packet p;
    p = new();
    p.add(header(PKT_REGISTER, 0, 0, int'(address), value), 1);
    return p;
  endfunction

  // PATTERNS
  function automatic word_t random_word(hbf_random rng, int amplitude);
    word_t w;
    w = '0;
    for (int i = 0; i < CHAINS; i++) begin
      for (int k = 0; k < LAYERS; k++) begin
        w = with_element(w, i, k, rng.range(-amplitude, amplitude - 1), rng.range(-amplitude, amplitude - 1));
      end
    end
    return w;
  endfunction

  function automatic symbols_t random_symbols(hbf_random rng);
    return symbols_t'({rng.next(), rng.next()});
  endfunction

  // Precoder whose store beats alternate with their complement, and whose chains 4 to 7 are the
  // complements of chains 0 to 3, so that the beats toggle every bit on the store port and the apply
  // columns see new coefficients in every phase. Bits 10 and 11 of each 12-bit field fall on bits
  // 4n+2 and 4n+3 of the pattern, which are made to differ, so that every coefficient is at full
  // scale (a magnitude of 1,024 or more).
  function automatic word_t virus_word(logic [ST_DATA-1:0] pattern);
    word_t w;
    for (int bit_number = 2; bit_number < ST_DATA; bit_number += 4) begin
      pattern[bit_number + 1] = ~pattern[bit_number];
    end
    for (int b = 0; b < ST_BEATS / 2; b++) begin
      w[ST_DATA * b +: ST_DATA] = b % 2 ? ~pattern : pattern;
      w[ST_DATA * (b + ST_BEATS / 2) +: ST_DATA] = b % 2 ? pattern : ~pattern;
    end
    return w;
  endfunction

  // Layer symbols of alternating bits, I at 341 and Q at -342 in every layer, or the complement of
  // both. They keep every partial product row of the apply multipliers busy, where symbols of all
  // ones or at random leave many of them idle.
  function automatic symbols_t virus_symbol_word(bit invert);
    symbols_t value;
    value = {LAYERS{10'h2aa, 10'h155}};
    return invert ? ~value : value;
  endfunction

  // Codebook entry whose codeword beats alternate with their complement, starting from the opposite
  // beat on odd beams.
  function automatic entry_t virus_entry(int beam);
    entry_t value;
    for (int b = 0; b < 4; b++) begin
      value[CW_DATA * b +: CW_DATA] = (b + beam) % 2 ? {16{4'h5}} : {16{4'ha}};
    end
    return value;
  endfunction

  // ROUNDING STIMULUS
  // Chain i of group g in slice k takes the coefficients -2048, -2048, 64 and 1 (roles 0 to 3) on the
  // four layers in an order of its own, all real or all imaginary ("turned"). A lane of that chain is
  // then -2048 * (u + v) + 64 * w + z for the layer symbols u, v, w and z of the roles, which reaches
  // every value from -ROUNDING_RANGE to ROUNDING_RANGE, enough to saturate at shifts up to 6. The
  // other chains of the group see other orders, so that one RE gives each chain its own value.
  localparam longint ROUNDING_RANGE = 2100000;

  function automatic int rounding_role_coef(int role);
    return role < 2 ? -2048 : (role == 2 ? 64 : 1);
  endfunction

  // {turned, layer of role 3, ... of role 0}
  function automatic logic [8:0] rounding_layout(int k, int g, int i);
    int p;
    int free [4];
    int left;
    int f;
    logic [8:0] layout;
    p = (3 * g + 5 * i + 7 * k) % 24;
    free = '{0, 1, 2, 3};
    left = 4;
    for (int role = 0; role < 4; role++) begin
      f = p % left;
      p = p / left;
      layout[2 * role +: 2] = 2'(free[f]);
      for (int n = f; n < 3; n++) free[n] = free[n + 1];
      left--;
    end
    layout[8] = (g + i + k) % 2;
    return layout;
  endfunction

  function automatic word_t rounding_word(int k, int g);
    word_t w;
    logic [8:0] layout;
    int layer;
    w = '0;
    for (int i = 0; i < CHAINS; i++) begin
      layout = rounding_layout(k, g, i);
      for (int role = 0; role < 4; role++) begin
        layer = int'(layout[2 * role +: 2]);
        if (layout[8]) w = with_element(w, i, layer, 0, rounding_role_coef(role));
        else w = with_element(w, i, layer, rounding_role_coef(role), 0);
      end
    end
    return w;
  endfunction

  // Symbols u, v, w and z (10 bits each, role 0 in the low bits) with -2048 (u + v) + 64 w + z = t.
  // z_step moves z by multiples of 64 and u_step shifts the split of u + v, so that the low bits of
  // both half sums of a column vary. With no step, z lies in -32..31 and u and v differ by one at most.
  function automatic bit rounding_split(longint t, int z_step, int u_step, output logic [39:0] parts);
    longint z;
    longint rest;
    longint w0;
    longint b;
    longint w;
    longint u;
    z = t - ((t >>> 6) <<< 6);
    if (z >= 32) z -= 64;
    z += 64 * z_step;
    rest = (t - z) >>> 6;
    w0 = rest - ((rest >>> 5) <<< 5);
    if (w0 >= 16) w0 -= 32;
    b = -((rest - w0) >>> 5);
    if (b > 1022) b = 1022;
    if (b < -1024) b = -1024;
    w = rest + 32 * b;
    u = (b >>> 1) + u_step;
    parts = {10'(z), 10'(w), 10'(b - u), 10'(u)};
    return w >= -512 && w <= 511 && u >= -512 && u <= 511 && b - u >= -512 && b - u <= 511
           && z >= -512 && z <= 511 && -2048 * b + 64 * w + z == t;
  endfunction

  // Layer symbols that give chain i of group g in slice k the lane values (re, im).
  function automatic bit rounding_symbols(int k, int g, int i, longint re, longint im, int z_step, int u_step,
                                          output symbols_t x);
    logic [8:0]  layout;
    logic [39:0] parts_i;
    logic [39:0] parts_q;
    bit          ok;
    int          layer;
    layout = rounding_layout(k, g, i);
    // turned: re = -(a . x_q) and im = a . x_i
    // the steps first, and none where they leave a symbol out of range
    ok = 0;
    for (int plain = 0; plain < 2 && !ok; plain++) begin
      if (layout[8]) ok = rounding_split(im, plain ? 0 : z_step, plain ? 0 : u_step, parts_i)
                          & rounding_split(-re, plain ? 0 : z_step, plain ? 0 : u_step, parts_q);
      else ok = rounding_split(re, plain ? 0 : z_step, plain ? 0 : u_step, parts_i)
                & rounding_split(im, plain ? 0 : z_step, plain ? 0 : u_step, parts_q);
    end
    x = '0;
    for (int role = 0; role < 4; role++) begin
      layer = int'(layout[2 * role +: 2]);
      x[20 * layer +: 10] = parts_i[10 * role +: 10];
      x[20 * layer + 10 +: 10] = parts_q[10 * role +: 10];
    end
    return ok;
  endfunction

  // The exact sum of chain i, as the specification states it.
  function automatic cplx_t chain_acc(symbols_t x, word_t c, int i);
    cplx_t acc;
    cplx_t xk;
    cplx_t ck;
    acc.re = 0;
    acc.im = 0;
    for (int k = 0; k < LAYERS; k++) begin
      xk = symbol(x, k);
      ck = element(c, i, k);
      acc.re += xk.re * ck.re - xk.im * ck.im;
      acc.im += xk.re * ck.im + xk.im * ck.re;
    end
    return acc;
  endfunction

  // CONJUGATE RULE
  // H^T C in real arithmetic. Returns the worst deviation from alpha I, relative to alpha, and 1e9 when
  // alpha is not positive.
  function automatic real identity_error(word_t h, word_t c, output real alpha);
    real product_re [4][4];
    real product_im [4][4];
    real worst;
    real deviation;
    cplx_t a;
    cplx_t b;
    alpha = 0;
    worst = 0;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        product_re[l][k] = 0;
        product_im[l][k] = 0;
        for (int i = 0; i < 8; i++) begin
          a = element(h, i, l);
          b = element(c, i, k);
          product_re[l][k] += real'(a.re * b.re - a.im * b.im);
          product_im[l][k] += real'(a.re * b.im + a.im * b.re);
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      alpha += product_re[k][k] / 4.0;
    end
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        deviation = (l == k) ? product_re[l][k] - alpha : product_re[l][k];
        if (deviation < 0) deviation = -deviation;
        if (deviation > worst) worst = deviation;
        deviation = product_im[l][k] < 0 ? -product_im[l][k] : product_im[l][k];
        if (deviation > worst) worst = deviation;
      end
    end
    return alpha > 0 ? worst / alpha : 1e9;
  endfunction

  // WEST SOURCE PLAN
  typedef enum int {DATA_RANDOM, DATA_VIRUS, DATA_ROUNDING} data_kind_t;

  typedef struct {
    int         res;                   // REs in the symbol
    bit         first;                 // sym_first on RE 0
    bit         slot;                  // sym_slot with it
    int         stray_first;           // RE with a sym_first away from RE 0, or -1
    bit         stray_slot;
    data_kind_t data;
    int         gap;                   // idle cycles before RE 0
    int         idle;                  // percent of cycles with no RE offered
  } symbol_plan_t;

endpackage
