// Four-state reset bench of the top, which checks that no control output is unknown after reset.
`timescale 1ns/1ps
module hbf_four_state_tb;

  import hbf_pkg::*;

  localparam real PERIOD_NS = 0.8138;
  localparam int RUN_CYCLES = 3000;

  logic                         clk_core;
  logic                         rst_n;
  logic                         scan_en;
  logic [SCAN_PORTS-1:0]        scan_in;
  logic [SCAN_PORTS-1:0]        scan_out;
  logic [SLICES-1:0]            sym_valid;
  logic [SLICES-1:0]            sym_ready;
  logic [SLICES-1:0]            sym_first;
  logic [SLICES-1:0]            sym_slot;
  logic [SLICES*SYM_WORD-1:0]   sym_data;
  logic [SLICES-1:0]            chain_valid;
  logic [SLICES-1:0]            chain_first;
  logic [SLICES-1:0]            chain_sel;
  logic [SLICES*CHAIN_WORD-1:0] chain_data;
  logic                         chs_tvalid;
  logic                         chs_tready;
  logic [255:0]                 chs_tdata;
  logic                         chs_tlast;
  logic                         cw_valid;
  logic [2:0]                   cw_addr;
  logic [CW_DATA-1:0]           cw_data;
  logic                         tmg_slot;
  logic                         tmg_symbol;

  int                           reset_cycles;
  logic [255:0]                 setup_beats [3];
  int                           setup_index;
  logic                         beat_taken;
  int                           cycle;
  int                           checked;
  int                           unknown;
  int                           ready_cycles;
  int                           stream_cycles;
  bit                           unknown_ports [string];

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

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // STIMULUS
  // Data inputs stay unknown during reset and the controls idle. After reset three register writes
  // flush the ingest, enable every slice and turn on the exercise reads. Then every input takes
  // random known values, so that unknown state can only come from inside the design.
  function automatic logic [255:0] register_write(logic [7:0] address, logic [31:0] data);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = PKT_REGISTER;
    beat[15:8] = address;
    beat[47:16] = data;
    return beat;
  endfunction

  always @(posedge clk_core) begin
    beat_taken <= chs_tvalid && chs_tready;
  end

  task automatic drive_random();
    sym_valid = $urandom();
    sym_first = $urandom_range(0, 15) == 0 ? $urandom() : '0;
    sym_slot = $urandom();
    for (int word = 0; word < SLICES * SYM_WORD; word += 32) begin
      sym_data[word +: 32] = $urandom();
    end
    if (beat_taken && setup_index < 3) begin
      setup_index++;
    end
    if (setup_index < 3) begin
      chs_tvalid = 1'b1;
      chs_tdata = setup_beats[setup_index];
      chs_tlast = 1'b1;
    end else begin
      chs_tvalid = $urandom_range(0, 3) == 0;
      for (int word = 0; word < 256; word += 32) begin
        chs_tdata[word +: 32] = $urandom();
      end
      chs_tlast = $urandom_range(0, 3) == 0;
    end
    tmg_slot = $urandom_range(0, 199) == 0;
    tmg_symbol = $urandom_range(0, 19) == 0;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      scan_in[chain] = $urandom();
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = RESET_MIN_CYCLES;
    end
    setup_beats[0] = register_write(8'hff, 32'h0);
    setup_beats[1] = register_write(REG_ENABLE, 32'hf);
    setup_beats[2] = register_write(REG_EXERCISE, 32'h1);
    setup_index = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sym_valid = '0;
    sym_first = '0;
    sym_slot = '0;
    sym_data = 'x;
    chs_tvalid = 1'b0;
    chs_tdata = 'x;
    chs_tlast = 1'b0;
    tmg_slot = 1'b0;
    tmg_symbol = 1'b0;
    cycle = 0;
    checked = 0;
    unknown = 0;
    ready_cycles = 0;
    stream_cycles = 0;
    forever begin
      @(posedge clk_core);
      cycle++;
      #(PERIOD_NS / 4.0);
      // rst_n is sampled low at exactly reset_cycles rising edges.
      rst_n = cycle >= reset_cycles;
      if (rst_n) begin
        drive_random();
      end
    end
  end

  // CHECK
  function automatic void note_unknown(string name, bit is_unknown);
    if (is_unknown) begin
      unknown_ports[name] = 1'b1;
    end
  endfunction

  function automatic string unknown_list();
    string names;
    names = "";
    foreach (unknown_ports[name]) begin
      names = {names, names == "" ? "" : " ", name};
    end
    return names;
  endfunction

  // Outputs are sampled before every rising edge from the one after the last that saw rst_n low.
  // scan_out follows the last register of its chain once the chains are stitched, and carries no
  // defined value in the functional mode, so it is not checked.
  always @(negedge clk_core) begin
    if (cycle >= reset_cycles) begin
      checked++;
      ready_cycles += |sym_ready === 1'b1;
      stream_cycles += chs_tready === 1'b1;
      if ($isunknown({sym_ready, chs_tready, chain_valid, chain_first, chain_sel, cw_valid, cw_addr})) begin
        unknown++;
        note_unknown("sym_ready", $isunknown(sym_ready));
        note_unknown("chs_tready", $isunknown(chs_tready));
        note_unknown("chain_valid", $isunknown(chain_valid));
        note_unknown("chain_first", $isunknown(chain_first));
        note_unknown("chain_sel", $isunknown(chain_sel));
        note_unknown("cw_valid", $isunknown(cw_valid));
        note_unknown("cw_addr", $isunknown(cw_addr));
        if (unknown <= 20) begin
          $display("FOUR-STATE UNKNOWN cycle %0d: sym_ready %b chs_tready %b chain_valid %b chain_first %b chain_sel %b cw_valid %b cw_addr %b",
                   cycle, sym_ready, chs_tready, chain_valid, chain_first, chain_sel, cw_valid, cw_addr);
        end
      end
      if (checked == RUN_CYCLES) begin
        if (unknown == 0) begin
          $display("FOUR-STATE PASS top: reset held %0d cycles, %0d cycles checked, sym_ready high in %0d and chs_tready in %0d",
                   reset_cycles, checked, ready_cycles, stream_cycles);
        end else begin
          $display("FOUR-STATE FAIL top: %s unknown in %0d of %0d cycles after reset", unknown_list(), unknown, checked);
          $error("control outputs unknown after reset");
        end
        $finish;
      end
    end
  end

endmodule
