package hbf_model_pkg;

  import hbf_pkg::*;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [SYM_WORD-1:0]  symbols_t;
  typedef logic [CHAIN_WORD-1:0] beat_t;
  typedef logic [255:0]         entry_t;

  typedef struct {
    longint re;
    longint im;
  } cplx_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint ALWAYS = -64'sh3fff_ffff_ffff_ffff;

  // Ports see a register write from its header cycle plus this, and a load by this after its last beat.
  localparam int REGISTER_DELAY = 8;
  localparam int LOAD_DELAY = 96;
  localparam int SEQUENCE_CYCLES = 6 + CW_BEATS;    // a tmg_symbol inside a codeword sequence is ignored

  // FIXED POINT
  // rnd rounds half up: the QR engine and the precoder conversion.
  function automatic longint rnd(longint x, int s);
    if (s <= 0) begin
      return x;
    end
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  // rnd_even rounds half to even: the chain samples. With q = floor(x / 2^s) and r = x - q * 2^s, it
  // gives q + 1 when r > 2^(s-1), or when r = 2^(s-1) and q is odd, and q otherwise.
  function automatic longint rnd_even(longint x, int s);
    longint q;
    longint r;
    longint half;
    if (s <= 0) begin
      return x;
    end
    q = x >>> s;
    r = x - (q <<< s);
    half = 64'sd1 <<< (s - 1);
    if (r > half || (r == half && q[0])) begin
      return q + 1;
    end
    return q;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (x > high) begin
      return high;
    end
    if (x < low) begin
      return low;
    end
    return x;
  endfunction

  function automatic int bit_length(longint x);
    int length;
    length = 0;
    while (x > 0) begin
      length++;
      x = x >>> 1;
    end
    return length;
  endfunction

  // WORD FIELDS
  function automatic cplx_t element(word_t w, int chain, int layer);
    logic [23:0] field;
    cplx_t value;
    field = w[24 * (4 * chain + layer) +: 24];
    value.re = longint'($signed(field[11:0]));
    value.im = longint'($signed(field[23:12]));
    return value;
  endfunction

  function automatic word_t with_element(word_t w, int chain, int layer, longint re, longint im);
    logic [63:0] re_bits;
    logic [63:0] im_bits;
    re_bits = re;
    im_bits = im;
    w[24 * (4 * chain + layer) +: 24] = {im_bits[11:0], re_bits[11:0]};
    return w;
  endfunction

  function automatic cplx_t symbol(symbols_t x, int layer);
    cplx_t value;
    value.re = longint'($signed(x[20 * layer +: 10]));
    value.im = longint'($signed(x[20 * layer + 10 +: 10]));
    return value;
  endfunction

  // RECIPROCAL SQUARE ROOT
  // Largest r with r * r * m <= 2^68, searched in 128-bit arithmetic because r * r * m reaches 2^71.
  function automatic longint recip_sqrt(longint m);
    logic [127:0] limit;
    logic [127:0] product;
    longint low;
    longint high;
    longint middle;
    limit = 128'd1 << 68;
    low = 0;
    high = 64'sd1 <<< 35;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      product = 128'(middle) * 128'(middle) * 128'(m);
      if (product <= limit) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  // QR JOB
  // Returns the precoder of a channel record. norm_over_range reports a column norm of 2^27 or more,
  // for which no exponent fits the stated range and z = 0 is taken.
  function automatic word_t qr_job(word_t record, output bit norm_over_range);
    cplx_t  v [8][4];
    cplx_t  q [8][4];
    cplx_t  r_upper [4][4];
    cplx_t  w [8][4];
    longint r [4];
    int     e [4];
    longint n;
    longint m;
    int     z;
    int     zmax;
    int     g;
    longint sum_re;
    longint sum_im;
    longint product_re;
    longint product_im;
    longint x_re;
    longint x_im;
    longint largest;
    int     s;
    word_t  c;

    norm_over_range = 0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        v[i][k] = element(record, i, k);
      end
    end

    // Gram-Schmidt
    for (int k = 0; k < 4; k++) begin
      n = 0;
      for (int i = 0; i < 8; i++) begin
        n += v[i][k].re * v[i][k].re + v[i][k].im * v[i][k].im;
      end
      if (n < 256) begin
        return '0;
      end
      if (n >= (64'sd1 <<< 27)) begin
        norm_over_range = 1;
      end
      z = 0;
      while (z < 9 && (n <<< (2 * z)) < (64'sd1 <<< 25)) begin
        z++;
      end
      m = n <<< (2 * z);
      r[k] = recip_sqrt(m);
      e[k] = z;
      for (int i = 0; i < 8; i++) begin
        q[i][k].re = sat(rnd(v[i][k].re * r[k], 20 - z), 16);
        q[i][k].im = sat(rnd(v[i][k].im * r[k], 20 - z), 16);
      end
      for (int j = k + 1; j < 4; j++) begin
        sum_re = 0;
        sum_im = 0;
        for (int i = 0; i < 8; i++) begin
          sum_re += q[i][k].re * v[i][j].re + q[i][k].im * v[i][j].im;
          sum_im += q[i][k].re * v[i][j].im - q[i][k].im * v[i][j].re;
        end
        r_upper[k][j].re = rnd(sum_re, 14);
        r_upper[k][j].im = rnd(sum_im, 14);
        for (int i = 0; i < 8; i++) begin
          product_re = q[i][k].re * r_upper[k][j].re - q[i][k].im * r_upper[k][j].im;
          product_im = q[i][k].re * r_upper[k][j].im + q[i][k].im * r_upper[k][j].re;
          v[i][j].re = sat(v[i][j].re - rnd(product_re, 14), 16);
          v[i][j].im = sat(v[i][j].im - rnd(product_im, 14), 16);
        end
      end
    end

    // Back-substitution
    zmax = 0;
    for (int k = 0; k < 4; k++) begin
      if (e[k] > zmax) begin
        zmax = e[k];
      end
    end
    g = 14 - zmax;
    for (int k = 3; k >= 0; k--) begin
      for (int i = 0; i < 8; i++) begin
        x_re = q[i][k].re;
        x_im = q[i][k].im;
        for (int l = k + 1; l < 4; l++) begin
          product_re = w[i][l].re * r_upper[k][l].re + w[i][l].im * r_upper[k][l].im;
          product_im = w[i][l].im * r_upper[k][l].re - w[i][l].re * r_upper[k][l].im;
          x_re -= rnd(product_re, g);
          x_im -= rnd(product_im, g);
        end
        x_re = sat(x_re, 24);
        x_im = sat(x_im, 24);
        w[i][k].re = sat(rnd(x_re * r[k], 20 + zmax - e[k]), 24);
        w[i][k].im = sat(rnd(x_im * r[k], 20 + zmax - e[k]), 24);
      end
    end

    // Scale to 12 bits and conjugate
    largest = 0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (w[i][k].re > largest) largest = w[i][k].re;
        if (-w[i][k].re > largest) largest = -w[i][k].re;
        if (w[i][k].im > largest) largest = w[i][k].im;
        if (-w[i][k].im > largest) largest = -w[i][k].im;
      end
    end
    s = bit_length(largest) - 11;
    if (s < 0) begin
      s = 0;
    end
    c = '0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        c = with_element(c, i, k, sat(rnd(w[i][k].re, s), 12), sat(rnd(-w[i][k].im, s), 12));
      end
    end
    return c;
  endfunction

  // APPLY
  // One east beat of an RE: chains 4 * sel to 4 * sel + 3.
  function automatic beat_t apply_beat(symbols_t x, word_t c, int shift, int sel);
    beat_t beat;
    cplx_t xk;
    cplx_t ck;
    longint acc_re;
    longint acc_im;
    logic [63:0] y_re;
    logic [63:0] y_im;
    int chain;
    beat = '0;
    for (int j = 0; j < 4; j++) begin
      chain = 4 * sel + j;
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < 4; k++) begin
        xk = symbol(x, k);
        ck = element(c, chain, k);
        acc_re += xk.re * ck.re - xk.im * ck.im;
        acc_im += xk.re * ck.im + xk.im * ck.re;
      end
      y_re = sat(rnd_even(acc_re, shift), 16);
      y_im = sat(rnd_even(acc_im, shift), 16);
      beat[32 * j +: 32] = {y_im[15:0], y_re[15:0]};
    end
    return beat;
  endfunction

  // PRECODERS OF ONE GROUP
  // Every precoder written to a group is kept in arrival order. Entry 0 is the invalid state (zero
  // samples). A slot start at s may flip to an entry whose earliest cycle is at most s, and must have
  // flipped to at least every entry whose latest cycle is at most s. The active entry never moves back.
  class hbf_group_model;
    word_t  words[$];
    longint earliest[$];
    longint latest[$];
    int     floor_index;
    int     serial;
    longint slot_start;
    int     candidates[$];
    int     seen_serial[$];        // slots in which the group was checked
    int     seen_low[$];           // lowest entry still possible in that slot
    int     seen_high[$];
    int     closed_serial;

    function new();
      reset();
    endfunction

    function void reset();
      words = {};
      earliest = {};
      latest = {};
      words.push_back('0);
      earliest.push_back(ALWAYS);
      latest.push_back(ALWAYS);
      floor_index = 0;
      serial = -1;
      closed_serial = -1;
      slot_start = ALWAYS;
      candidates = {};
      seen_serial = {};
      seen_low = {};
      seen_high = {};
    endfunction

    function void add_load(word_t w, longint last_beat);
      words.push_back(w);
      earliest.push_back(last_beat);
      latest.push_back(last_beat + LOAD_DELAY);
    endfunction

    // A QR result has no stated deadline. It can be skipped when a newer record or a load overtakes it.
    function void add_result(word_t w, longint last_beat);
      words.push_back(w);
      earliest.push_back(last_beat);
      latest.push_back(NEVER);
    endfunction

    // Every entry must have reached the bank by this cycle.
    function void settle(longint deadline);
      for (int i = 0; i < latest.size(); i++) begin
        if (latest[i] > deadline) begin
          latest[i] = earliest[i] > deadline ? earliest[i] : deadline;
        end
      end
    endfunction

    function int last_index();
      return words.size() - 1;
    endfunction

    function void close_slot();
      int low;
      int high;
      if (serial < 0 || candidates.size() == 0 || serial == closed_serial) begin
        return;
      end
      closed_serial = serial;
      low = candidates[0];
      high = candidates[0];
      foreach (candidates[n]) begin
        if (candidates[n] < low) low = candidates[n];
        if (candidates[n] > high) high = candidates[n];
      end
      floor_index = low;
      seen_serial.push_back(serial);
      seen_low.push_back(low);
      seen_high.push_back(high);
    endfunction

    // Called with the slot of each RE of the group before its beats are checked.
    function void enter_slot(int new_serial, longint start);
      int low;
      int high;
      if (new_serial == serial) begin
        return;
      end
      close_slot();
      low = floor_index;
      high = floor_index;
      for (int i = floor_index; i < words.size(); i++) begin
        if (latest[i] <= start) low = i;
        if (earliest[i] <= start) high = i;
      end
      candidates = {};
      for (int i = low; i <= high; i++) begin
        candidates.push_back(i);
      end
      serial = new_serial;
      slot_start = start;
    endfunction
  endclass

  // REGISTERS
  typedef struct {
    int          address;
    longint      t;
    logic [31:0] value;
  } register_write_t;

  class hbf_regs_model;
    register_write_t writes[$];

    function new();
      reset();
    endfunction

    function void reset();
      writes = {};
    endfunction

    function void write(int address, logic [31:0] value, longint t);
      register_write_t w;
      w.address = address;
      w.t = t;
      w.value = value;
      writes.push_back(w);
    endfunction

    // Value that a sym_first accepted in cycle t must see.
    function logic [31:0] settled(int address, longint t);
      logic [31:0] value;
      value = '0;
      foreach (writes[n]) begin
        if (writes[n].address == address && writes[n].t + REGISTER_DELAY <= t) value = writes[n].value;
      end
      return value;
    endfunction

    // Newest value written by cycle t, whether or not the slices see it yet.
    function logic [31:0] newest(int address, longint t);
      logic [31:0] value;
      value = '0;
      foreach (writes[n]) begin
        if (writes[n].address == address && writes[n].t <= t) value = writes[n].value;
      end
      return value;
    endfunction

    // Values written in the cycles before t that the slices may or may not see yet.
    function void unsettled(int address, longint t, ref logic [31:0] values[$]);
      values = {};
      foreach (writes[n]) begin
        if (writes[n].address == address && writes[n].t <= t && writes[n].t + REGISTER_DELAY > t) begin
          values.push_back(writes[n].value);
        end
      end
    endfunction
  endclass

  // SHADOWED SETTINGS OF ONE SYMBOL
  class hbf_setting;
    int shifts[$];
  endclass

  typedef struct {
    bit         processed;
    int         group;
    bit         first;
    int         serial;
    longint     slot_start;
    bit         symbol_start;
    hbf_setting setting;
  } re_result_t;

  // SLICE CONTROL
  class hbf_slice_model;
    typedef enum int {DISABLED, WAITING, RUNNING} state_t;
    int          index;
    state_t      state;
    int          count;
    int          serial;
    longint      slot_start;
    hbf_setting  setting;
    longint      slot_starts[$];
    bit          enable_unsettled;     // an honoured sym_first met an enable write in flight
    bit          accepted_disabled;
    longint      disabled_at;          // accepted cycle of the RE that loaded enable 0

    function new(int slice_index);
      index = slice_index;
      reset();
    endfunction

    function void reset();
      state = DISABLED;
      count = 0;
      serial = 0;
      slot_start = ALWAYS;
      setting = new();
      setting.shifts.push_back(0);
      slot_starts = {};
      enable_unsettled = 0;
      accepted_disabled = 0;
      disabled_at = ALWAYS;
    endfunction

    function bit running();
      return state == RUNNING;
    endfunction

    // At COLUMNS = 4 the ready pulse after a disabling RE is already on its way.
    function bit trailing_ready(longint t);
      return PHASES == 2 && state == DISABLED && t == disabled_at + 2;
    endfunction

    // Loads the shadowed settings at an honoured sym_first. Returns the enable it loads.
    function bit honour(hbf_regs_model regs, longint t);
      logic [31:0] values[$];
      logic [31:0] shift_word;
      bit enable;
      bit other;
      enable = regs.settled(0, t)[index];
      regs.unsettled(0, t, values);
      foreach (values[n]) begin
        other = values[n][index];
        if (other != enable) enable_unsettled = 1;
      end
      setting = new();
      shift_word = regs.settled(1, t);
      setting.shifts.push_back(int'(shift_word[4 * index +: 4]));
      regs.unsettled(1, t, values);
      foreach (values[n]) begin
        bit known;
        known = 0;
        foreach (setting.shifts[m]) begin
          if (setting.shifts[m] == int'(values[n][4 * index +: 4])) known = 1;
        end
        if (!known) setting.shifts.push_back(int'(values[n][4 * index +: 4]));
      end
      return enable;
    endfunction

    function re_result_t accept(hbf_regs_model regs, bit first, bit slot, longint t);
      re_result_t result;
      bit honoured;
      result.processed = 0;
      result.group = 0;
      result.first = 0;
      result.symbol_start = 0;
      result.setting = setting;
      honoured = 0;

      if (state == DISABLED) begin
        if (trailing_ready(t)) begin
          return result;
        end
        if (regs.newest(0, t)[index]) begin
          state = WAITING;
        end else begin
          accepted_disabled = 1;
          return result;
        end
      end

      if (state == WAITING) begin
        if (!first) begin
          return result;
        end
        honoured = 1;
      end else if (count == 0) begin
        honoured = first;
        result.symbol_start = 1;
      end

      // A disabling sym_first still starts its slot, though its RE is discarded.
      if (honoured) begin
        if (slot) begin
          serial++;
          slot_start = t;
          slot_starts.push_back(t);
        end
        if (!honour(regs, t)) begin
          state = DISABLED;
          disabled_at = t;
          count = 0;
          return result;
        end
        state = RUNNING;
        count = 0;
        result.first = 1;
        result.symbol_start = 1;
      end

      result.processed = 1;
      result.group = count / RES_PER_GROUP;
      result.serial = serial;
      result.slot_start = slot_start;
      result.setting = setting;
      count++;
      if (count == RES_PER_SYMBOL) begin
        count = 0;
      end
      return result;
    endfunction
  endclass

  // BEAM CONTROLLER
  class hbf_beam_model;
    entry_t      codebook [2][BEAMS];
    bit          codebook_known [2][BEAMS];
    logic [7:0]  schedule [2][SCHEDULE_ENTRIES];
    bit          schedule_known [2][SCHEDULE_ENTRIES];
    int          position;
    longint      sequence_start;
    longint      beat_time[$];
    logic [2:0]  beat_addr[$];
    logic [63:0] beat_data[$];
    bit          beat_known[$];
    int          sequences;

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < BEAMS; b++) begin
          codebook[p][b] = '0;
          codebook_known[p][b] = 0;
        end
        for (int s = 0; s < SCHEDULE_ENTRIES; s++) begin
          schedule[p][s] = '0;
          schedule_known[p][s] = 0;
        end
      end
      position = 0;
      sequence_start = ALWAYS;
      beat_time = {};
      beat_addr = {};
      beat_data = {};
      beat_known = {};
      sequences = 0;
    endfunction

    function void write_codebook(int polarization, int beam, entry_t value);
      codebook[polarization][beam] = value;
      codebook_known[polarization][beam] = 1;
    endfunction

    function void write_schedule(int polarization, int entry, logic [7:0] beam);
      schedule[polarization][entry] = beam;
      schedule_known[polarization][entry] = 1;
    endfunction

    // Timing inputs of cycle t, after the stream writes accepted in the same cycle.
    function bit timing(longint t, bit slot, bit symbol_pulse);
      entry_t value [2];
      bit     known [2];
      int     beam;
      if (slot) begin
        position = 0;
      end
      if (!symbol_pulse || t < sequence_start + SEQUENCE_CYCLES) begin
        return 0;
      end
      sequence_start = t;
      sequences++;
      for (int p = 0; p < 2; p++) begin
        beam = int'(schedule[p][position]);
        known[p] = schedule_known[p][position] && codebook_known[p][beam];
        value[p] = codebook[p][beam];
      end
      for (int b = 0; b < CW_BEATS; b++) begin
        beat_time.push_back(t + 6 + b);
        beat_addr.push_back(3'(b));
        if (b < 4) begin
          beat_data.push_back(value[0][64 * b +: 64]);
          beat_known.push_back(known[0]);
        end else begin
          beat_data.push_back(value[1][64 * (b - 4) +: 64]);
          beat_known.push_back(known[1]);
        end
      end
      position = (position + 1) % SCHEDULE_ENTRIES;
      return 1;
    endfunction
  endclass

  // CHANNEL STREAM
  typedef enum int {EVENT_NONE, EVENT_RECORD, EVENT_LOAD, EVENT_CODEBOOK, EVENT_SCHEDULE,
                    EVENT_REGISTER, EVENT_DROPPED} event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          slice;
    int          polarization;
    int          index;
    word_t       word;
    logic [31:0] value;
    longint      t;
  } stream_event_t;

  class hbf_ingest_model;
    bit          discarding;
    bit          in_packet;
    logic [3:0]  kind;
    int          slice;
    int          polarization;
    int          index;
    logic [31:0] value;
    int          needed;
    int          received;
    word_t       payload;
    int          dropped;

    function new();
      reset();
    endfunction

    function void reset();
      discarding = 1;
      in_packet = 0;
      received = 0;
      dropped = 0;
    endfunction

    function stream_event_t beat(logic [255:0] data, bit last, longint t);
      stream_event_t result;
      bit in_range;
      result.kind = EVENT_NONE;
      result.t = t;
      result.word = '0;
      result.value = '0;

      if (discarding) begin
        if (last) discarding = 0;
        return result;
      end

      if (!in_packet) begin
        kind = data[3:0];
        slice = int'(data[5:4]);
        polarization = int'(data[6]);
        index = int'(data[15:8]);
        value = data[47:16];
        case (kind)
          PKT_RECORD, PKT_PRECODER: begin needed = 3; in_range = index < GROUPS; end
          PKT_CODEBOOK: begin needed = 1; in_range = 1; end
          PKT_SCHEDULE: begin needed = 1; in_range = index < SCHEDULE_ENTRIES; end
          PKT_REGISTER: begin needed = 0; in_range = index <= int'(REG_EXERCISE); end
          default: begin needed = 0; in_range = 0; end
        endcase
        result.slice = slice;
        result.polarization = polarization;
        result.index = index;
        if (!in_range || (needed == 0) != last) begin
          result.kind = EVENT_DROPPED;
          dropped++;
          discarding = !last;
          return result;
        end
        if (needed == 0) begin
          result.kind = EVENT_REGISTER;
          result.value = value;
          return result;
        end
        in_packet = 1;
        received = 0;
        payload = '0;
        return result;
      end

      result.slice = slice;
      result.polarization = polarization;
      result.index = index;
      if (kind == PKT_CODEBOOK || kind == PKT_SCHEDULE) begin
        payload[255:0] = data;
      end else begin
        payload[256 * received +: 256] = data;
      end
      received++;
      if (received < needed) begin
        if (last) begin
          result.kind = EVENT_DROPPED;
          dropped++;
          in_packet = 0;
        end
        return result;
      end
      in_packet = 0;
      if (!last) begin
        result.kind = EVENT_DROPPED;
        dropped++;
        discarding = 1;
        return result;
      end
      result.word = payload;
      case (kind)
        PKT_RECORD: result.kind = EVENT_RECORD;
        PKT_PRECODER: result.kind = EVENT_LOAD;
        PKT_CODEBOOK: result.kind = EVENT_CODEBOOK;
        default: result.kind = EVENT_SCHEDULE;
      endcase
      return result;
    endfunction
  endclass

  // WHOLE BLOCK
  class hbf_top_model;
    hbf_regs_model   regs;
    hbf_beam_model   beam;
    hbf_ingest_model ingest;
    hbf_slice_model  slices [SLICES];
    hbf_group_model  groups [SLICES][GROUPS];
    int              records;
    int              loads;
    int              norms_over_range;

    function new();
      regs = new();
      beam = new();
      ingest = new();
      for (int k = 0; k < SLICES; k++) begin
        slices[k] = new(k);
        for (int g = 0; g < GROUPS; g++) begin
          groups[k][g] = new();
        end
      end
      records = 0;
      loads = 0;
      norms_over_range = 0;
    endfunction

    function void reset();
      regs.reset();
      beam.reset();
      ingest.reset();
      for (int k = 0; k < SLICES; k++) begin
        slices[k].reset();
        for (int g = 0; g < GROUPS; g++) begin
          groups[k][g].reset();
        end
      end
    endfunction

    function stream_event_t stream_beat(logic [255:0] data, bit last, longint t);
      stream_event_t result;
      bit over;
      result = ingest.beat(data, last, t);
      case (result.kind)
        EVENT_RECORD: begin
          records++;
          groups[result.slice][result.index].add_result(qr_job(result.word, over), t);
          if (over) norms_over_range++;
        end
        EVENT_LOAD: begin
          loads++;
          groups[result.slice][result.index].add_load(result.word, t);
        end
        EVENT_CODEBOOK: beam.write_codebook(result.polarization, result.index, result.word[255:0]);
        EVENT_SCHEDULE: beam.write_schedule(result.polarization, result.index, result.word[7:0]);
        EVENT_REGISTER: regs.write(result.index, result.value, t);
        default: ;
      endcase
      return result;
    endfunction
  endclass

endpackage
