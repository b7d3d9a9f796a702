// Four-state reset bench of one slice, for its netlist.
`timescale 1ns/1ps
module hbf_four_state_slice_tb;

  import hbf_pkg::*;

  localparam real PERIOD_NS = 0.8138;
  localparam int RUN_CYCLES = 3000;

  logic                    clk_core;
  logic                    rst_n;
  logic                    scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic                    sym_valid;
  logic                    sym_ready;
  logic                    sym_first;
  logic                    sym_slot;
  logic [SYM_WORD-1:0]     sym_data;
  logic                    chain_valid;
  logic                    chain_first;
  logic                    chain_sel;
  logic [CHAIN_WORD-1:0]   chain_data;
  logic                    cfg_enable;
  logic [3:0]              cfg_shift;
  logic                    cfg_exercise;
  logic                    st_req;
  logic                    st_we;
  logic [ST_ADDR-1:0]      st_addr;
  logic [4:0]              st_beat;
  logic [ST_DATA-1:0]      st_wdata;
  logic                    st_gnt;
  logic                    st_rvalid;
  logic [ST_DATA-1:0]      st_rdata;

  int                      reset_cycles;
  int                      cycle;
  int                      checked;
  int                      unknown;
  int                      ready_cycles;
  int                      valid_cycles;
  bit                      unknown_ports [string];

  hbf_slice dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_first    (sym_first),
    .sym_slot     (sym_slot),
    .sym_data     (sym_data),
    .chain_valid  (chain_valid),
    .chain_first  (chain_first),
    .chain_sel    (chain_sel),
    .chain_data   (chain_data),
    .cfg_enable   (cfg_enable),
    .cfg_shift    (cfg_shift),
    .cfg_exercise (cfg_exercise),
    .st_req       (st_req),
    .st_we        (st_we),
    .st_addr      (st_addr),
    .st_beat      (st_beat),
    .st_wdata     (st_wdata),
    .st_gnt       (st_gnt),
    .st_rvalid    (st_rvalid),
    .st_rdata     (st_rdata)
  );

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // STIMULUS
  // The store port stays idle, since random requests would break its burst rules. The slice is
  // enabled with exercise reads on, so that every SRAM is read from unknown contents.
  task automatic drive_random();
    sym_valid = $urandom();
    sym_first = $urandom_range(0, 15) == 0;
    sym_slot = $urandom();
    for (int word = 0; word < SYM_WORD; word += 16) begin
      sym_data[word +: 16] = $urandom();
    end
    for (int chain = 0; chain < SLICE_CHAINS; chain++) begin
      scan_in[chain] = $urandom();
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = RESET_MIN_CYCLES;
    end
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_slot = 1'b0;
    sym_data = 'x;
    cfg_enable = 1'b1;
    cfg_shift = 4'd7;
    cfg_exercise = 1'b1;
    st_req = 1'b0;
    st_we = 1'b0;
    st_addr = '0;
    st_beat = '0;
    st_wdata = '0;
    cycle = 0;
    checked = 0;
    unknown = 0;
    ready_cycles = 0;
    valid_cycles = 0;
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

  // scan_out carries no defined value in the functional mode once the chains are stitched.
  always @(negedge clk_core) begin
    if (cycle >= reset_cycles) begin
      checked++;
      ready_cycles += sym_ready === 1'b1;
      valid_cycles += chain_valid === 1'b1;
      if ($isunknown({sym_ready, chain_valid, chain_first, chain_sel, st_gnt, st_rvalid})) begin
        unknown++;
        note_unknown("sym_ready", $isunknown(sym_ready));
        note_unknown("chain_valid", $isunknown(chain_valid));
        note_unknown("chain_first", $isunknown(chain_first));
        note_unknown("chain_sel", $isunknown(chain_sel));
        note_unknown("st_gnt", $isunknown(st_gnt));
        note_unknown("st_rvalid", $isunknown(st_rvalid));
        if (unknown <= 20) begin
          $display("FOUR-STATE UNKNOWN cycle %0d: sym_ready %b chain_valid %b chain_first %b chain_sel %b st_gnt %b st_rvalid %b",
                   cycle, sym_ready, chain_valid, chain_first, chain_sel, st_gnt, st_rvalid);
        end
      end
      if (checked == RUN_CYCLES) begin
        if (unknown == 0) begin
          $display("FOUR-STATE PASS slice: reset held %0d cycles, %0d cycles checked, sym_ready high in %0d and chain_valid in %0d",
                   reset_cycles, checked, ready_cycles, valid_cycles);
        end else begin
          $display("FOUR-STATE FAIL slice: %s unknown in %0d of %0d cycles after reset", unknown_list(), unknown, checked);
          $error("control outputs unknown after reset");
        end
        $finish;
      end
    end
  end

endmodule
