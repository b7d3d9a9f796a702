`timescale 1ns/1ps
module hbf_tb;

  import hbf_pkg::*;
  import hbf_model_pkg::*;
  import hbf_tb_pkg::*;

  localparam int FIRST_BEAT = 6 + PHASES / 2;          // accepted RE to its chain_sel 0 beat
  localparam int LAST_BEAT = 6 + PHASES;               // accepted RE to its chain_sel 1 beat
  localparam int SYMBOL_CYCLES = RES_PER_SYMBOL * PHASES;
  localparam int GROUP_CYCLES = RES_PER_GROUP * PHASES;
  localparam int RESET_REACH = 4;                      // pin register and the 3-cycle reset pipeline
  localparam int WAKE_CYCLES = 32;
  localparam int LOAD_SPACING = 37;                    // last beats of back-to-back precoder loads
  localparam int LOAD_RATE = 36;                       // the same with the store ports free
  localparam int QR_BUDGET = 581;
  localparam int CARRIER_GROUPS = COLUMNS == 2 ? 33 : 66;   // groups of a symbol, 200 MHz carrier at 2
  localparam int CARRIER_RES = CARRIER_GROUPS * RES_PER_GROUP;

  // CLOCK AND PORTS
  real                        period_ns;
  logic                       clk_core;
  logic                       rst_n;
  logic                       scan_en;
  logic [SCAN_PORTS-1:0]      scan_in;
  logic [SCAN_PORTS-1:0]      scan_out;
  logic [SLICES-1:0]          sym_valid;
  logic [SLICES-1:0]          sym_ready;
  logic [SLICES-1:0]          sym_first;
  logic [SLICES-1:0]          sym_slot;
  logic [SLICES*SYM_WORD-1:0] sym_data;
  logic [SLICES-1:0]          chain_valid;
  logic [SLICES-1:0]          chain_first;
  logic [SLICES-1:0]          chain_sel;
  logic [SLICES*CHAIN_WORD-1:0] chain_data;
  logic                       chs_tvalid;
  logic                       chs_tready;
  logic [255:0]               chs_tdata;
  logic                       chs_tlast;
  logic                       cw_valid;
  logic [2:0]                 cw_addr;
  logic [CW_DATA-1:0]         cw_data;
  logic                       tmg_slot;
  logic                       tmg_symbol;

  hbf_top dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_first   (sym_first),
    .sym_slot    (sym_slot),
    .sym_data    (sym_data),
    .chain_valid (chain_valid),
    .chain_first (chain_first),
    .chain_sel   (chain_sel),
    .chain_data  (chain_data),
    .chs_tvalid  (chs_tvalid),
    .chs_tready  (chs_tready),
    .chs_tdata   (chs_tdata),
    .chs_tlast   (chs_tlast),
    .cw_valid    (cw_valid),
    .cw_addr     (cw_addr),
    .cw_data     (cw_data),
    .tmg_slot    (tmg_slot),
    .tmg_symbol  (tmg_symbol)
  );

  // SLICE STORE PORTS
  // Driven from the slices' pins by checks/slice_store_ports.sv in the own interface check. The sign-off
  // bench reaches nothing inside the design, so flip_edge is not one of its runs.
  logic [SLICES-1:0] slice_st_req;
  logic [SLICES-1:0] slice_st_we;
  logic [SLICES-1:0] slice_st_gnt;
  logic [7:0]        slice_st_addr [SLICES];
  logic [4:0]        slice_st_beat [SLICES];

  // BENCH STATE
  typedef struct {
    longint     due;
    longint     accepted;
    bit         sel;
    bit         first;
    symbols_t   x;
    int         group;
    int         serial;
    longint     slot_start;
    hbf_setting setting;
  } expect_t;

  hbf_top_model model;
  string        test_name;
  int           seed;
  hbf_random    rng;
  longint       cycle;
  longint       max_cycles;
  event         tick;
  int           errors;
  bit           finished;

  // reset
  bit           in_reset;
  longint       reset_start;
  longint       reset_end;
  longint       reset_from;
  longint       reset_to;

  // west sources
  symbol_plan_t plan [SLICES][$];
  symbol_plan_t current [SLICES];
  bit           source_active [SLICES];
  int           next_re [SLICES];
  int           source_wait [SLICES];
  longint       offered_res [SLICES];
  hbf_random    data_rng [SLICES];
  symbols_t     virus_symbols [SLICES];
  logic [SLICES-1:0] re_taken;

  // channel stream
  hbf_packet    stream_queue[$];
  hbf_packet    stream_packet;
  int           stream_index;
  bit           stream_taken;
  hbf_random    stream_rng;
  bit           check_beam_stalls;

  // timing pulses
  bit           slot_pulse [longint];
  bit           symbol_pulse [longint];
  longint       sequence_starts[$];

  // east and codeword checks
  expect_t      east [SLICES][$];
  longint       last_ready [SLICES];
  longint       last_accept [SLICES];
  longint       symbol_begin [SLICES];
  bit           source_gap [SLICES];
  int           symbol_cycles_worst;
  int           symbols_started [SLICES];
  int           latency_worst;
  longint       beats_checked;
  longint       res_accepted;
  longint       codeword_beats;
  int           result_entry [SLICES][GROUPS];

  // slice store ports, watched by flip_edge
  bit           watch_writes;
  bit           gnt_before [SLICES];
  int           write_address [SLICES];
  longint       write_last_beat [SLICES];
  longint       edge_last_beat [SLICES][$];
  longint       edge_written [SLICES][$];
  longint       settle_deadline;

  // QR jobs at the store ports, watched by qr_turn
  localparam int PICK_SLACK = 200;                 // cycles from a record's last beat until its slice's search must see it
  localparam int SEEN_CYCLES = 8;                  // cycles from a record's last beat until the turn may see it
  bit           watch_jobs;
  longint       turn_from;
  longint       fresh_since [SLICES][CARRIER_GROUPS];
  int           loads_ahead [SLICES][CARRIER_GROUPS];
  int           last_slice;
  int           last_group [SLICES];
  int           job_slice[$];
  int           job_group[$];
  longint       job_read[$];
  int           jobs_written;

  // symbol starts, watched by symbol_start
  localparam int START_SYMBOLS = 18;
  localparam int SLOT_SYMBOLS = 14;
  bit           watch_symbols;
  int           carrier_symbol [SLICES];
  int           carrier_res_taken [SLICES];
  word_t        carrier_words [SLICES][2][CARRIER_GROUPS];
  bit           carrier_reloaded [SLICES][CARRIER_GROUPS];
  int           carrier_shift [SLICES];
  bit           carrier_enabled [SLICES];
  longint       carrier_first_beats;
  longint       carrier_wrong_beats;
  int           carrier_wrong_symbols;
  int           carrier_wrong_symbol [SLICES];

  // rounding run
  localparam int SHIFTS = 16;
  localparam int ROUNDING_KINDS = 8;                 // stimulus kinds of a lane, see rounding_target
  localparam int LIMIT_VALUES = 10;
  localparam int LIMIT_SHIFT_MAX = 6;                // largest shift at which the stimulus reaches the limits
  bit           tally_rounding;
  int           rounding_symbol_count;
  word_t        rounding_words [SLICES][GROUPS];
  int           ties [SLICES][SHIFTS][2][2][CHAINS][2];   // slice, shift, negative, odd q, chain, Q
  int           ties_clipped;                      // ties whose result saturates either way
  int           beyond [SLICES][CHAINS][2][2];     // slice, chain, Q, below: rounded to 32,768 or -32,769
  localparam int EDGE_TIES = 5;
  localparam longint EDGE_Q [EDGE_TIES] = '{32766, 32767, -32768, -32769, -32770};
  int           edge_ties [SLICES][CHAINS][2][EDGE_TIES];  // slice, chain, Q, ties at q of EDGE_Q
  longint       rounding_lanes;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == 40) begin
      $display("further errors are counted only");
    end
  endfunction

  function automatic void report();
    $display("%s: %0d cycles, %0d REs accepted, %0d chain beats and %0d codeword beats checked",
             test_name, cycle, res_accepted, beats_checked, codeword_beats);
    if (errors == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + (finished ? 0 : 1));
    end
    $finish;
  endfunction

  // SAMPLING AND CHECKS
  function automatic void start_reset();
    model.reset();
    for (int k = 0; k < SLICES; k++) begin
      east[k] = {};
      last_ready[k] = ALWAYS;
      symbol_begin[k] = -1;
    end
    settle_deadline = 0;
  endfunction

  function automatic void check_reset_outputs();
    if (sym_ready !== '0 || chs_tready !== 1'b0 || chain_valid !== '0 || chain_first !== '0 || chain_sel !== '0 ||
        chain_data !== '0 || cw_valid !== 1'b0 || cw_addr !== '0 || cw_data !== '0) begin
      fail($sformatf("outputs not zero %0d cycles into reset (sym_ready %b chs_tready %b chain_valid %b cw_valid %b)",
                     cycle - reset_start, sym_ready, chs_tready, chain_valid, cw_valid));
    end
  endfunction

  function automatic void stream_accepted();
    stream_event_t result;
    result = model.stream_beat(chs_tdata, chs_tlast, cycle);
    if (result.kind == EVENT_RECORD) begin
      result_entry[result.slice][result.index] = model.groups[result.slice][result.index].last_index();
    end
  endfunction

  function automatic void check_ready(int k);
    bit running;
    running = model.slices[k].running();
    if (sym_ready[k]) begin
      if (cycle - last_ready[k] < PHASES) begin
        fail($sformatf("slice %0d sym_ready again after %0d cycles", k, cycle - last_ready[k]));
      end else if (running && cycle - last_ready[k] != PHASES) begin
        fail($sformatf("slice %0d sym_ready after %0d cycles inside a symbol", k, cycle - last_ready[k]));
      end
      if (model.slices[k].state == hbf_slice_model::DISABLED && !model.regs.newest(0, cycle)[k] &&
          !model.slices[k].trailing_ready(cycle)) begin
        fail($sformatf("slice %0d sym_ready while disabled", k));
      end
      last_ready[k] = cycle;
    end else if (running && cycle - last_ready[k] >= PHASES) begin
      fail($sformatf("slice %0d sym_ready missing %0d cycles after the last inside a symbol", k, cycle - last_ready[k]));
      last_ready[k] = cycle;
    end
  endfunction

  function automatic void west_accepted(int k);
    re_result_t result;
    expect_t    beat;
    result = model.slices[k].accept(model.regs, sym_first[k], sym_slot[k], cycle);
    res_accepted++;
    if (model.slices[k].accepted_disabled) begin
      fail($sformatf("slice %0d took an RE while disabled", k));
      model.slices[k].accepted_disabled = 0;
    end
    if (model.slices[k].enable_unsettled) begin
      fail($sformatf("slice %0d: bench wrote the enable within %0d cycles of a sym_first", k, REGISTER_DELAY));
      model.slices[k].enable_unsettled = 0;
    end
    if (!result.processed) begin
      symbol_begin[k] = -1;
      return;
    end
    if (result.symbol_start) begin
      if (symbol_begin[k] >= 0 && !source_gap[k]) begin
        if (cycle - symbol_begin[k] > symbol_cycles_worst) symbol_cycles_worst = int'(cycle - symbol_begin[k]);
      end
      symbol_begin[k] = cycle;
      source_gap[k] = 0;
      symbols_started[k]++;
    end
    beat.accepted = cycle;
    beat.x = sym_data[SYM_WORD * k +: SYM_WORD];
    beat.group = result.group;
    beat.serial = result.serial;
    beat.slot_start = result.slot_start;
    beat.setting = result.setting;
    beat.due = cycle + FIRST_BEAT;
    beat.sel = 0;
    beat.first = result.first;
    east[k].push_back(beat);
    beat.due = cycle + LAST_BEAT;
    beat.sel = 1;
    beat.first = 0;
    east[k].push_back(beat);
  endfunction

  // Keeps every precoder and shift that explains the beat, so that a group holds one precoder for a
  // whole slot and an RE one setting, whichever the rules left open.
  function automatic void match_beat(int k, expect_t e, beat_t seen);
    hbf_group_model group;
    bit    keep_word[$];
    bit    keep_shift[$];
    int    survivors[$];
    int    shifts[$];
    bit    any;
    group = model.groups[k][e.group];
    group.enter_slot(e.serial, e.slot_start);
    keep_word = {};
    keep_shift = {};
    foreach (group.candidates[a]) keep_word.push_back(0);
    foreach (e.setting.shifts[b]) keep_shift.push_back(0);
    any = 0;
    foreach (group.candidates[a]) begin
      foreach (e.setting.shifts[b]) begin
        if (apply_beat(e.x, group.words[group.candidates[a]], e.setting.shifts[b], int'(e.sel)) === seen) begin
          keep_word[a] = 1;
          keep_shift[b] = 1;
          any = 1;
        end
      end
    end
    if (!any) begin
      if (group.candidates.size() == 0 || e.setting.shifts.size() == 0) begin
        fail($sformatf("slice %0d group %0d has no precoder or shift left after an earlier mismatch", k, e.group));
      end else begin
        fail($sformatf("slice %0d RE accepted in cycle %0d group %0d chain_sel %0d: expected %h, seen %h (%0d precoders and %0d shifts possible)",
                       k, e.accepted, e.group, e.sel,
                       apply_beat(e.x, group.words[group.candidates[0]], e.setting.shifts[0], int'(e.sel)), seen,
                       group.candidates.size(), e.setting.shifts.size()));
      end
      return;
    end
    survivors = {};
    foreach (group.candidates[a]) if (keep_word[a]) survivors.push_back(group.candidates[a]);
    group.candidates = survivors;
    shifts = {};
    foreach (e.setting.shifts[b]) if (keep_shift[b]) shifts.push_back(e.setting.shifts[b]);
    e.setting.shifts = shifts;
  endfunction

  function automatic void check_east(int k);
    expect_t e;
    beat_t   seen;
    int      errors_before;
    seen = chain_data[CHAIN_WORD * k +: CHAIN_WORD];
    while (east[k].size() > 0 && east[k][0].due < cycle) begin
      e = east[k].pop_front();
      fail($sformatf("slice %0d beat of the RE accepted in cycle %0d lost", k, e.accepted));
    end
    if (east[k].size() > 0 && east[k][0].due == cycle) begin
      e = east[k].pop_front();
      if (!chain_valid[k]) begin
        fail($sformatf("slice %0d no beat (chain_sel %0d) for the RE accepted in cycle %0d", k, e.sel, e.accepted));
        return;
      end
      beats_checked++;
      if (chain_sel[k] !== e.sel || chain_first[k] !== e.first) begin
        fail($sformatf("slice %0d RE accepted in cycle %0d: chain_sel %0d chain_first %0d, expected %0d %0d",
                       k, e.accepted, chain_sel[k], chain_first[k], e.sel, e.first));
      end
      errors_before = errors;
      match_beat(k, e, seen);
      if (tally_rounding && errors == errors_before) tally_beat(k, e, seen);
      if (e.sel && cycle - e.accepted > latency_worst) begin
        latency_worst = int'(cycle - e.accepted);
      end
    end else if (chain_valid[k]) begin
      fail($sformatf("slice %0d unexpected chain beat (chain_sel %0d)", k, chain_sel[k]));
    end else if (chain_first[k] !== 1'b0 || seen !== '0) begin
      fail($sformatf("slice %0d chain_first or chain_data not zero without chain_valid", k));
    end
  endfunction

  function automatic void check_codewords();
    bit known;
    logic [2:0] address;
    logic [63:0] data;
    if (model.beam.beat_time.size() > 0 && model.beam.beat_time[0] == cycle) begin
      void'(model.beam.beat_time.pop_front());
      address = model.beam.beat_addr.pop_front();
      data = model.beam.beat_data.pop_front();
      known = model.beam.beat_known.pop_front();
      codeword_beats++;
      if (cw_valid !== 1'b1 || cw_addr !== address) begin
        fail($sformatf("codeword beat %0d: cw_valid %0d cw_addr %0d", address, cw_valid, cw_addr));
      end else if (known && cw_data !== data) begin
        fail($sformatf("codeword beat %0d: expected %h, seen %h", address, data, cw_data));
      end
    end else if (cw_valid !== 1'b0 || cw_addr !== 3'd0 || cw_data !== '0) begin
      fail($sformatf("codeword port not idle (cw_valid %0d cw_addr %0d)", cw_valid, cw_addr));
    end
  endfunction

  // In a four-state simulator an unknown output would pass comparisons whose condition goes unknown.
  // Codeword data is left to the codeword check, since it may come from an entry never written.
  // scan_out follows the last register of its chain once the chains are stitched, so it is not checked.
  function automatic void check_known();
    if ($isunknown({sym_ready, chs_tready, cw_valid, cw_addr})) begin
      fail($sformatf("a control output is unknown (sym_ready %b chs_tready %b cw_valid %b cw_addr %b)",
                     sym_ready, chs_tready, cw_valid, cw_addr));
    end
    if ($isunknown({chain_valid, chain_first, chain_sel, chain_data})) begin
      fail($sformatf("an east output is unknown (chain_valid %b chain_first %b chain_sel %b)",
                     chain_valid, chain_first, chain_sel));
    end
  endfunction

  function automatic void sample();
    stream_taken = chs_tvalid & chs_tready;
    re_taken = sym_valid & sym_ready;
    if (reset_start > 0 && (rst_n || cycle >= reset_start + RESET_REACH)) begin
      check_known();
    end

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_start = cycle;
        start_reset();
      end
      if (cycle >= reset_start + RESET_REACH) begin
        check_reset_outputs();
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_end = cycle;
      end
      if (stream_taken) begin
        stream_accepted();
      end
      if (model.beam.timing(cycle, tmg_slot, tmg_symbol)) begin
        sequence_starts.push_back(cycle);
      end
      for (int k = 0; k < SLICES; k++) begin
        if (!sym_valid[k]) source_gap[k] = 1;
        check_ready(k);
        if (re_taken[k]) west_accepted(k);
        check_east(k);
      end
      check_codewords();
      if (watch_writes) begin
        for (int k = 0; k < SLICES; k++) watch_store_port(k);
      end
      if (watch_jobs) begin
        for (int k = 0; k < SLICES; k++) watch_job_port(k);
      end
      if (watch_symbols) begin
        for (int k = 0; k < SLICES; k++) watch_symbol(k);
      end
    end

    // sources move on when their offer was taken, in reset too
    if (stream_packet != null) begin
      if (stream_taken) begin
        stream_packet.accepted.push_back(cycle);
        stream_index++;
        if (stream_index == stream_packet.data.size()) begin
          stream_packet.done = 1;
          stream_packet = null;
        end
      end else if (chs_tvalid) begin
        stream_packet.stalls++;
        if (check_beam_stalls && stream_packet.beam_write && stream_packet.stalls > 2 && rst_n) begin
          fail($sformatf("codebook or schedule beat held %0d cycles", stream_packet.stalls));
        end
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (re_taken[k]) begin
        last_accept[k] = cycle;
        next_re[k]++;
        if (next_re[k] == current[k].res) source_active[k] = 0;
      end
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, max_cycles));
      report();
    end
  endfunction

  // DRIVERS
  function automatic void drive_west(int k);
    longint next_cycle;
    int     n;
    next_cycle = cycle + 1;
    if (sym_valid[k] && !re_taken[k]) begin
      return;
    end
    sym_valid[k] = 0;
    sym_first[k] = 0;
    sym_slot[k] = 0;
    sym_data[SYM_WORD * k +: SYM_WORD] = '0;
    if (!source_active[k] && plan[k].size() > 0) begin
      current[k] = plan[k].pop_front();
      source_active[k] = 1;
      next_re[k] = 0;
      source_wait[k] = current[k].gap;
    end
    if (!source_active[k]) begin
      return;
    end
    if (source_wait[k] > 0) begin
      source_wait[k]--;
      return;
    end
    if (current[k].idle > 0 && data_rng[k].range(0, 99) < current[k].idle) begin
      return;
    end
    // A virus source offers its RE only where sym_ready is high, and drives the complement in the
    // cycle between, so that the west registers toggle in every cycle at the full RE rate.
    if (current[k].data == DATA_VIRUS && !sym_ready[k]) begin
      sym_data[SYM_WORD * k +: SYM_WORD] = ~virus_symbols[k];
      return;
    end
    n = next_re[k];
    sym_valid[k] = 1;
    sym_first[k] = (n == 0 && current[k].first) || n == current[k].stray_first;
    sym_slot[k] = (n == 0 && current[k].first && current[k].slot) ||
                  (n == current[k].stray_first && current[k].stray_slot);
    if (current[k].data == DATA_VIRUS) begin
      // Symbols hold for a group, so that the products turn over on every phase. Symbols that change
      // with every RE would leave the products alike in the phases at each RE boundary.
      if (offered_res[k] % RES_PER_GROUP == 0) begin
        virus_symbols[k] = virus_symbol_word(offered_res[k] / RES_PER_GROUP % 2 == 1);
      end
      sym_data[SYM_WORD * k +: SYM_WORD] = virus_symbols[k];
    end else if (current[k].data == DATA_ROUNDING) begin
      sym_data[SYM_WORD * k +: SYM_WORD] = rounding_re(k, offered_res[k]);
    end else begin
      sym_data[SYM_WORD * k +: SYM_WORD] = random_symbols(data_rng[k]);
    end
    offered_res[k]++;
  endfunction

  function automatic void drive_stream();
    longint next_cycle;
    bit     last_beat;
    next_cycle = cycle + 1;
    if (chs_tvalid && !stream_taken) begin
      return;
    end
    chs_tvalid = 0;
    chs_tlast = 0;
    chs_tdata = '0;
    if (stream_packet == null && stream_queue.size() > 0 && stream_queue[0].start_at <= next_cycle) begin
      stream_packet = stream_queue.pop_front();
      stream_index = 0;
    end
    if (stream_packet == null) begin
      return;
    end
    last_beat = stream_index == stream_packet.data.size() - 1;
    if (last_beat && stream_packet.last_at > next_cycle) begin
      return;
    end
    if (stream_packet.gaps > 0 && stream_rng.range(0, 99) < stream_packet.gaps) begin
      return;
    end
    chs_tvalid = 1;
    chs_tdata = stream_packet.data[stream_index];
    chs_tlast = stream_packet.last[stream_index];
  endfunction

  function automatic void drive();
    longint next_cycle;
    next_cycle = cycle + 1;
    rst_n = !(next_cycle >= reset_from && next_cycle < reset_to);
    tmg_slot = slot_pulse.exists(next_cycle);
    tmg_symbol = symbol_pulse.exists(next_cycle);
    drive_stream();
    for (int k = 0; k < SLICES; k++) begin
      drive_west(k);
    end
  endfunction

  // SEQUENCING
  task automatic step(int n = 1);
    repeat (n) @(tick);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(tick);
  endtask

  // Packets go out in the order of their start cycles.
  function automatic hbf_packet send(hbf_packet p, longint start_at = 0, longint last_at = 0);
    int position;
    p.start_at = start_at;
    p.last_at = last_at;
    position = stream_queue.size();
    while (position > 0 && stream_queue[position - 1].start_at > start_at) position--;
    stream_queue.insert(position, p);
    return p;
  endfunction

  // Places a packet so that its last beat is offered first in the given cycle.
  function automatic hbf_packet send_ending(hbf_packet p, longint last_cycle);
    return send(p, last_cycle - p.data.size() + 1, last_cycle);
  endfunction

  task automatic wait_sent(hbf_packet p, int limit = 20000);
    longint give_up;
    give_up = cycle + limit;
    while (!p.done && cycle < give_up) @(tick);
    if (!p.done) fail($sformatf("stream packet not taken within %0d cycles", limit));
  endtask

  task automatic drain_stream(int limit = 200000);
    longint give_up;
    give_up = cycle + limit;
    while ((stream_queue.size() > 0 || stream_packet != null) && cycle < give_up) @(tick);
    if (stream_queue.size() > 0 || stream_packet != null) fail("stream queue did not drain");
  endtask

  task automatic apply_reset(int length);
    reset_from = cycle + 1;
    reset_to = reset_from + length;
    wait_until(reset_to);
  endtask

  function automatic void pulse_symbol(longint at);
    symbol_pulse[at] = 1;
  endfunction

  function automatic void pulse_slot(longint at);
    slot_pulse[at] = 1;
  endfunction

  function automatic void add_symbols(int k, int count, bit slot, data_kind_t kind = DATA_RANDOM, int gap = 0);
    symbol_plan_t s;
    for (int n = 0; n < count; n++) begin
      s.res = RES_PER_SYMBOL;
      s.first = 1;
      s.slot = slot;
      s.stray_first = -1;
      s.stray_slot = 0;
      s.data = kind;
      s.gap = n == 0 ? gap : 0;
      s.idle = 0;
      plan[k].push_back(s);
    end
  endfunction

  // Ends every source after the RE it offers now.
  function automatic void stop_sources();
    for (int k = 0; k < SLICES; k++) begin
      plan[k] = {};
      if (source_active[k]) begin
        current[k].res = next_re[k] + (sym_valid[k] ? 1 : 0);
        if (current[k].res == next_re[k]) source_active[k] = 0;
      end
    end
  endfunction

  function automatic longint slot_time(int k, int serial);
    if (serial < 1 || serial > model.slices[k].slot_starts.size()) return -1;
    return model.slices[k].slot_starts[serial - 1];
  endfunction

  task automatic wait_slot(int k, int serial, int limit = 400000);
    longint give_up;
    give_up = cycle + limit;
    while (model.slices[k].slot_starts.size() < serial && cycle < give_up) @(tick);
    if (model.slices[k].slot_starts.size() < serial) fail($sformatf("slice %0d never started slot %0d", k, serial));
  endtask

  // Clears the discard that follows a reset, then sets shifts and enables.
  task automatic bring_up(logic [3:0] enables, logic [15:0] shifts);
    hbf_packet p;
    void'(send(register_packet(8'h7f, '0)));
    void'(send(register_packet(REG_SHIFT, {16'h0, shifts})));
    p = send(register_packet(REG_ENABLE, {28'h0, enables}));
    wait_sent(p);
    step(REGISTER_DELAY + 2);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value, longint at = 0);
    hbf_packet p;
    p = send(register_packet(address, value), at, at);
    wait_sent(p);
  endtask

  // Requires every group to end on its newest precoder: every slot from the deadline on must use it.
  function automatic void settle_all(longint deadline);
    settle_deadline = deadline;
    for (int k = 0; k < SLICES; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        model.groups[k][g].settle(deadline);
      end
    end
  endfunction

  // Waits for a slot that starts after the settling deadline in every slice, and for the end of its
  // symbol.
  task automatic wait_settled();
    int serial [SLICES];
    int symbols [SLICES];
    longint give_up;
    wait_until(settle_deadline);
    for (int k = 0; k < SLICES; k++) begin
      serial[k] = model.slices[k].serial + 1;
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, serial[k]);
      symbols[k] = symbols_started[k];
    end
    give_up = cycle + 4 * SYMBOL_CYCLES;
    for (int k = 0; k < SLICES; k++) begin
      while (symbols_started[k] == symbols[k] && (source_active[k] || plan[k].size() > 0) && cycle < give_up) @(tick);
    end
    step(LAST_BEAT);
  endtask

  // Cycle in which slice k will take RE 0 of the source's next symbol, with the source never empty.
  function automatic longint next_symbol_start(int k);
    return last_accept[k] + longint'(current[k].res - next_re[k] + 1) * PHASES;
  endfunction

  task automatic finish_test();
    hbf_group_model group;
    int late;
    stop_sources();
    step(LAST_BEAT + 8);
    for (int k = 0; k < SLICES; k++) begin
      if (east[k].size() > 0) fail($sformatf("slice %0d: %0d beats never came", k, east[k].size()));
      for (int g = 0; g < GROUPS; g++) begin
        model.groups[k][g].close_slot();
      end
    end
    if (model.beam.beat_time.size() > 0) fail("codeword beats never came");
    if (settle_deadline > 0) begin
      late = 0;
      for (int k = 0; k < SLICES; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          group = model.groups[k][g];
          if (group.words.size() < 2) continue;
          if (group.seen_serial.size() == 0 || slot_time(k, group.seen_serial[$]) < settle_deadline) begin
            late++;
          end else if (group.seen_low[$] != group.last_index()) begin
            fail($sformatf("slice %0d group %0d did not end on its newest precoder", k, g));
          end
        end
      end
      if (late > 0) fail($sformatf("%0d groups were not seen in a slot after the settling deadline", late));
    end
    finished = 1;
  endtask

  // Slice k's slot n of a run whose slots follow back to back from the first.
  function automatic longint planned_slot(int k, int n);
    return slot_time(k, 1) + longint'(n - 1) * SYMBOL_CYCLES;
  endfunction

  // TEST: SUSTAINED
  task automatic test_sustained();
    int symbols;
    int order[$];
    int block;
    longint first_record;
    hbf_packet record_sent [SLICES][GROUPS];
    hbf_packet p;
    longint best;
    longint start;
    int completed;
    int waiting;
    hbf_group_model group;

    symbols = 64000 / SYMBOL_CYCLES + 2;
    max_cycles = longint'(symbols + 2) * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, symbols, 1);
    end

    // Records of every group in the engine's order. All but the first block are preceded by loads,
    // so that the apply works on full precoders while the records wait.
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < SLICES; k++) begin
        order.push_back(k * GROUPS + g);
      end
    end
    block = 8;
    for (int n = 0; n < order.size(); n += block) begin
      if (n > 0) begin
        for (int m = n; m < n + block && m < order.size(); m++) begin
          void'(send(load_packet(order[m] / GROUPS, order[m] % GROUPS, random_word(rng, 2048))));
        end
      end
      for (int m = n; m < n + block && m < order.size(); m++) begin
        record_sent[order[m] / GROUPS][order[m] % GROUPS] =
          send(record_packet(order[m] / GROUPS, order[m] % GROUPS, random_word(rng, 2048)));
      end
    end
    wait_sent(record_sent[0][0]);
    first_record = record_sent[0][0].last_time();
    drain_stream();
    wait_slot(0, symbols);
    wait_slot(SLICES - 1, symbols);
    while (source_active[0] || plan[0].size() > 0) step();
    finish_test();

    // Completions seen at each slot start: elapsed cycles from the first record over completed groups.
    // A completion counts only from the slot start after it, so the figure never comes out low.
    best = -1;
    for (int n = 1; n <= symbols; n++) begin
      start = 0;
      completed = 0;
      for (int k = 0; k < SLICES; k++) begin
        if (slot_time(k, n) > start) start = slot_time(k, n);
        for (int g = 0; g < GROUPS; g++) begin
          group = model.groups[k][g];
          foreach (group.seen_serial[m]) begin
            if (group.seen_serial[m] == n && result_entry[k][g] > 0 && group.seen_low[m] >= result_entry[k][g]) begin
              completed++;
            end
          end
        end
      end
      waiting = 0;
      for (int k = 0; k < SLICES; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (record_sent[k][g].last_time() >= 0 && record_sent[k][g].last_time() < start) waiting++;
        end
      end
      waiting -= completed;
      $display("slot %0d at cycle %0d: %0d precoders from records, %0d records waiting", n, start, completed, waiting);
      if (completed >= 64 && waiting >= 2) begin
        if (best < 0 || (start - first_record + completed - 1) / completed < best) begin
          best = (start - first_record + completed - 1) / completed;
        end
      end
    end
    if (best < 0) begin
      fail("fewer than 64 QR completions with records waiting");
      best = cycle;
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles_worst);
    $display("FIGURE qr_group_cycles %0d", best);
    $display("FIGURE apply_latency_cycles %0d", latency_worst);
    if (symbol_cycles_worst != SYMBOL_CYCLES) fail($sformatf("symbol took %0d cycles", symbol_cycles_worst));
    if (latency_worst != LAST_BEAT) fail($sformatf("apply latency %0d cycles", latency_worst));
  endtask

  // TEST: VIRUS
  task automatic test_virus();
    localparam int WINDOW = 20000;
    localparam int RECORD_EVERY = 6;
    localparam int RECORD_GROUPS = 6;    // the last groups, which take records rather than loads
    hbf_packet p;
    longint window_start;
    longint window_end;
    int packets;
    int loads_sent;
    int records_sent;
    int group_number;
    int slice_number;
    logic [ST_DATA-1:0] pattern;

    // With no output shift every chain sample saturates, and swings between the two full-scale
    // values from one phase to the next.
    max_cycles = 60000 + 2 * WINDOW;
    bring_up(4'hf, {4{4'd0}});
    write_register(REG_EXERCISE, 32'h1);

    // codeword beats that toggle every bit, on every beam
    for (int e = 0; e < SCHEDULE_ENTRIES; e++) begin
      for (int pol = 0; pol < 2; pol++) begin
        void'(send(schedule_packet(pol, e, e)));
        void'(send(codebook_packet(pol, e, virus_entry(e))));
      end
    end

    // Every group on a virus precoder before the apply starts. A precoder is the complement of the
    // one in the next group and of the one for the next slice, so that the SRAM words, the ingest's
    // payload and the coefficient registers turn over as the groups and packets follow.
    pattern = 32'(rng.next());
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < SLICES; k++) begin
        p = send(load_packet(k, g, virus_word((g + k) % 2 ? ~pattern : pattern)));
      end
    end

    // records waiting for the QR engine from the first cycle of the window
    for (int n = 0; n < SLICES * RECORD_GROUPS; n++) begin
      p = send(record_packet(n % SLICES, GROUPS - RECORD_GROUPS + n / SLICES, random_word(rng, 2048)));
    end
    wait_sent(p);
    step(LOAD_DELAY);
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, WINDOW / SYMBOL_CYCLES + 2, 1, DATA_VIRUS);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end
    window_start = cycle;
    window_end = window_start + WINDOW;
    $display("virus window: cycles %0d to %0d (%0.1f ns to %0.1f ns)", window_start, window_end,
             real'(window_start) * period_ns, real'(window_end) * period_ns);
    for (longint t = window_start + 2; t < window_end; t += SEQUENCE_CYCLES) begin
      pulse_symbol(t);
      if ((t - window_start) % (SEQUENCE_CYCLES * SCHEDULE_ENTRIES) == 2) pulse_slot(t);
    end

    // Loads keep the stream, ingest and store busy. Groups 60 to 65 take full-range records instead,
    // one packet in RECORD_EVERY, which is more than the QR engine can take.
    packets = 0;
    loads_sent = 0;
    records_sent = 0;
    while (cycle < window_end) begin
      if (stream_queue.size() < 2) begin
        if (packets % RECORD_EVERY == RECORD_EVERY - 1) begin
          void'(send(record_packet(records_sent % SLICES, GROUPS - RECORD_GROUPS + (records_sent / SLICES) % RECORD_GROUPS,
                                   random_word(rng, 2048))));
          records_sent++;
        end else begin
          slice_number = loads_sent % SLICES;
          group_number = (loads_sent / SLICES) % (GROUPS - RECORD_GROUPS);
          void'(send(load_packet(slice_number, group_number, virus_word((group_number + slice_number) % 2 ? ~pattern : pattern))));
          loads_sent++;
        end
        packets++;
      end
      step();
    end
    $display("virus: %0d packets in the window, %0d of them records", packets, records_sent);
    finish_test();
  endtask

  // TEST: RESET
  task automatic test_reset();
    hbf_packet p;
    hbf_packet flush;
    logic [255:0] payload [3];
    longint taken_at;
    longint reset_at;

    max_cycles = 8 * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd6}});
    for (int e = 0; e < SCHEDULE_ENTRIES; e++) begin
      for (int pol = 0; pol < 2; pol++) begin
        void'(send(schedule_packet(pol, e, 3 * e + pol)));
        void'(send(codebook_packet(pol, 3 * e + pol, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int g = 0; g < 4; g++) begin
        void'(send(load_packet(k, g, random_word(rng, 2048))));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, 40, 1);
    end
    wait_slot(0, 2);
    step(700);

    // RESET IN MID-PACKET, MID-SYMBOL, MID-SEQUENCE, WITH A QR JOB RUNNING
    void'(send(record_packet(0, 10, random_word(rng, 2048))));
    void'(send(record_packet(1, 11, random_word(rng, 2048))));
    drain_stream();
    step(100);
    // The packet is cut before its last beat, which comes in the first cycle after reset. That beat
    // and the one before look like headers; were the last parsed, the enable would rise.
    reset_at = cycle + 40;
    payload[0] = header(PKT_REGISTER, 0, 0, int'(REG_SHIFT), 32'hffff);
    payload[1] = header(PKT_PRECODER, 1, 0, 3);
    payload[2] = header(PKT_REGISTER, 0, 0, int'(REG_ENABLE), 32'hf);
    p = new();
    p.add(header(PKT_PRECODER, 0, 0, 2), 0);
    p.add(payload[0], 0);
    p.add(payload[1], 0);
    p.add(payload[2], 1);
    void'(send(p, 0, reset_at + RESET_MIN_CYCLES));
    pulse_symbol(reset_at - 3);
    wait_until(reset_at - 1);
    if (p.accepted.size() != 3) fail("bench: the packet to cut was not under way");
    apply_reset(RESET_MIN_CYCLES);
    $display("reset 1 in cycles %0d to %0d, stream beat and REs offered in cycle %0d", reset_start, reset_end - 1, cycle);
    if (!chs_tvalid || sym_valid != 4'hf) fail("no access offered in the first cycle after reset");
    // a symbol pulse in the last cycle by which every port must take transfers again
    pulse_symbol(reset_end + WAKE_CYCLES - 1);
    wait_sent(p, WAKE_CYCLES + 4);
    taken_at = p.last_time();
    if (taken_at - reset_end >= WAKE_CYCLES) fail($sformatf("stream took its first beat %0d cycles after reset", taken_at - reset_end));
    step(60);
    if (model.slices[0].state != hbf_slice_model::DISABLED) fail("bench: slice model left the disabled state");

    // codewords after reset: position 0 was taken by the pulse above, tables unknown
    if (sequence_starts.size() == 0 || sequence_starts[$] != reset_end + WAKE_CYCLES - 1) begin
      fail("no codeword sequence from a tmg_symbol 32 cycles after reset");
    end
    for (int pol = 0; pol < 2; pol++) begin
      void'(send(schedule_packet(pol, 1, 200 + pol)));
      void'(send(codebook_packet(pol, 200 + pol, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
    end
    drain_stream();
    pulse_symbol(cycle + 2);
    step(30);

    // Slices pick up in mid-symbol and discard until sym_first. Every group is zero until loaded.
    bring_up(4'hf, {4{4'd6}});
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end
    for (int k = 0; k < SLICES; k++) begin
      void'(send(load_packet(k, 1, random_word(rng, 2048))));
      void'(send(load_packet(k, 64, random_word(rng, 2048))));
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 2);
    end
    step(GROUP_CYCLES * 3);

    // RESET DURING A RECORD TRANSFER
    p = send(record_packet(1, 20, random_word(rng, 2048)));
    wait_sent(p);
    step(2);
    flush = send(register_packet(8'h7f, '0), cycle + RESET_MIN_CYCLES + 1);
    apply_reset(RESET_MIN_CYCLES);
    $display("reset 2 in cycles %0d to %0d", reset_start, reset_end - 1);
    wait_sent(flush, WAKE_CYCLES + 2);
    if (flush.accepted[0] - reset_end >= WAKE_CYCLES) fail("stream not ready within 32 cycles of reset");
    bring_up(4'hf, {4{4'd5}});
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end
    for (int k = 0; k < SLICES; k++) begin
      void'(send(load_packet(k, 0, random_word(rng, 2048))));
      void'(send(load_packet(k, 65, random_word(rng, 2048))));
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 2);
    end
    step(SYMBOL_CYCLES);
    finish_test();
  endtask

  // TEST: FLIP
  task automatic test_flip();
    localparam int PER_WINDOW = 6;
    localparam int FIRST_OFFSET = -100;
    localparam int LAST_OFFSET = 120;
    localparam int LATE_GROUP = 64;
    localparam int LATER_GROUP = 33;
    localparam int SWEEP_SLICES = SLICES - 1;
    int windows;
    int slots;
    int stagger;
    int window;
    int offsets_needed;
    longint s;
    hbf_packet sweep[$];
    int sweep_slice[$];
    int sweep_slot[$];
    word_t planned_words[$];             // for groups 0, 1 and 65, by ((slot * SLICES) + slice) * 3 + group
    int edge_groups[3];
    int late_groups[2];
    bit covered[int];
    int missing;
    hbf_group_model group;
    int low;
    int previous_high;
    int previous_serial;

    edge_groups = '{0, 1, GROUPS - 1};
    late_groups = '{LATE_GROUP, LATER_GROUP};
    offsets_needed = LAST_OFFSET - FIRST_OFFSET + 1;
    windows = LOAD_SPACING;              // one for each first offset, reaching -100 to 121
    slots = (windows + SWEEP_SLICES - 1) / SWEEP_SLICES + 3;
    stagger = SYMBOL_CYCLES / SLICES;
    max_cycles = longint'(slots + 3) * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});

    for (int k = 0; k < SLICES; k++) begin
      for (int d = 0; d < 3; d++) begin
        planned_words.push_back(random_word(rng, 2048));
        void'(send(load_packet(k, edge_groups[d], planned_words[planned_words.size() - 1])));
      end
    end
    drain_stream();
    step(LOAD_DELAY);
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, slots, 1, DATA_RANDOM, k * stagger);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end

    // Slot n + 1 of slice k starts at s. Before it every slice gets new precoders for groups 0, 1 and 65
    // in good time. Slices 0 to 2 sweep: six loads 37 cycles apart around s, moved by one cycle from
    // window to window, half of them behind an earlier load still pending at s. Slice 3 gets a late
    // precoder for group 64, in flight when group 0 of the next symbol is fetched, and one for group 33
    // that starts after that.
    window = 0;
    for (int n = 1; n < slots - 1; n++) begin
      for (int k = 0; k < SLICES; k++) begin
        s = planned_slot(k, n + 1);
        for (int d = 0; d < 3; d++) begin
          planned_words.push_back(random_word(rng, 2048));
          void'(send_ending(load_packet(k, edge_groups[d], planned_words[planned_words.size() - 1]),
                            s - 700 + LOAD_SPACING * d));
        end
        if (k == SWEEP_SLICES) begin
          void'(send_ending(load_packet(k, LATE_GROUP, random_word(rng, 2048)), s - 105));
          void'(send_ending(load_packet(k, LATER_GROUP, random_word(rng, 2048)), s - 60));
        end else if (window < windows) begin
          for (int j = 0; j < PER_WINDOW; j++) begin
            int group_number;
            group_number = 2 + (window * PER_WINDOW + j) % (LATE_GROUP - 2);
            if ((window + j) % 2 == 1) begin
              void'(send_ending(load_packet(k, group_number, random_word(rng, 2048)), s - 1000 - LOAD_SPACING * j));
            end
            sweep.push_back(send_ending(load_packet(k, group_number, random_word(rng, 2048)),
                                        s + FIRST_OFFSET + window % LOAD_SPACING + LOAD_SPACING * j));
            sweep_slice.push_back(k);
            sweep_slot.push_back(n + 1);
          end
          window++;
        end
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, slots);
    end
    step(GROUP_CYCLES * 2);
    finish_test();

    // offsets reached by the sweep, from the cycles that were really accepted
    foreach (sweep[m]) begin
      s = slot_time(sweep_slice[m], sweep_slot[m]);
      if (sweep[m].last_time() >= 0 && s >= 0) covered[int'(sweep[m].last_time() - s)] = 1;
    end
    missing = 0;
    for (int o = FIRST_OFFSET; o <= LAST_OFFSET; o++) begin
      if (!covered.exists(o)) missing++;
    end
    $display("flip sweep: %0d loads, %0d of the offsets %0d to %0d reached", sweep.size(),
             offsets_needed - missing, FIRST_OFFSET, LAST_OFFSET);
    if (missing > 0) fail($sformatf("%0d sweep offsets not reached", missing));

    // groups 0, 1 and 65 on their own new precoder in every slot
    for (int k = 0; k < SLICES; k++) begin
      for (int d = 0; d < 3; d++) begin
        group = model.groups[k][edge_groups[d]];
        for (int n = 1; n < slots - 1; n++) begin
          low = -1;
          foreach (group.seen_serial[m]) if (group.seen_serial[m] == n + 1) low = group.seen_low[m];
          if (low < 0) fail($sformatf("slice %0d group %0d not seen in slot %0d", k, edge_groups[d], n + 1));
          else if (group.words[low] != planned_words[(n * SLICES + k) * 3 + d]) begin
            fail($sformatf("slice %0d group %0d slot %0d not on the precoder loaded for it", k, edge_groups[d], n + 1));
          end
        end
      end
    end

    // the late groups move on at every slot start
    foreach (late_groups[l]) begin
      group = model.groups[SWEEP_SLICES][late_groups[l]];
      previous_serial = -1;
      foreach (group.seen_serial[m]) begin
        if (group.seen_serial[m] >= 3 && previous_serial == group.seen_serial[m] - 1 && group.seen_low[m] <= previous_high) begin
          fail($sformatf("slice %0d group %0d kept its precoder at slot %0d", SWEEP_SLICES, late_groups[l], group.seen_serial[m]));
        end
        previous_serial = group.seen_serial[m];
        previous_high = group.seen_high[m];
      end
    end
    $display("flip: worst symbol %0d cycles, worst apply latency %0d cycles", symbol_cycles_worst, latency_worst);
    if (symbol_cycles_worst != SYMBOL_CYCLES) fail($sformatf("symbol took %0d cycles", symbol_cycles_worst));
    if (latency_worst != LAST_BEAT) fail($sformatf("apply latency %0d cycles", latency_worst));
  endtask

  // TEST: FLIP EDGE
  // A precoder word is written in the cycle before the slice raises st_gnt again. It flips at a slot
  // whose starting RE reaches the slice port after that cycle, and at no earlier one. That RE reaches
  // the slice port one cycle after the top port took it, and the model keeps the top port's cycle as
  // the slot start, so the written cycle itself becomes both bounds of the group's model entry.
  function automatic void watch_store_port(int k);
    hbf_group_model group;
    int     index;
    longint written;
    if (slice_st_req[k] && slice_st_we[k] && slice_st_beat[k] == 5'd0) begin
      write_address[k] = int'(slice_st_addr[k]);
    end
    if (slice_st_req[k] && slice_st_we[k] && slice_st_beat[k] == 5'(ST_BEATS - 1)) begin
      write_last_beat[k] = cycle;
    end
    if (slice_st_gnt[k] && !gnt_before[k] && write_last_beat[k] >= 0 && write_address[k] >= 128) begin
      written = cycle - 1;
      group = model.groups[k][write_address[k] - 128];
      index = group.last_index();
      if (written > group.earliest[index] + LOAD_DELAY) begin
        fail($sformatf("slice %0d group %0d written %0d cycles after its last beat", k, write_address[k] - 128,
                       written - group.earliest[index]));
      end
      group.earliest[index] = written;
      group.latest[index] = written;
      edge_last_beat[k].push_back(write_last_beat[k]);
      edge_written[k].push_back(written);
      write_last_beat[k] = -1;
    end
    gnt_before[k] = slice_st_gnt[k];
  endfunction

  task automatic test_flip_edge();
    localparam int FIRST_OFFSET = -36;        // last stream beat from the slot start at the top port
    localparam int OFFSETS = 18;
    localparam int COVER_FROM = -3;           // last beat at the slice port from the RE's arrival there
    localparam int COVER_TO = -1;
    int     slots;
    int     stagger;
    int     group_number;
    longint arrival;
    longint offset;
    bit     covered [int];
    int     missing;

    slots = OFFSETS + 3;
    stagger = SYMBOL_CYCLES / SLICES;
    max_cycles = longint'(slots + 3) * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      write_last_beat[k] = -1;
      gnt_before[k] = 1;
      add_symbols(k, slots, 1, DATA_RANDOM, k * stagger);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end
    watch_writes = 1;

    // one load a slot and slice, one cycle later at each slot
    for (int n = 2; n < OFFSETS + 2; n++) begin
      for (int k = 0; k < SLICES; k++) begin
        group_number = 2 + (n * SLICES + k) % (GROUPS - 6);
        void'(send_ending(load_packet(k, group_number, random_word(rng, 2048)),
                          planned_slot(k, n) + FIRST_OFFSET + (n - 2)));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, slots);
    end
    step(GROUP_CYCLES * 2);
    finish_test();

    // the sweep must hold a word in the store across the arrival of the slot start
    for (int k = 0; k < SLICES; k++) begin
      covered.delete();
      for (int m = 0; m < edge_last_beat[k].size(); m++) begin
        arrival = slot_time(k, m + 2) + 1;
        offset = edge_last_beat[k][m] - arrival;
        covered[int'(offset)] = 1;
        if (offset >= COVER_FROM && offset <= COVER_TO) begin
          $display("flip_edge: slice %0d last beat at %0d, written at %0d from the slot start's arrival", k,
                   offset, edge_written[k][m] - arrival);
        end
      end
      missing = 0;
      for (int o = COVER_FROM; o <= COVER_TO; o++) if (!covered.exists(o)) missing++;
      if (edge_written[k].size() != OFFSETS) fail($sformatf("slice %0d: %0d of %0d loads seen at the store port", k, edge_written[k].size(), OFFSETS));
      if (missing > 0) fail($sformatf("slice %0d: %0d last-beat offsets from %0d to %0d not reached", k, missing, COVER_FROM, COVER_TO));
    end
  endtask

  // TEST: QR TURN
  // A job shows at its slice's store port as a read request to the record region, and its result as
  // a write burst to the precoder region. A record waits from the last beat of its write burst.
  // The engine may choose the next slice as soon as the previous read has started, and hold it while
  // the job before runs, so the turn only has to respect records that were waiting then, or that
  // started the wait of an idle engine (turn_from). Within the slice, a passed-over group counts once
  // it has waited PICK_SLACK cycles before the read, which leaves time for the search and the grant.
  function automatic bit overdue(int k, int g);
    return fresh_since[k][g] >= 0 && cycle - fresh_since[k][g] > PICK_SLACK;
  endfunction

  function automatic bit seen_by_turn(int k, int g);
    return fresh_since[k][g] >= 0 && turn_from >= 0 && fresh_since[k][g] + SEEN_CYCLES <= turn_from;
  endfunction

  function automatic void check_pick(int k, int g);
    int s;
    int h;
    if (fresh_since[k][g] < 0) begin
      fail($sformatf("qr_turn: job on slice %0d group %0d, which has no waiting record", k, g));
    end

    // over slices, from the one after the last served
    if (last_slice >= 0) begin
      for (int turn = 1; turn < SLICES; turn++) begin
        s = (last_slice + turn) % SLICES;
        if (s == k) break;
        for (h = 0; h < CARRIER_GROUPS && !seen_by_turn(s, h); h++);
        if (h < CARRIER_GROUPS) begin
          fail($sformatf("qr_turn: job on slice %0d group %0d after a job on slice %0d, while slice %0d group %0d waited %0d cycles",
                         k, g, last_slice, s, h, cycle - fresh_since[s][h]));
        end
      end
    end

    // within the slice, from the group after the last served
    if (last_group[k] >= 0) begin
      for (int turn = 1; turn < CARRIER_GROUPS; turn++) begin
        h = (last_group[k] + turn) % CARRIER_GROUPS;
        if (h == g) break;
        if (overdue(k, h)) begin
          fail($sformatf("qr_turn: job on slice %0d group %0d after its group %0d, while group %0d waited %0d cycles",
                         k, g, last_group[k], h, cycle - fresh_since[k][h]));
          break;
        end
      end
    end

    fresh_since[k][g] = -1;
    last_slice = k;
    last_group[k] = g;
    turn_from = -1;
    foreach (fresh_since[s, h]) if (fresh_since[s][h] >= 0) turn_from = cycle;
    job_slice.push_back(k);
    job_group.push_back(g);
    job_read.push_back(cycle);
  endfunction

  function automatic void check_job_written(int k, int g);
    if (jobs_written >= job_slice.size()) begin
      fail($sformatf("qr_turn: precoder written to slice %0d group %0d without a job", k, g));
      return;
    end
    if (job_slice[jobs_written] != k || job_group[jobs_written] != g) begin
      fail($sformatf("qr_turn: precoder written to slice %0d group %0d while the job on slice %0d group %0d was due",
                     k, g, job_slice[jobs_written], job_group[jobs_written]));
    end
    jobs_written++;
  endfunction

  function automatic void watch_job_port(int k);
    int g;
    g = int'(slice_st_addr[k][6:0]);
    if (!slice_st_req[k]) return;
    if (g >= CARRIER_GROUPS) begin
      fail($sformatf("qr_turn: slice %0d store port addresses group %0d", k, g));
      return;
    end
    if (!slice_st_we[k] && !slice_st_addr[k][7]) check_pick(k, g);
    if (slice_st_we[k] && slice_st_beat[k] == 5'(ST_BEATS - 1)) begin
      if (!slice_st_addr[k][7]) begin
        fresh_since[k][g] = cycle;
        if (turn_from < 0) turn_from = cycle + SEEN_CYCLES;
      end else if (loads_ahead[k][g] > 0) loads_ahead[k][g]--;
      else check_job_written(k, g);
    end
  endfunction

  task automatic wait_jobs(int count, int limit);
    longint give_up;
    give_up = cycle + limit;
    while (jobs_written < count && cycle < give_up) @(tick);
    if (jobs_written < count) fail($sformatf("qr_turn: %0d of %0d jobs written within %0d cycles", jobs_written, count, limit));
  endtask

  function automatic string job_list(int from, int to);
    string text;
    text = "";
    for (int n = from; n < to && n < job_slice.size(); n++) begin
      text = {text, $sformatf(" %0d/%0d", job_slice[n], job_group[n])};
    end
    return text;
  endfunction

  // Clears what the store ports showed so far, as a reset does in the engine.
  function automatic void watch_jobs_from_reset();
    for (int k = 0; k < SLICES; k++) begin
      last_group[k] = -1;
      for (int g = 0; g < CARRIER_GROUPS; g++) begin
        fresh_since[k][g] = -1;
        loads_ahead[k][g] = 0;
      end
    end
    last_slice = -1;
    turn_from = -1;
    job_slice = {};
    job_group = {};
    job_read = {};
    jobs_written = 0;
    watch_jobs = 1;
  endfunction

  task automatic test_qr_turn();
    localparam int PAIR_FIRST = CARRIER_GROUPS - 26;       // groups 40 to 51 at COLUMNS = 4
    localparam int PAIR_GROUPS = 12;
    localparam int LATE_SLICE = 2;
    localparam int LATE_GROUP = 5;
    localparam int LATE_TRIALS = 8;
    localparam int LATE_STAGGER = 37;
    hbf_packet late;
    int jobs_before;
    int late_job;
    longint give_up;

    max_cycles = 100000;
    bring_up(4'hf, {4{4'd7}});
    watch_jobs_from_reset();

    // SLICES 0 AND 2 INTERLEAVED
    for (int n = 0; n < PAIR_GROUPS; n++) begin
      void'(send(record_packet(0, PAIR_FIRST + n, random_word(rng, 2048))));
      void'(send(record_packet(2, PAIR_FIRST + n, random_word(rng, 2048))));
    end
    wait_jobs(2 * PAIR_GROUPS, 4 * PAIR_GROUPS * QR_BUDGET);
    $display("qr_turn: interleaved records gave the jobs%s", job_list(0, 2 * PAIR_GROUPS));

    // RECORDS OF SLICE 2 BEHIND A BUSY ENGINE
    // From reset, slices 0, 1 and 3 keep records waiting. Then slice 2 gets one record at a time, each
    // followed by loads that keep its store port busy, at a new offset from the engine's jobs.
    watch_jobs = 0;
    apply_reset(2 * RESET_MIN_CYCLES);
    step(WAKE_CYCLES);
    bring_up(4'hf, {4{4'd7}});
    watch_jobs_from_reset();
    for (int k = 0; k < SLICES; k++) begin
      for (int g = 0; g < CARRIER_GROUPS; g++) begin
        if (k != LATE_SLICE) void'(send(record_packet(k, g, random_word(rng, 2048))));
      end
    end
    drain_stream();
    for (int trial = 0; trial < LATE_TRIALS; trial++) begin
      step(LATE_STAGGER * trial);
      late = send(record_packet(LATE_SLICE, LATE_GROUP + trial, random_word(rng, 2048)));
      for (int g = CARRIER_GROUPS / 2; g < CARRIER_GROUPS; g++) begin
        loads_ahead[LATE_SLICE][g]++;
        void'(send(load_packet(LATE_SLICE, g, random_word(rng, 2048))));
      end
      wait_sent(late, 20000);
      jobs_before = job_slice.size();
      late_job = -1;
      give_up = cycle + 20 * QR_BUDGET;
      while (late_job < 0 && cycle < give_up) begin
        @(tick);
        for (int n = jobs_before; n < job_slice.size(); n++) begin
          if (job_slice[n] == LATE_SLICE && job_group[n] == LATE_GROUP + trial) late_job = n;
        end
      end
      if (late_job < 0) begin
        fail($sformatf("qr_turn: slice %0d group %0d not read within %0d cycles of its last beat, jobs%s", LATE_SLICE,
                       LATE_GROUP + trial, 20 * QR_BUDGET, job_list(jobs_before, job_slice.size())));
        break;
      end
      $display("qr_turn: slice %0d group %0d read %0d cycles after its last beat, behind the jobs%s", LATE_SLICE,
               LATE_GROUP + trial, job_read[late_job] - late.last_time(), job_list(jobs_before, late_job));
      if (late_job - jobs_before > SLICES) begin
        fail($sformatf("qr_turn: slice %0d group %0d read behind %0d jobs of other slices", LATE_SLICE,
                       LATE_GROUP + trial, late_job - jobs_before));
      end
      drain_stream();
    end
    wait_jobs(late_job + 1, 4 * QR_BUDGET);
    drain_stream();
    finish_test();
    $display("qr_turn: %0d jobs read and %0d written", job_slice.size(), jobs_written);
  endtask

  // TEST: SYMBOL START
  // Symbols of the carrier's size, CARRIER_RES REs, each with sym_first on RE 0. The run starts one
  // symbol ahead of a slot, so that both slot starts fall on odd symbols. Every beat is checked
  // against the group of its RE within the symbol, the shift and enable written before the symbol and
  // the precoders loaded before its slot. The model's own check takes the symbol from the design's
  // package, so it cannot tell where a symbol starts.
  typedef struct {
    longint due;
    bit     sel;
    bit     first;
    int     symbol_number;
    int     re;
    beat_t  beat;
  } carrier_beat_t;

  carrier_beat_t carrier_east [SLICES][$];
  register_write_t start_writes[$];

  function automatic logic [15:0] start_shifts(int symbol_number);
    logic [15:0] value;
    for (int k = 0; k < SLICES; k++) value[4 * k +: 4] = 4'(6 + (5 * symbol_number + 3 * k) % 7);
    return value;
  endfunction

  function automatic logic [3:0] start_enables(int symbol_number);
    return symbol_number == START_SYMBOLS - 1 ? 4'b0101 : 4'b1111;
  endfunction

  // Setting that an honoured sym_first in cycle t must load.
  function automatic logic [31:0] start_setting(logic [7:0] address, longint t);
    logic [31:0] value;
    value = '0;
    foreach (start_writes[n]) begin
      if (start_writes[n].address != int'(address) || start_writes[n].t > t) continue;
      if (start_writes[n].t + REGISTER_DELAY > t) fail("symbol_start: bench wrote a setting too close to a sym_first");
      value = start_writes[n].value;
    end
    return value;
  endfunction

  task automatic start_write(logic [7:0] address, logic [31:0] value);
    hbf_packet p;
    register_write_t w;
    p = send(register_packet(address, value));
    wait_sent(p);
    w.address = int'(address);
    w.t = p.accepted[0];
    w.value = value;
    start_writes.push_back(w);
  endtask

  function automatic word_t carrier_word(int k, int symbol_number, int g);
    if (symbol_number < 1) return '0;
    if (symbol_number >= 1 + SLOT_SYMBOLS && carrier_reloaded[k][g]) return carrier_words[k][1][g];
    return carrier_words[k][0][g];
  endfunction

  function automatic void watch_symbol(int k);
    carrier_beat_t e;
    beat_t  seen;
    logic [31:0] shifts;
    logic [31:0] enables;
    symbols_t x;
    int     n;
    int     g;

    // beats due
    seen = chain_data[CHAIN_WORD * k +: CHAIN_WORD];
    if (carrier_east[k].size() > 0 && carrier_east[k][0].due == cycle) begin
      e = carrier_east[k].pop_front();
      if (!chain_valid[k] || chain_sel[k] !== e.sel) begin
        fail($sformatf("symbol_start: slice %0d symbol %0d RE %0d: no beat with chain_sel %0d", k, e.symbol_number,
                       e.re, e.sel));
      end else if (chain_first[k] !== e.first) begin
        fail($sformatf("symbol_start: slice %0d symbol %0d RE %0d: chain_first %0d, expected %0d", k, e.symbol_number,
                       e.re, chain_first[k], e.first));
      end else if (seen !== e.beat) begin
        // the first wrong beat of a symbol is shown, the others counted
        if (carrier_wrong_symbol[k] != e.symbol_number) begin
          fail($sformatf("symbol_start: slice %0d symbol %0d RE %0d group %0d chain_sel %0d: expected %h, seen %h", k,
                         e.symbol_number, e.re, e.re / RES_PER_GROUP, e.sel, e.beat, seen));
          carrier_wrong_symbol[k] = e.symbol_number;
          carrier_wrong_symbols++;
        end
        carrier_wrong_beats++;
      end
      if (chain_valid[k] && e.first && chain_first[k] === 1'b1) carrier_first_beats++;
    end
    if (!re_taken[k]) return;

    // RE taken now, numbered by the source
    n = next_re[k];
    if (n == 0) begin
      carrier_symbol[k]++;
      carrier_res_taken[k] = 0;
      shifts = start_setting(REG_SHIFT, cycle);
      enables = start_setting(REG_ENABLE, cycle);
      carrier_shift[k] = int'(shifts[4 * k +: 4]);
      carrier_enabled[k] = enables[k];
    end
    carrier_res_taken[k]++;
    if (!carrier_enabled[k]) begin
      if (carrier_res_taken[k] == (COLUMNS == 4 ? 3 : 2)) begin
        fail($sformatf("symbol_start: slice %0d took RE %0d of symbol %0d, whose sym_first disables it", k, n,
                       carrier_symbol[k]));
      end
      return;
    end
    x = sym_data[SYM_WORD * k +: SYM_WORD];
    g = n / RES_PER_GROUP;
    e.symbol_number = carrier_symbol[k];
    e.re = n;
    for (int sel = 0; sel < 2; sel++) begin
      e.due = cycle + (sel == 0 ? FIRST_BEAT : LAST_BEAT);
      e.sel = sel[0];
      e.first = n == 0 && sel == 0;
      e.beat = apply_beat(x, carrier_word(k, carrier_symbol[k], g), carrier_shift[k], sel);
      carrier_east[k].push_back(e);
    end
  endfunction

  task automatic test_symbol_start();
    localparam int RELOADS = 5;
    int reload [RELOADS];
    symbol_plan_t s;
    longint give_up;

    max_cycles = longint'(START_SYMBOLS + 3) * CARRIER_RES * PHASES + 40000;
    reload = '{0, 1, CARRIER_GROUPS / 2, CARRIER_GROUPS - 2, CARRIER_GROUPS - 1};
    carrier_first_beats = 0;
    carrier_wrong_beats = 0;
    carrier_wrong_symbols = 0;

    // PRECODERS FOR EVERY GROUP, THEN SHIFT AND ENABLE
    void'(send(register_packet(8'h7f, '0)));
    for (int k = 0; k < SLICES; k++) begin
      for (int g = 0; g < CARRIER_GROUPS; g++) begin
        carrier_words[k][0][g] = random_word(rng, 2048);
        carrier_reloaded[k][g] = 0;
        void'(send(load_packet(k, g, carrier_words[k][0][g])));
      end
    end
    start_write(REG_SHIFT, start_shifts(0));
    start_write(REG_ENABLE, start_enables(0));
    step(REGISTER_DELAY + 2);

    for (int k = 0; k < SLICES; k++) begin
      carrier_symbol[k] = -1;
      carrier_res_taken[k] = 0;
      carrier_wrong_symbol[k] = -1;
      for (int n = 0; n < START_SYMBOLS; n++) begin
        s.res = CARRIER_RES;
        s.first = 1;
        s.slot = n % SLOT_SYMBOLS == 1;
        s.stray_first = -1;
        s.stray_slot = 0;
        s.data = DATA_RANDOM;
        s.gap = 0;
        s.idle = 0;
        plan[k].push_back(s);
      end
    end
    watch_symbols = 1;

    // Settings for the next symbol in the middle of each, new precoders in the first slot.
    for (int n = 0; n + 1 < START_SYMBOLS; n++) begin
      give_up = cycle + 2 * CARRIER_RES * PHASES;
      while ((carrier_symbol[0] < n || carrier_res_taken[0] < CARRIER_RES / 2) && cycle < give_up) @(tick);
      if (carrier_symbol[0] < n) fail($sformatf("symbol_start: slice 0 never reached symbol %0d", n));
      start_write(REG_SHIFT, start_shifts(n + 1));
      if (start_enables(n + 1) != start_enables(n)) start_write(REG_ENABLE, start_enables(n + 1));
      if (n == 3) begin
        for (int k = 0; k < SLICES; k++) begin
          foreach (reload[r]) begin
            carrier_words[k][1][reload[r]] = random_word(rng, 2048);
            carrier_reloaded[k][reload[r]] = 1;
            void'(send(load_packet(k, reload[r], carrier_words[k][1][reload[r]])));
          end
        end
      end
    end

    // Slices 0 and 2 run the last symbol, while 1 and 3 must stay idle.
    give_up = cycle + 2 * CARRIER_RES * PHASES;
    while ((source_active[0] || plan[0].size() > 0 || source_active[2] || plan[2].size() > 0) && cycle < give_up) @(tick);
    step(LAST_BEAT + 2);
    finish_test();
    for (int k = 0; k < SLICES; k++) begin
      if (carrier_symbol[k] != START_SYMBOLS - 1) begin
        fail($sformatf("symbol_start: slice %0d reached symbol %0d of %0d", k, carrier_symbol[k], START_SYMBOLS));
      end
      if (carrier_east[k].size() > 0) fail($sformatf("symbol_start: slice %0d: %0d beats never came", k, carrier_east[k].size()));
    end
    $display("symbol_start: %0d symbols of %0d REs, %0d first beats with chain_first, %0d beats wrong in %0d symbols",
             START_SYMBOLS, CARRIER_RES, carrier_first_beats, carrier_wrong_beats, carrier_wrong_symbols);
    if (carrier_wrong_beats > 0) fail("symbol_start: wrong beats");
  endtask

  // TEST: CONFIG
  // Cycle of a write at the given cycle offset from the cadence of slice k, at or after the cycle.
  function automatic longint at_offset(longint at, int k, int offset);
    int phase;
    phase = int'((at - last_ready[k]) % PHASES);
    return at + (PHASES + offset - phase) % PHASES;
  endfunction

  task automatic test_config();
    int delay [SLICES];
    symbol_plan_t s;
    longint at;
    longint start;

    max_cycles = 9 * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, 16'h3579);
    for (int k = 0; k < SLICES; k++) begin
      for (int g = 0; g < 8; g++) begin
        void'(send(load_packet(k, g, random_word(rng, 2048))));
        void'(send(load_packet(k, 30 + g, random_word(rng, 2048))));
      end
    end
    drain_stream();
    step(LOAD_DELAY);

    // Symbols 0 to 5. Slices 0 and 2 see a stray sym_first with sym_slot in symbol 1 and are disabled
    // for symbol 3. Slices 1 and 3 see stray ones inside group 0, on RE 1 of symbol 0 and RE 47 of
    // symbol 1, are disabled for symbol 2 and run symbol 4 unmarked. No disabling RE here carries sym_slot.
    delay = '{0, 3, 8, 13};
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n < 6; n++) begin
        s.res = RES_PER_SYMBOL;
        s.first = !(n == 4 && k % 2 == 1);
        s.slot = n == 0 || n == 5 || (n == 4 && k % 2 == 0) || (n == 3 && k % 2 == 1);
        if (k % 2 == 0) s.stray_first = n == 1 ? 1000 : -1;
        else s.stray_first = n == 0 ? 1 : (n == 1 ? RES_PER_GROUP - 1 : -1);
        s.stray_slot = 1;
        s.data = DATA_RANDOM;
        s.gap = n == 0 ? delay[k] : 0;
        s.idle = 0;
        plan[k].push_back(s);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end
    start = slot_time(0, 1);

    // SYMBOLS 0 AND 1
    // Group 30 of slices 0 and 2 stays pending across the stray sym_slot and flips at the next slot.
    for (int k = 0; k < SLICES; k += 2) begin
      void'(send(load_packet(k, 30, random_word(rng, 2048)), slot_time(k, 1) + 500));
    end
    // shift writes in mid-symbol at every cycle offset of an RE
    for (int j = 0; j < 4 * PHASES; j++) begin
      void'(send(register_packet(REG_SHIFT, {16'h0, 16'(rng.next())}), start + SYMBOL_CYCLES + 2500 + 45 * j));
    end
    // disable slices 1 and 3 at offset 0 of slice 1, then new shifts exactly 8 cycles before slice 0's
    // next sym_first
    wait_until(start + SYMBOL_CYCLES + 3100);
    at = at_offset(cycle + 100, 1, 0);
    void'(send(register_packet(REG_ENABLE, 32'h5), at, at));
    at = slot_time(0, 1) + 2 * SYMBOL_CYCLES - REGISTER_DELAY;
    void'(send(register_packet(REG_SHIFT, {16'h0, 16'h8a4c}), at, at));
    wait_until(start + 2 * SYMBOL_CYCLES + 100);

    // SYMBOL 2
    // enable again at offset 1 of slice 0, disable slices 0 and 2 at offset 1 of slice 0
    at = at_offset(cycle + 1500, 0, 1);
    void'(send(register_packet(REG_ENABLE, 32'hf), at, at));
    at = at_offset(cycle + 2600, 0, 1);
    void'(send(register_packet(REG_ENABLE, 32'ha), at, at));
    // a shift write 7 cycles before slice 1 resumes, which it may see or not
    wait_until(cycle + 1600);
    if (model.slices[1].state != hbf_slice_model::WAITING) fail("slice 1 did not resume after the enable");
    at = next_symbol_start(1) - REGISTER_DELAY + 1;
    void'(send(register_packet(REG_SHIFT, {16'h0, 16'h6b2e}), at, at));

    // SYMBOL 3 OF SLICES 1 AND 3
    // enable slices 0 and 2 at offset 0 of slice 1; group 3 of slices 1 and 3 gets a load and the
    // shift a new value, both of which their unmarked symbol 4 must leave alone
    wait_slot(1, 2);
    wait_slot(3, 2);
    at = at_offset(cycle + 300, 1, 0);
    void'(send(register_packet(REG_ENABLE, 32'hf), at, at));
    for (int k = 1; k < SLICES; k += 2) begin
      void'(send(load_packet(k, 3, random_word(rng, 2048)), cycle + 600));
    end
    void'(send(register_packet(REG_SHIFT, {16'h0, 16'h2d1f}), cycle + 2000, cycle + 2000));
    wait_slot(1, 3);
    wait_slot(3, 3);
    wait_slot(0, 2);
    wait_slot(2, 2);
    wait_until(slot_time(0, 2) + 32 * GROUP_CYCLES);
    wait_until(slot_time(1, 3) + 5 * GROUP_CYCLES);
    finish_test();
  endtask

  // TEST: DISABLE SLOT
  // Slices 0 and 1 are disabled by a sym_first with sym_slot, slice 2 by one without, while groups 0,
  // 21, 40 and 65 are pending. Slice 3 stays enabled and sees no slot start then. After the enable the
  // slices run one symbol without sym_slot and then start a slot. Groups 0 and 40 are loaded again
  // while the slices are disabled, and that load must wait for the slot start after the enable.
  task automatic test_disable_slot();
    localparam int TEST_GROUPS = 4;
    localparam int SYMBOLS = 5;
    localparam int DISABLED_SYMBOL = 2;
    int test_groups [TEST_GROUPS];
    bit second_load [TEST_GROUPS];
    word_t words [SLICES][TEST_GROUPS][3];
    bit slot_at_disable [SLICES];
    int slots_before [SLICES];
    symbol_plan_t s;
    longint symbol_one;
    longint symbol_two;
    longint at;
    hbf_group_model group;
    int serials;
    int expected;
    int found;

    max_cycles = longint'(SYMBOLS + 3) * SYMBOL_CYCLES + 20000;
    test_groups = '{0, 21, 40, GROUPS - 1};
    second_load = '{1, 0, 1, 0};
    slot_at_disable = '{1, 1, 0, 0};
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      for (int d = 0; d < TEST_GROUPS; d++) begin
        for (int n = 0; n < 3; n++) words[k][d][n] = random_word(rng, 2048);
        void'(send(load_packet(k, test_groups[d], words[k][d][0])));
      end
    end
    drain_stream();
    step(LOAD_DELAY);

    // Slot starts on symbols 0 and 4, and on symbol 2 of slices 0 and 1.
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        s.res = RES_PER_SYMBOL;
        s.first = 1;
        s.slot = n == 0 || n == SYMBOLS - 1 || (n == DISABLED_SYMBOL && slot_at_disable[k]);
        s.stray_first = -1;
        s.stray_slot = 0;
        s.data = DATA_RANDOM;
        s.gap = 0;
        s.idle = 0;
        plan[k].push_back(s);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end
    symbol_one = slot_time(0, 1);
    for (int k = 1; k < SLICES; k++) begin
      if (slot_time(k, 1) > symbol_one) symbol_one = slot_time(k, 1);
    end
    symbol_one += SYMBOL_CYCLES;
    symbol_two = symbol_one + SYMBOL_CYCLES;

    // PENDING LOADS AND THE DISABLE
    for (int k = 0; k < SLICES; k++) begin
      for (int d = 0; d < TEST_GROUPS; d++) begin
        void'(send(load_packet(k, test_groups[d], words[k][d][1]), symbol_one + 500));
      end
    end
    at = symbol_one + 3000;
    void'(send(register_packet(REG_ENABLE, 32'h8), at, at));
    wait_until(symbol_two + 100);
    for (int k = 0; k < SLICES; k++) begin
      slots_before[k] = model.slices[k].slot_starts.size();
      if ((model.slices[k].state == hbf_slice_model::DISABLED) != (k < 3)) begin
        fail($sformatf("bench: slice %0d in the wrong state after the disable", k));
      end
    end

    // SECOND LOADS AND THE ENABLE
    for (int k = 0; k < SLICES; k++) begin
      for (int d = 0; d < TEST_GROUPS; d++) begin
        if (second_load[d]) void'(send(load_packet(k, test_groups[d], words[k][d][2]), symbol_two + 200));
      end
    end
    at = symbol_two + 1000;
    void'(send(register_packet(REG_ENABLE, 32'hf), at, at));
    for (int k = 0; k < 3; k++) begin
      while (!model.slices[k].running() && cycle < symbol_two + 2 * SYMBOL_CYCLES) step();
      if (!model.slices[k].running()) fail($sformatf("slice %0d did not resume after the enable", k));
      $display("disable_slot: slice %0d disabled in cycle %0d %s sym_slot, resumed in cycle %0d", k,
               model.slices[k].disabled_at, slot_at_disable[k] ? "with" : "without", symbol_begin[k]);
      if (model.slices[k].slot_starts.size() != slots_before[k]) fail($sformatf("slice %0d started a slot on resuming", k));
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, slots_before[k] + 1);
    end
    for (int k = 0; k < SLICES; k++) begin
      while (source_active[k] || plan[k].size() > 0) step();
    end
    finish_test();

    // Precoder of each group in each slot: the first word in slot 1, the second from the disabling
    // slot start on, and the third from the slot start after the enable where there is one.
    for (int k = 0; k < SLICES; k++) begin
      serials = model.slices[k].slot_starts.size();
      if (serials != (slot_at_disable[k] ? 3 : 2)) fail($sformatf("slice %0d started %0d slots", k, serials));
      for (int d = 0; d < TEST_GROUPS; d++) begin
        group = model.groups[k][test_groups[d]];
        for (int n = 1; n <= serials; n++) begin
          expected = n == 1 ? 0 : (n == serials && second_load[d] ? 2 : 1);
          found = 0;
          foreach (group.seen_serial[m]) begin
            if (group.seen_serial[m] != n) continue;
            found = 1;
            if (group.words[group.seen_low[m]] != words[k][d][expected] ||
                group.words[group.seen_high[m]] != words[k][d][expected]) begin
              fail($sformatf("slice %0d group %0d slot %0d not on load %0d", k, test_groups[d], n, expected));
            end
          end
          if (!found) fail($sformatf("slice %0d group %0d not seen in slot %0d", k, test_groups[d], n));
        end
      end
    end
  endtask

  // TEST: BEAM
  task automatic test_beam();
    hbf_packet p;
    longint t;
    int entry;
    int beams [2][SCHEDULE_ENTRIES];

    max_cycles = 30000;
    bring_up(4'h0, 16'h0);
    check_beam_stalls = 1;
    for (int e = 0; e < SCHEDULE_ENTRIES; e++) begin
      for (int pol = 0; pol < 2; pol++) begin
        beams[pol][e] = rng.range(0, BEAMS - 1);
        void'(send(schedule_packet(pol, e, beams[pol][e])));
        void'(send(codebook_packet(pol, beams[pol][e], entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
      end
    end
    void'(send(codebook_packet(0, 255, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
    drain_stream();

    // no tmg_slot for 20 symbols: the position wraps at 14
    pulse_slot(cycle + 5);
    for (int n = 0; n < 20; n++) begin
      pulse_symbol(cycle + 10 + 20 * n);
    end
    step(20 * 20 + 30);

    // pulses 3, 13 and 14 cycles after an accepted one, and tmg_slot inside a sequence and with a pulse
    t = cycle + 10;
    pulse_symbol(t);
    pulse_symbol(t + 3);
    pulse_symbol(t + 13);
    pulse_symbol(t + 14);
    pulse_slot(t + 20);
    pulse_symbol(t + 40);
    pulse_slot(t + 60);
    pulse_symbol(t + 60);
    pulse_symbol(t + 62);
    step(120);

    // Writes around the read: payload accepted 2 cycles before to 2 after the pulse, to the beam being
    // read and to another, in the codebook and in the schedule.
    for (int d = -2; d <= 2; d++) begin
      for (int variant = 0; variant < 4; variant++) begin
        pulse_slot(cycle + 3);
        step(10);
        t = cycle + 20;
        entry = 0;
        case (variant)
          0: p = codebook_packet(d & 1, beams[d & 1][entry], entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}));
          1: p = codebook_packet(d & 1, 255, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}));
          2: p = schedule_packet(d & 1, entry, 255);
          default: p = schedule_packet(d & 1, 5, 255);
        endcase
        void'(send_ending(p, t + d));
        pulse_symbol(t);
        pulse_symbol(t + 20);
        step(60);
        // put the entry back
        if (variant == 2) void'(send(schedule_packet(d & 1, entry, beams[d & 1][entry])));
        drain_stream();
      end
    end
    check_beam_stalls = 0;
    finish_test();
    $display("beam: %0d codeword sequences", sequence_starts.size());
  endtask

  // TEST: QR
  task automatic test_qr();
    word_t h;
    word_t c;
    word_t loaded;
    cplx_t value;
    real alpha;
    real deviation;
    int slices_used [8];
    int groups_used [8];
    hbf_packet p;
    longint last_record;
    int jobs;
    bit over;

    max_cycles = 7 * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});
    void'(send(load_packet(0, 5, random_word(rng, 2048))));
    void'(send(load_packet(1, 7, random_word(rng, 2048))));
    drain_stream();
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, 6, 1);
    end
    wait_slot(0, 1);
    wait_slot(SLICES - 1, 1);
    jobs = 0;

    // a zero column, and two equal columns, replacing loaded precoders with all-zero ones
    h = random_word(rng, 2048);
    for (int i = 0; i < CHAINS; i++) h = with_element(h, i, 2, 0, 0);
    void'(send(record_packet(0, 5, h)));
    h = random_word(rng, 2048);
    for (int i = 0; i < CHAINS; i++) begin
      value = element(h, i, 1);
      h = with_element(h, i, 3, value.re, value.im);
    end
    void'(send(record_packet(1, 7, h)));
    jobs += 2;

    // random complex channels, bit-exact through the samples and close to the conjugate rule
    slices_used = '{0, 1, 2, 3, 2, 3, 0, 1};
    groups_used = '{20, 33, 44, 55, 0, 65, 40, 41};
    for (int n = 0; n < 8; n++) begin
      h = random_word(rng, n < 4 ? 2048 : 700);
      c = qr_job(h, over);
      deviation = identity_error(h, c, alpha);
      if (deviation > 0.02) fail($sformatf("record %0d: H^T C is %f away from %f I", n, deviation, alpha));
      void'(send(record_packet(slices_used[n], groups_used[n], h)));
      jobs++;
    end

    // a record followed at once by a load keeps the load; a record after a load replaces it
    void'(send(record_packet(2, 9, random_word(rng, 2048))));
    loaded = random_word(rng, 2048);
    void'(send(load_packet(2, 9, loaded)));
    void'(send(load_packet(3, 11, random_word(rng, 2048))));
    p = send(record_packet(3, 11, random_word(rng, 2048)), cycle + 400);
    jobs += 2;
    wait_sent(p);
    last_record = p.last_time();
    drain_stream();

    if (model.groups[0][5].words[model.groups[0][5].last_index()] != '0 ||
        model.groups[1][7].words[model.groups[1][7].last_index()] != '0) begin
      fail("model: a rank-deficient record gave a nonzero precoder");
    end
    if (model.norms_over_range > 0) fail("model: a column norm beyond the stated range");

    // Every job done well inside twice the budget; then every group must show its newest precoder.
    settle_all(last_record + longint'(2 * QR_BUDGET) * (jobs + 1));
    wait_settled();
    finish_test();
    if (model.groups[2][9].words[model.groups[2][9].last_index()] != loaded) fail("bench: group 9 bookkeeping");
  endtask

  // TEST: BACKLOG
  // A record is allowed one job at the stated average of 581 cycles for itself and for every record
  // ahead of it in the stated order, and two more for reading it in and writing its precoder out.
  function automatic longint job_deadline(longint arrived, int jobs_ahead);
    return arrived + longint'(jobs_ahead + 3) * QR_BUDGET;
  endfunction

  // First slot start of slice k at or after the given cycle, with back-to-back symbols.
  function automatic longint slot_after(int k, longint at);
    int n;
    n = 1;
    while (planned_slot(k, n) < at) n++;
    return planned_slot(k, n);
  endfunction

  task automatic test_backlog();
    localparam int LEAD_GROUP = 59;
    localparam int HIGH_GROUPS = 6;      // 60 to 65
    localparam int LOW_GROUPS = 12;      // 0 to 11
    localparam int LOAD_FIRST = 20;
    localparam int LOAD_GROUPS = 39;     // 20 to 58
    hbf_packet lead;
    hbf_packet high [HIGH_GROUPS];
    hbf_packet low [LOW_GROUPS];
    int group_number;
    longint send_at;
    longint arrived;
    longint high_by;
    longint done_by;
    int loads_sent;
    int symbols;

    symbols = 22;
    max_cycles = longint'(symbols + 2) * SYMBOL_CYCLES;
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, symbols, 1);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end

    // EVERY GROUP, RECORD THEN LOAD
    // Records go up from a start group and loads come back down, so that most records still wait
    // when their load arrives. Each load must clear its own fresh bit, or the record would replace
    // it later. The engine serves the first groups before their loads, so a second pass starts
    // half way round.
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < GROUPS; n++) begin
        group_number = (n + pass * GROUPS / 2) % GROUPS;
        for (int k = 0; k < SLICES; k++) begin
          void'(send(record_packet(k, group_number, random_word(rng, 2048))));
        end
      end
      for (int n = GROUPS - 1; n >= 0; n--) begin
        group_number = (n + pass * GROUPS / 2) % GROUPS;
        for (int k = 0; k < SLICES; k++) begin
          void'(send(load_packet(k, group_number, random_word(rng, 2048))));
        end
      end
      drain_stream();
    end
    step(2 * QR_BUDGET);

    // ORDER WITHIN A SLICE, WITH THE STORE PORT SHARED
    // Group 59 is served alone, so the search starts after it. Records for groups 60 to 65 and then
    // for groups 0 to 11 follow at once, and the high groups must go first. They are placed so that
    // a slot starts just after the high groups are due. Loads to other groups of the same slice keep
    // the ingest on the store port while the engine reads and writes.
    for (int k = 0; k < SLICES; k++) begin
      lead = send(record_packet(k, LEAD_GROUP, random_word(rng, 2048)));
      wait_sent(lead);
      model.groups[k][LEAD_GROUP].settle(job_deadline(lead.last_time(), 0));

      send_at = slot_after(k, cycle + job_deadline(0, HIGH_GROUPS - 1) + 3 * QR_BUDGET) -
                job_deadline(0, HIGH_GROUPS - 1) - 2 * HIGH_GROUPS;
      for (int n = 0; n < HIGH_GROUPS; n++) begin
        high[n] = send(record_packet(k, GROUPS - HIGH_GROUPS + n, random_word(rng, 2048)), send_at);
      end
      for (int n = 0; n < LOW_GROUPS; n++) begin
        low[n] = send(record_packet(k, n, random_word(rng, 2048)), send_at);
      end
      wait_sent(low[LOW_GROUPS - 1]);
      arrived = high[0].last_time();
      high_by = job_deadline(arrived, HIGH_GROUPS - 1);
      for (int n = 0; n < HIGH_GROUPS; n++) begin
        model.groups[k][GROUPS - HIGH_GROUPS + n].settle(high_by);
      end
      done_by = job_deadline(arrived, HIGH_GROUPS + LOW_GROUPS - 1);
      for (int n = 0; n < LOW_GROUPS; n++) begin
        model.groups[k][n].settle(done_by);
      end

      loads_sent = 0;
      while (cycle < done_by) begin
        if (stream_queue.size() < 2) begin
          void'(send(load_packet(k, LOAD_FIRST + loads_sent % LOAD_GROUPS, random_word(rng, 2048))));
          loads_sent++;
        end
        step();
      end
      drain_stream();
      $display("backlog: slice %0d, high groups due by cycle %0d before the slot at %0d, %0d loads beside them",
               k, high_by, slot_after(k, high_by), loads_sent);
      if (slot_after(k, high_by) - high_by > 2 * QR_BUDGET) fail("bench: no slot start just after the high groups are due");
    end

    settle_all(cycle + LOAD_DELAY);
    wait_settled();
    finish_test();
  endtask

  // TEST: INGEST
  task automatic test_ingest();
    hbf_packet p;
    logic [255:0] trap;
    logic [255:0] beat;
    word_t w;
    int dropped_before;
    int expected_drops;
    int bad_types [4];
    int bad_groups [4];
    int bad_entries [3];
    int unused [4];
    hbf_packet loads[$];
    longint spacing;

    max_cycles = 7 * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      for (int g = 0; g < 8; g++) begin
        loads.push_back(send(load_packet(k, g, random_word(rng, 2048))));
      end
    end
    for (int e = 0; e < SCHEDULE_ENTRIES; e++) begin
      for (int pol = 0; pol < 2; pol++) begin
        void'(send(schedule_packet(pol, e, e + 16 * pol)));
        void'(send(codebook_packet(pol, e + 16 * pol, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
      end
    end
    drain_stream();

    // BACK-TO-BACK LOADS
    // With the engine idle a load costs its four beats and 32 cycles of chs_tready low for the transfer.
    // A slower ingest would also leave the flip sweep without its cycle of margin.
    spacing = 0;
    for (int n = 1; n < loads.size(); n++) begin
      if (loads[n].last_time() - loads[n - 1].last_time() > spacing) spacing = loads[n].last_time() - loads[n - 1].last_time();
    end
    $display("ingest: back-to-back loads taken at most %0d cycles apart", spacing);
    if (spacing > LOAD_RATE) fail($sformatf("back-to-back loads taken %0d cycles apart, more than %0d", spacing, LOAD_RATE));

    step(LOAD_DELAY);
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, 5, 1);
    end
    wait_slot(0, 1);
    wait_slot(SLICES - 1, 1);
    for (int n = 0; n < 40; n++) begin
      pulse_symbol(cycle + 100 + 400 * n);
      if (n % 14 == 0) pulse_slot(cycle + 99 + 400 * n);
    end

    // MALFORMED PACKETS
    // Each ends in a beat that would disable every slice if it were taken as a register write, and the
    // beats before it look like headers too.
    trap = header(PKT_REGISTER, 0, 0, int'(REG_ENABLE), 32'h0);
    beat = header(PKT_REGISTER, 0, 0, int'(REG_SHIFT), 32'hffff);
    dropped_before = model.ingest.dropped;
    expected_drops = 0;
    w = random_word(rng, 2048);
    bad_types = '{0, 6, 7, 15};
    bad_groups = '{66, 127, 133, 255};
    bad_entries = '{14, 15, 142};
    unused = '{3, 16, 128, 255};
    // bad types
    foreach (bad_types[n]) begin
      p = new();
      p.add(header(4'(bad_types[n]), 1, 0, 5), 0);
      p.add(beat, 0);
      p.add(beat, 0);
      p.add(trap, 1);
      void'(send(p));
      expected_drops++;
    end
    // indices out of range, 133 aliasing group 5 in seven bits
    foreach (bad_groups[n]) begin
      p = record_packet(1, bad_groups[n], w);
      p.data[2] = trap;
      void'(send(p));
      p = load_packet(2, bad_groups[n], w);
      p.data[2] = trap;
      void'(send(p));
      expected_drops += 2;
    end
    foreach (bad_entries[n]) begin
      p = schedule_packet(0, bad_entries[n], 250);
      p.data[1] = trap;
      void'(send(p));
      expected_drops++;
    end
    // early tlast
    p = new();
    p.add(header(PKT_RECORD, 3, 0, 5), 1);
    void'(send(p));
    p = new();
    p.add(header(PKT_PRECODER, 3, 0, 6), 0);
    p.add(trap, 1);
    void'(send(p));
    p = new();
    p.add(header(PKT_PRECODER, 3, 0, 6), 0);
    p.add(beat, 0);
    p.add(trap, 1);
    void'(send(p));
    p = new();
    p.add(header(PKT_CODEBOOK, 0, 1, 3 + 16), 1);
    void'(send(p));
    p = new();
    p.add(header(PKT_SCHEDULE, 0, 0, 2), 1);
    void'(send(p));
    expected_drops += 5;
    // missing tlast, then a trap beat carrying it
    p = load_packet(0, 4, w);
    p.last[3] = 0;
    p.add(trap, 1);
    void'(send(p));
    p = codebook_packet(1, 17, entry_t'(w[255:0]));
    p.last[1] = 0;
    p.add(beat, 0);
    p.add(trap, 1);
    void'(send(p));
    // payload after a register write
    p = new();
    p.add(header(PKT_REGISTER, 0, 0, int'(REG_SHIFT), 32'hffff), 0);
    p.add(trap, 1);
    void'(send(p));
    expected_drops += 3;
    // register writes to unused addresses
    foreach (unused[n]) begin
      void'(send(register_packet(8'(unused[n]), 32'h0)));
      expected_drops++;
    end
    drain_stream();
    if (model.ingest.dropped - dropped_before != expected_drops) begin
      fail($sformatf("bench: model dropped %0d packets, %0d sent malformed", model.ingest.dropped - dropped_before, expected_drops));
    end

    // GOOD PACKETS OF EVERY TYPE
    void'(send(record_packet(2, 20, random_word(rng, 2048))));
    void'(send(load_packet(1, 5, random_word(rng, 2048))));
    void'(send(codebook_packet(1, 2 + 16, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
    void'(send(schedule_packet(0, 2, 9)));
    void'(send(codebook_packet(0, 9, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
    // a load whose beats come with gaps
    p = load_packet(3, 6, random_word(rng, 2048));
    p.last_at = 0;
    void'(send(p));
    wait_sent(p);
    p = new();
    w = random_word(rng, 2048);
    p.add(header(PKT_PRECODER, 0, 0, 7), 0);
    void'(send(p, cycle + 2));
    wait_sent(p);
    for (int b = 0; b < 3; b++) begin
      hbf_packet part;
      part = new();
      part.add(w[256 * b +: 256], b == 2);
      void'(send(part, cycle + 3 + 2 * b));
      wait_sent(part);
    end
    void'(send(register_packet(REG_SHIFT, {16'h0, 16'h6789})));
    drain_stream();
    settle_all(cycle + 4 * QR_BUDGET);
    wait_settled();
    finish_test();
  endtask

  // TEST: STORE
  task automatic test_store();
    localparam int RECORD_LEAD = 100;
    word_t first_words [SLICES][3];

    max_cycles = 7 * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, 5, 1);
    end
    wait_slot(0, 1);
    wait_slot(SLICES - 1, 1);

    // Group 10 is loaded in three slots in a row, the third time with the complement of the first, into
    // the bank that held the first. Groups 0 and 20 are loaded in the first slot and again two slots
    // later. Groups 40 to 65 are never loaded.
    for (int k = 0; k < SLICES; k++) begin
      first_words[k][0] = random_word(rng, 2048);
      first_words[k][1] = random_word(rng, 2048);
      void'(send(load_packet(k, 10, first_words[k][0])));
      void'(send(load_packet(k, 20, first_words[k][1])));
      void'(send(load_packet(k, 0, first_words[k][1])));
    end
    wait_slot(0, 2);
    wait_slot(SLICES - 1, 2);
    for (int k = 0; k < SLICES; k++) begin
      void'(send(load_packet(k, 10, random_word(rng, 2048))));
    end

    // Group 0 also gets a load in the second slot and then a record that reaches the slice just before
    // the third slot starts. The slot must flip to the load, although the record and the engine's read
    // of it pass through the store after the load. The engine's precoder comes after the slot start.
    for (int k = 0; k < SLICES; k++) begin
      void'(send(load_packet(k, 0, random_word(rng, 2048))));
    end
    for (int k = SLICES - 1; k >= 0; k--) begin
      void'(send_ending(record_packet(k, 0, random_word(rng, 2048)), planned_slot(k, 3) - RECORD_LEAD - 40 * k));
    end
    wait_slot(0, 3);
    wait_slot(SLICES - 1, 3);
    for (int k = 0; k < SLICES; k++) begin
      void'(send(load_packet(k, 10, ~first_words[k][0])));
      void'(send(load_packet(k, 20, ~first_words[k][1])));
      void'(send(load_packet(k, 0, ~first_words[k][1])));
    end
    drain_stream();
    settle_all(cycle + LOAD_DELAY);
    wait_slot(0, 4);
    wait_slot(SLICES - 1, 4);
    step(GROUP_CYCLES * 22 + LAST_BEAT);
    finish_test();
  endtask

  // TEST: OVERTAKE
  // A second packet for a group arrives while the engine reads, computes or writes back the precoder
  // of the group's record: a record in the first round, a precoder load in the second. Each pair has a
  // group of its own and a longer gap than the pair before, and the engine is idle when the first
  // record of a pair comes. Every group must end on the precoder of its second packet.
  task automatic test_overtake();
    localparam int PAIRS = 29;
    localparam int GAP_STEP = 15;
    hbf_packet first;
    hbf_packet second;
    int slice_number;
    int gap;
    int shortest;
    int longest;
    longint last_packet;

    max_cycles = 22 * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, 20, 1);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end

    for (int round = 0; round < 2; round++) begin
      shortest = -1;
      longest = 0;
      for (int n = 0; n < PAIRS; n++) begin
        slice_number = (n + 2 * round) % SLICES;
        first = send(record_packet(slice_number, 10 + n, random_word(rng, 2048)));
        wait_sent(first);
        if (round == 0) second = record_packet(slice_number, 10 + n, random_word(rng, 2048));
        else second = load_packet(slice_number, 10 + n, random_word(rng, 2048));
        void'(send_ending(second, first.last_time() + LOAD_RATE + GAP_STEP * n));
        wait_sent(second);
        gap = int'(second.last_time() - first.last_time());
        if (shortest < 0 || gap < shortest) shortest = gap;
        if (gap > longest) longest = gap;
        last_packet = second.last_time();
        step(2 * QR_BUDGET);
      end
      $display("overtake: %0d records followed by a %s for the same group %0d to %0d cycles later", PAIRS,
               round == 0 ? "record" : "load", shortest, longest);
    end

    settle_all(last_packet + 4 * QR_BUDGET);
    wait_settled();
    finish_test();
  endtask

  // TEST: PREFETCH
  // Group 0 of a slot's first symbol is fetched during group 65 of the symbol before. Slot after slot,
  // each slice gets a group 0 load whose last beat comes closer to the slot start, from 140 cycles
  // before it to 30, so that most of them are written between that fetch and the slot-starting RE.
  task automatic test_prefetch();
    localparam int FIRST_LEAD = 140;
    localparam int LAST_LEAD = 30;
    localparam int LEAD_STEP = 5;
    int loads;
    int slots;
    int lead;
    int nearest;
    int farthest;
    longint s;
    hbf_packet sent[$];
    int sent_slice[$];
    int sent_slot[$];

    loads = (FIRST_LEAD - LAST_LEAD) / LEAD_STEP + 1;
    slots = (loads + SLICES - 1) / SLICES + 3;
    max_cycles = longint'(slots + 3) * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, {4{4'd7}});
    for (int k = 0; k < SLICES; k++) begin
      void'(send(load_packet(k, 0, random_word(rng, 2048))));
    end
    drain_stream();
    step(LOAD_DELAY);
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, slots, 1, DATA_RANDOM, k * SYMBOL_CYCLES / SLICES);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, 1);
    end

    for (int n = 0; n < loads; n++) begin
      s = planned_slot(n % SLICES, n / SLICES + 2);
      sent.push_back(send_ending(load_packet(n % SLICES, 0, random_word(rng, 2048)), s - FIRST_LEAD + LEAD_STEP * n));
      sent_slice.push_back(n % SLICES);
      sent_slot.push_back(n / SLICES + 2);
    end
    for (int k = 0; k < SLICES; k++) begin
      wait_slot(k, slots);
    end
    step(GROUP_CYCLES * 2);
    finish_test();

    nearest = -1;
    farthest = 0;
    foreach (sent[m]) begin
      s = slot_time(sent_slice[m], sent_slot[m]);
      if (sent[m].last_time() < 0 || s < 0) begin
        fail($sformatf("group 0 load %0d or its slot never came", m));
        continue;
      end
      lead = int'(s - sent[m].last_time());
      if (nearest < 0 || lead < nearest) nearest = lead;
      if (lead > farthest) farthest = lead;
    end
    $display("prefetch: %0d group 0 loads, last beats %0d to %0d cycles before their slot start", loads, farthest, nearest);
  endtask

  // TEST: RANDOM
  // Mixed traffic from the seed: sources with idle cycles, packets of every kind with gaps inside,
  // shift writes at any time, and timing pulses closer together than a codeword sequence.
  task automatic test_random();
    localparam int TRAFFIC_SYMBOLS = 4;
    symbol_plan_t s;
    hbf_packet p;
    longint stop_at;
    longint next_record;
    longint last_record;
    int choice;

    max_cycles = 14 * SYMBOL_CYCLES + 20000;
    bring_up(4'hf, 16'(rng.next()) | 16'h4444);
    for (int n = 0; n < 60; n++) begin
      void'(send(load_packet(rng.range(0, SLICES - 1), rng.range(0, GROUPS - 1), random_word(rng, 2048))));
    end
    for (int e = 0; e < SCHEDULE_ENTRIES; e++) begin
      for (int pol = 0; pol < 2; pol++) begin
        void'(send(schedule_packet(pol, e, rng.range(0, BEAMS - 1))));
      end
    end
    for (int b = 0; b < BEAMS; b += 3) begin
      void'(send(codebook_packet(b % 2, b, entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}))));
    end
    drain_stream();
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n < TRAFFIC_SYMBOLS + 6; n++) begin
        s.res = RES_PER_SYMBOL;
        s.first = 1;
        s.slot = n == 0 || rng.range(0, 2) > 0;
        s.stray_first = -1;
        s.stray_slot = 0;
        s.data = DATA_RANDOM;
        s.gap = rng.range(0, 300);
        s.idle = rng.range(0, 40);
        plan[k].push_back(s);
      end
    end

    // records no faster than the engine takes them, so that the backlog stays short
    stop_at = cycle + TRAFFIC_SYMBOLS * SYMBOL_CYCLES;
    next_record = cycle + 500;
    last_record = cycle;
    while (cycle < stop_at) begin
      if (stream_queue.size() == 0 && stream_packet == null && rng.range(0, 99) < 8) begin
        choice = rng.range(0, 9);
        if (cycle >= next_record) begin
          p = record_packet(rng.range(0, SLICES - 1), rng.range(0, GROUPS - 1), random_word(rng, rng.range(1, 8) * 256));
          next_record = cycle + 2 * QR_BUDGET;
        end else if (choice < 5) begin
          p = load_packet(rng.range(0, SLICES - 1), rng.range(0, GROUPS - 1), random_word(rng, 2048));
        end else if (choice == 5) begin
          p = codebook_packet(rng.range(0, 1), rng.range(0, BEAMS - 1), entry_t'({rng.next(), rng.next(), rng.next(), rng.next()}));
        end else if (choice == 6) begin
          p = schedule_packet(rng.range(0, 1), rng.range(0, SCHEDULE_ENTRIES - 1), rng.range(0, BEAMS - 1));
        end else if (choice == 7) begin
          p = register_packet(REG_SHIFT, {16'h0, 16'(rng.next())});
        end else begin
          p = register_packet(8'(rng.range(3, 255)), 32'(rng.next()));
        end
        p.gaps = rng.range(0, 1) * rng.range(0, 50);
        void'(send(p));
        if (p.data[0][3:0] == PKT_RECORD) last_record = cycle;
      end
      if (rng.range(0, 999) < 15) pulse_symbol(cycle + 2);
      if (rng.range(0, 9999) < 5) pulse_slot(cycle + 2);
      step();
    end
    drain_stream();
    settle_all(last_record + 4 * QR_BUDGET);
    wait_settled();
    finish_test();
  endtask

  // TEST: ROUNDING
  // Chain samples round half to even. Every slice runs 4 symbols (+symbols=16 for every shift in every
  // slice), symbol n of slice k at shift (k + 4n + n / 4) mod 16, so that the four slices together
  // cover shifts 0 to 15 in their first four symbols. Each RE aims at one chain (RE n at chain n mod 8)
  // and gives its I and Q lanes exact values: ties q * 2^s + 2^(s-1) of both signs and parities, values
  // one off a tie, values at random, and values at the saturation limits. The precoders (see
  // rounding_word) let one RE set any value on the chain it aims at; the other chains see other sums,
  // all checked as well. Every beat is checked against the model as in every run, and every lane
  // again against the specification's rule worked out here. The run fails unless every slice met, at
  // each of its shifts from 1 to 15, ties of both signs and both parities on I and Q of every chain
  // (so in every apply column), and on every lane values that round to 32,768 and to -32,769 and the
  // ties at q = 32,766, 32,767, -32,768, -32,769 and -32,770, where the result meets the limits (in
  // reach at shifts up to 6, and slice k starts at shift k).
  function automatic int rounding_shift(int k, int n);
    return (k + SLICES * n + n / SLICES) % SHIFTS;
  endfunction

  function automatic logic [15:0] rounding_shift_word(int n);
    logic [15:0] value;
    for (int k = 0; k < SLICES; k++) value[4 * k +: 4] = 4'(rounding_shift(k, n));
    return value;
  endfunction

  // A random q of the given sign and parity whose tie at shift s stays inside the output range and
  // the stimulus range.
  function automatic longint rounding_q(int s, bit negative, bit odd);
    longint low;
    longint high;
    longint q;
    high = (ROUNDING_RANGE - (64'sd1 <<< s)) >>> s;
    if (high > 32766) high = 32766;
    low = -high - 1;
    if (low < -32768) low = -32768;
    if (rng.range(0, 1) == 0) begin
      q = negative ? -longint'(rng.range(1, 8)) : longint'(rng.range(0, 7));
    end else begin
      q = negative ? low + longint'(rng.next() % longint'(-low)) : longint'(rng.next() % longint'(high + 1));
    end
    if (q[0] != odd) q = negative ? q + 1 : (q > 0 ? q - 1 : q + 1);
    if (negative && q == 0) q = -2;
    return q;
  endfunction

  // Lane value of a stimulus kind: 0 to 3 ties (kind 2 and 3 negative, 1 and 3 odd q), 4 a value one
  // off a tie, 5 a value at random, 6 and 7 the limit values in turn (round is the lane's count of
  // visits by kind 0), where the shift lets them be reached, and ties otherwise.
  function automatic longint rounding_target(int s, int kind, int round);
    longint unit;
    longint half;
    longint q;
    bit     negative;
    bit     odd;
    longint limits [LIMIT_VALUES];
    unit = 64'sd1 <<< s;
    half = s > 0 ? unit >>> 1 : 0;
    if (kind >= 6 && s > LIMIT_SHIFT_MAX) kind = (kind + round) % 4;
    if (kind < 4) begin
      q = rounding_q(s, kind >= 2, kind % 2 == 1);
      return q * unit + half;
    end
    // one draw a statement, so that every simulator draws the same stimulus
    if (kind == 4) begin
      negative = rng.range(0, 1) == 1;
      odd = rng.range(0, 1) == 1;
      q = rounding_q(s, negative, odd);
      return q * unit + half + (rng.range(0, 1) == 1 ? 1 : -1);
    end
    if (kind == 5) begin
      return longint'(rng.next() % longint'(2 * ROUNDING_RANGE + 1)) - ROUNDING_RANGE;
    end
    limits = '{32768 * unit,                 // rounds to 32,768 and saturates
               32767 * unit + half,          // tie at odd q: 32,768, saturates
               32766 * unit + half,          // tie at even q: 32,766 (half up gave 32,767)
               32767 * unit + half - 1,      // just below that tie: 32,767
               -32769 * unit,                // rounds to -32,769 and saturates
               -32769 * unit + half,         // tie at odd q: -32,768
               -32768 * unit + half,         // tie at even q: -32,768 (half up gave -32,767)
               -32770 * unit + half,         // tie at even q: -32,770, saturates
               ROUNDING_RANGE,
               -ROUNDING_RANGE};
    return limits[(2 * round + kind - 6) % LIMIT_VALUES];
  endfunction

  // Layer symbols of RE number n of slice k's rounding source.
  function automatic symbols_t rounding_re(int k, longint n);
    int       symbol_number;
    int       re;
    int       s;
    int       g;
    int       i;
    int       visit;
    longint   target_re;
    longint   target_im;
    int       z_step;
    int       u_step;
    symbols_t x;
    cplx_t    acc;
    symbol_number = int'(n / RES_PER_SYMBOL);
    re = int'(n % RES_PER_SYMBOL);
    s = rounding_shift(k, symbol_number);
    g = re / RES_PER_GROUP;
    i = re % CHAINS;
    visit = re / CHAINS;
    target_re = rounding_target(s, visit % ROUNDING_KINDS, visit / ROUNDING_KINDS);
    target_im = rounding_target(s, (visit + 3) % ROUNDING_KINDS, (visit + 3) / ROUNDING_KINDS);
    z_step = rng.range(-7, 7);
    u_step = rng.range(-64, 64);
    if (!rounding_symbols(k, g, i, target_re, target_im, z_step, u_step, x)) begin
      fail($sformatf("rounding: no symbols give chain %0d the values %0d and %0d", i, target_re, target_im));
    end
    acc = chain_acc(x, rounding_words[k][g], i);
    if (acc.re != target_re || acc.im != target_im) begin
      fail($sformatf("rounding: symbols give chain %0d %0d and %0d, not %0d and %0d", i, acc.re, acc.im,
                     target_re, target_im));
    end
    return x;
  endfunction

  // Tallies a beat that matched the model, and checks each lane against the specification's rule.
  function automatic void tally_beat(int k, expect_t e, beat_t seen);
    hbf_group_model group;
    word_t  c;
    int     s;
    int     chain;
    cplx_t  acc;
    longint x;
    longint q;
    longint r;
    longint half;
    longint y;
    longint clipped;
    bit     tie;
    logic [15:0] lane;
    group = model.groups[k][e.group];
    if (group.candidates.size() != 1 || e.setting.shifts.size() != 1) begin
      fail($sformatf("rounding: slice %0d RE accepted in cycle %0d has %0d precoders and %0d shifts possible",
                     k, e.accepted, group.candidates.size(), e.setting.shifts.size()));
      return;
    end
    c = group.words[group.candidates[0]];
    s = e.setting.shifts[0];
    for (int j = 0; j < 4; j++) begin
      chain = 4 * int'(e.sel) + j;
      acc = chain_acc(e.x, c, chain);
      for (int l = 0; l < 2; l++) begin
        x = l == 0 ? acc.re : acc.im;
        lane = seen[32 * j + 16 * l +: 16];
        tie = 0;
        if (s == 0) begin
          q = x;
          y = x;
        end else begin
          q = x >>> s;
          r = x - (q <<< s);
          half = 64'sd1 <<< (s - 1);
          tie = r == half;
          y = (r > half || (tie && q[0])) ? q + 1 : q;
        end
        clipped = y > 32767 ? 32767 : (y < -32768 ? -32768 : y);
        rounding_lanes++;
        if (longint'($signed(lane)) != clipped) begin
          fail($sformatf("rounding: slice %0d chain %0d %s of x = %0d at s = %0d is %0d, the rule gives %0d",
                         k, chain, l == 0 ? "I" : "Q", x, s, $signed(lane), clipped));
        end
        if (tie) begin
          if (q >= -32768 && q <= 32766) ties[k][s][x < 0][q[0]][chain][l]++;
          else ties_clipped++;
          for (int n = 0; n < EDGE_TIES; n++) if (q == EDGE_Q[n]) edge_ties[k][chain][l][n]++;
        end
        if (y == 32768) beyond[k][chain][l][0]++;
        if (y == -32769) beyond[k][chain][l][1]++;
      end
    end
  endfunction

  function automatic void rounding_report();
    string line;
    int    count;
    int    missing;
    int    needed;
    bit    scheduled [SLICES][SHIFTS];
    for (int k = 0; k < SLICES; k++) begin
      for (int s = 0; s < SHIFTS; s++) scheduled[k][s] = 0;
      for (int n = 0; n < rounding_symbol_count; n++) scheduled[k][rounding_shift(k, n)] = 1;
    end
    $display("rounding: %0d lanes checked against the rule; ties with q in -32768..32766 by shift, sign and parity of q,",
             rounding_lanes);
    $display("rounding: per apply column (chains c and c + 4 of every slice), I/Q:");
    for (int s = 1; s < SHIFTS; s++) begin
      for (int negative = 0; negative < 2; negative++) begin
        for (int odd = 0; odd < 2; odd++) begin
          line = $sformatf("  s=%0d %s %s:", s, negative ? "x<0" : "x>0", odd ? "q odd " : "q even");
          for (int column = 0; column < COLUMNS; column++) begin
            line = {line, $sformatf(" col%0d", column)};
            for (int l = 0; l < 2; l++) begin
              count = 0;
              for (int k = 0; k < SLICES; k++) begin
                for (int chain = column; chain < CHAINS; chain += COLUMNS) count += ties[k][s][negative][odd][chain][l];
              end
              line = {line, $sformatf("%s%0d", l == 0 ? " " : "/", count)};
            end
          end
          $display("%s", line);
        end
      end
    end
    $display("rounding: %0d ties beyond the output range (saturated either way)", ties_clipped);
    for (int item = 0; item < 2 + EDGE_TIES; item++) begin
      if (item < 2) line = $sformatf("  rounded to %6d:", item == 0 ? 32768 : -32769);
      else line = $sformatf("  tie at q = %6d:", EDGE_Q[item - 2]);
      for (int column = 0; column < COLUMNS; column++) begin
        line = {line, $sformatf(" col%0d", column)};
        for (int l = 0; l < 2; l++) begin
          count = 0;
          for (int k = 0; k < SLICES; k++) begin
            for (int chain = column; chain < CHAINS; chain += COLUMNS) begin
              count += item < 2 ? beyond[k][chain][l][item] : edge_ties[k][chain][l][item - 2];
            end
          end
          line = {line, $sformatf("%s%0d", l == 0 ? " " : "/", count)};
        end
      end
      $display("%s", line);
    end

    // every combination that the schedule makes due, and the limits on every lane of every slice
    missing = 0;
    needed = 0;
    for (int k = 0; k < SLICES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int l = 0; l < 2; l++) begin
          for (int s = 1; s < SHIFTS; s++) begin
            if (!scheduled[k][s]) continue;
            for (int negative = 0; negative < 2; negative++) begin
              for (int odd = 0; odd < 2; odd++) begin
                needed++;
                if (ties[k][s][negative][odd][chain][l] == 0) begin
                  missing++;
                  fail($sformatf("rounding: no tie at s = %0d with %s %s q in slice %0d chain %0d %s", s,
                                 negative ? "negative" : "positive", odd ? "odd" : "even", k, chain, l == 0 ? "I" : "Q"));
                end
              end
            end
          end
          // Slice k runs its first symbol at shift k, where the limits are in reach.
          for (int side = 0; side < 2; side++) begin
            needed++;
            if (beyond[k][chain][l][side] == 0) begin
              missing++;
              fail($sformatf("rounding: nothing rounded to %0d in slice %0d chain %0d %s", side ? -32769 : 32768,
                             k, chain, l == 0 ? "I" : "Q"));
            end
          end
          for (int n = 0; n < EDGE_TIES; n++) begin
            needed++;
            if (edge_ties[k][chain][l][n] == 0) begin
              missing++;
              fail($sformatf("rounding: no tie at q = %0d in slice %0d chain %0d %s", EDGE_Q[n], k, chain,
                             l == 0 ? "I" : "Q"));
            end
          end
        end
      end
    end
    $display("rounding: %0d symbols a slice, %0d required combinations, %0d missing", rounding_symbol_count, needed, missing);
  endfunction

  task automatic test_rounding();
    longint latest;
    if (!$value$plusargs("symbols=%d", rounding_symbol_count)) rounding_symbol_count = 4;
    if (rounding_symbol_count < 4) rounding_symbol_count = 4;
    if (rounding_symbol_count > SHIFTS) rounding_symbol_count = SHIFTS;
    max_cycles = longint'(rounding_symbol_count + 4) * SYMBOL_CYCLES + 20000;
    rounding_lanes = 0;
    ties_clipped = 0;
    for (int k = 0; k < SLICES; k++) begin
      for (int g = 0; g < GROUPS; g++) rounding_words[k][g] = rounding_word(k, g);
    end
    bring_up(4'hf, rounding_shift_word(0));
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < SLICES; k++) begin
        void'(send(load_packet(k, g, rounding_words[k][g])));
      end
    end
    drain_stream();
    step(LOAD_DELAY);
    tally_rounding = 1;
    for (int k = 0; k < SLICES; k++) begin
      add_symbols(k, rounding_symbol_count, 1, DATA_ROUNDING);
    end
    // each slice's next shift, written in the middle of a symbol of every slice
    for (int n = 1; n < rounding_symbol_count; n++) begin
      latest = 0;
      for (int k = 0; k < SLICES; k++) begin
        wait_slot(k, n);
        if (slot_time(k, n) > latest) latest = slot_time(k, n);
      end
      wait_until(latest + SYMBOL_CYCLES / 2);
      write_register(REG_SHIFT, {16'h0, rounding_shift_word(n)});
    end
    for (int k = 0; k < SLICES; k++) begin
      while (source_active[k] || plan[k].size() > 0) step();
    end
    finish_test();
    rounding_report();
  endtask

  // MAIN
  initial begin
    period_ns = 0.8138;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns given, running at %f ns", period_ns);
    end
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    sym_valid = '0;
    sym_first = '0;
    sym_slot = '0;
    sym_data = '0;
    chs_tvalid = 0;
    chs_tdata = '0;
    chs_tlast = 0;
    tmg_slot = 0;
    tmg_symbol = 0;
    cycle = 0;
    errors = 0;
    finished = 0;
    in_reset = 0;
    reset_from = 1;
    reset_to = 1 + 2 * RESET_MIN_CYCLES;
    max_cycles = 100000;
    stream_packet = null;
    check_beam_stalls = 0;
    symbol_cycles_worst = 0;
    latency_worst = 0;
    beats_checked = 0;
    res_accepted = 0;
    codeword_beats = 0;
    settle_deadline = 0;
    reset_start = 0;
    watch_writes = 0;
    watch_jobs = 0;
    watch_symbols = 0;
    tally_rounding = 0;
    rounding_symbol_count = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(longint'(seed));
    stream_rng = new(longint'(seed) + 1000);
    model = new();
    for (int k = 0; k < SLICES; k++) begin
      source_active[k] = 0;
      next_re[k] = 0;
      offered_res[k] = 0;
      last_ready[k] = ALWAYS;
      symbol_begin[k] = -1;
      source_gap[k] = 0;
      symbols_started[k] = 0;
      data_rng[k] = new(longint'(seed) * 31 + k);
      for (int g = 0; g < GROUPS; g++) result_entry[k][g] = -1;
    end
    forever begin
      @(posedge clk_core);
      cycle++;
      sample();
      #(period_ns / 4.0);
      -> tick;
      @(negedge clk_core);
      drive();
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    wait (cycle == 1);
    wait_until(reset_to);
    case (test_name)
      "sustained": test_sustained();
      "virus":     test_virus();
      "reset":     test_reset();
      "flip":      test_flip();
      "config":    test_config();
      "disable_slot": test_disable_slot();
      "beam":      test_beam();
      "qr":        test_qr();
      "backlog":   test_backlog();
      "ingest":    test_ingest();
      "store":     test_store();
      "overtake":  test_overtake();
      "prefetch":  test_prefetch();
      "random":    test_random();
      "rounding":  test_rounding();
      "flip_edge": test_flip_edge();
      "qr_turn":   test_qr_turn();
      "symbol_start": test_symbol_start();
      default:     fail($sformatf("no test named %s", test_name));
    endcase
    report();
  end

endmodule
