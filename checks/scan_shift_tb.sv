// Scan shift bench that measures the length of every chain of a netlist and checks what it shifts.
`timescale 1ns/1ps
module hbf_scan_shift_tb #(
  parameter bit TOP = 0,
  parameter int CHAINS = TOP ? 72 : 16,
  parameter int LONGEST = 2048                 // no chain may be longer
);

  localparam real PERIOD_NS = 10.0;            // shift clock
  localparam int FLUSH = LONGEST;
  localparam int WALK = 1;
  localparam int WAIT = LONGEST + 1;
  localparam int ALTERNATING = LONGEST + 64;
  localparam int RANDOM = LONGEST + 64;
  localparam int CYCLES = FLUSH + WALK + WAIT + ALTERNATING + RANDOM;
  localparam int WALK_AT = FLUSH;
  localparam int ALTERNATING_AT = WALK_AT + WALK + WAIT;
  localparam int RANDOM_AT = ALTERNATING_AT + ALTERNATING;

  reg               clk_core;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] driven [0:CYCLES-1];
  reg  [CHAINS-1:0] seen [0:CYCLES-1];
  reg  [31:0]       lfsr [0:CHAINS-1];
  integer           cycle;
  integer           expected_flops;
  integer           failures;

  // DEVICE
  // Every functional input is held at 0 and scan_en at 1, so that only the chains move.
  if (TOP) begin : g_top
    hbf_top dut (
      .clk_core    (clk_core),
      .rst_n       (1'b1),
      .scan_en     (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .sym_valid   (4'h0),
      .sym_ready   (),
      .sym_first   (4'h0),
      .sym_slot    (4'h0),
      .sym_data    (320'h0),
      .chain_valid (),
      .chain_first (),
      .chain_sel   (),
      .chain_data  (),
      .chs_tvalid  (1'b0),
      .chs_tready  (),
      .chs_tdata   (256'h0),
      .chs_tlast   (1'b0),
      .cw_valid    (),
      .cw_addr     (),
      .cw_data     (),
      .tmg_slot    (1'b0),
      .tmg_symbol  (1'b0)
    );
  end else begin : g_slice
    hbf_slice dut (
      .clk_core     (clk_core),
      .rst_n        (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .sym_valid    (1'b0),
      .sym_ready    (),
      .sym_first    (1'b0),
      .sym_slot     (1'b0),
      .sym_data     (80'h0),
      .chain_valid  (),
      .chain_first  (),
      .chain_sel    (),
      .chain_data   (),
      .cfg_enable   (1'b0),
      .cfg_shift    (4'h0),
      .cfg_exercise (1'b0),
      .st_req       (1'b0),
      .st_we        (1'b0),
      .st_addr      (8'h0),
      .st_beat      (5'h0),
      .st_wdata     (32'h0),
      .st_gnt       (),
      .st_rvalid    (),
      .st_rdata     ()
    );
  end

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // PATTERNS
  // Zeros flush every chain, then a single one walks through all chains at once. An alternating
  // pattern follows, and last a random pattern of its own for each chain, which shows crossed chains.
  function [CHAINS-1:0] pattern(input integer at);
    integer chain;
    begin
      pattern = {CHAINS{1'b0}};
      if (at == WALK_AT) begin
        pattern = {CHAINS{1'b1}};
      end else if (at >= ALTERNATING_AT && at < RANDOM_AT) begin
        pattern = {CHAINS{at[0]}};
      end else if (at >= RANDOM_AT) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          pattern[chain] = lfsr[chain][0];
        end
      end
    end
  endfunction

  // SHIFT
  // Inputs change a quarter period after the rising edge and outputs are read at the falling edge,
  // so a chain of length L shows in cycle t + L what it was given in cycle t.
  initial begin
    for (cycle = 0; cycle < CHAINS; cycle = cycle + 1) begin
      lfsr[cycle] = 32'h1234_5678 ^ (cycle * 32'h9e37_79b9);
    end
    scan_in = {CHAINS{1'b0}};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk_core);
      #(PERIOD_NS / 4.0);
      driven[cycle] = pattern(cycle);
      scan_in = driven[cycle];
      @(negedge clk_core);
      seen[cycle] = scan_out;
    end
    measure();
    $finish;
  end

  // LENGTHS AND CONTENTS
  task measure;
    integer chain;
    integer at;
    integer length;
    integer total;
    integer wrong;
    reg     rest;
    begin
      failures = 0;
      total = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        rest = seen[WALK_AT][chain];
        length = -1;
        if (rest !== 1'b0 && rest !== 1'b1) begin
          $display("SCAN FAIL chain %0d: scan_out is %b after %0d cycles of flush", chain, rest, FLUSH);
          failures = failures + 1;
        end else begin
          for (at = WALK_AT + 1; at < ALTERNATING_AT && length < 0; at = at + 1) begin
            if (seen[at][chain] !== rest) begin
              length = at - WALK_AT;
            end
          end
          if (length < 0) begin
            $display("SCAN FAIL chain %0d: the walking one never reached scan_out within %0d cycles", chain, WAIT);
            failures = failures + 1;
          end
        end
        if (length > 0) begin
          wrong = 0;
          for (at = WALK_AT + length; at < CYCLES; at = at + 1) begin
            if (seen[at][chain] !== (driven[at - length][chain] ^ rest)) begin
              wrong = wrong + 1;
            end
          end
          if (wrong > 0) begin
            $display("SCAN FAIL chain %0d: %0d of %0d shifted bits wrong at a length of %0d", chain, wrong,
                     CYCLES - WALK_AT - length, length);
            failures = failures + 1;
          end else begin
            $display("SCAN chain %0d: %0d flops, %s", chain, length,
                     rest == length[0] ? "inverting once a flop" : "with an extra inversion");
            total = total + length;
          end
        end
      end
      if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
        $display("SCAN FAIL no +scan_flops given");
        failures = failures + 1;
      end else if (failures == 0 && total != expected_flops) begin
        $display("SCAN FAIL the chains hold %0d flops, the netlist %0d", total, expected_flops);
        failures = failures + 1;
      end
      if (failures == 0) begin
        $display("SCAN PASS %0d chains, %0d flops", CHAINS, total);
      end
    end
  endtask

endmodule

module hbf_scan_slice_tb;
  hbf_scan_shift_tb #(.TOP(0)) bench ();
endmodule

module hbf_scan_top_tb;
  hbf_scan_shift_tb #(.TOP(1)) bench ();
endmodule
