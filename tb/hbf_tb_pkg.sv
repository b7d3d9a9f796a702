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
  typedef enum int {DATA_RANDOM, DATA_VIRUS} data_kind_t;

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
