// Slice partition precoding one carrier from four layers onto eight chains.
module hbf_slice
  import hbf_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out,

  // layer symbols
  input  logic                    sym_valid,
  output logic                    sym_ready,
  input  logic                    sym_first,
  input  logic                    sym_slot,
  input  logic [SYM_WORD-1:0]     sym_data,

  // chain samples
  output logic                    chain_valid,
  output logic                    chain_first,
  output logic                    chain_sel,
  output logic [CHAIN_WORD-1:0]   chain_data,

  // configuration
  input  logic                    cfg_enable,
  input  logic [3:0]              cfg_shift,
  input  logic                    cfg_exercise,

  // store port
  input  logic                    st_req,
  input  logic                    st_we,
  input  logic [ST_ADDR-1:0]      st_addr,
  input  logic [4:0]              st_beat,
  input  logic [ST_DATA-1:0]      st_wdata,
  output logic                    st_gnt,
  output logic                    st_rvalid,
  output logic [ST_DATA-1:0]      st_rdata
);

  localparam int CHAIN_COEF = LAYERS * ELEMENT_BITS;
  localparam int SAMPLE_BITS = 2 * OUT_BITS;

  if (COLUMNS != 2 && COLUMNS != 4) begin : g_columns_check
    $error("hbf_slice supports 2 or 4 apply columns");
  end

  logic                             reset_n;
  logic                             column_work;
  logic [SYM_WORD-1:0]              symbol;
  logic [$clog2(PHASES)-1:0]        phase;
  logic                             use_alt;
  logic [14:0]                      round_bias;
  logic [3:0]                       round_shift;
  logic [COLUMNS*SAMPLE_BITS-1:0]   column_sample;
  logic [COLUMNS*SAMPLE_BITS-1:0]   column_half_up;
  logic [2*COLUMNS-1:0]             column_tie;
  logic [2*COLUMNS-1:0]             column_clip_high;
  logic [2*COLUMNS-1:0]             column_even;
  logic                             fetch_start;
  logic [6:0]                       fetch_group;
  logic                             advance;
  logic                             fetch_read;
  logic [6:0]                       read_group;
  logic                             fetch_return;
  logic                             fetch_valid;
  logic [WORD_BITS-1:0]             fetch_data;
  logic                             alt_load;
  logic [WORD_BITS-1:0]             staged;
  logic [WORD_BITS-1:0]             coef_cur;
  logic [COLUMNS*CHAIN_COEF-1:0]    coef_alt;
  logic                             flip;
  logic                             store_hold;
  logic                             pending_group0;

  // RESET REGISTER
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // SCAN
  // The chains are stitched after the floorplan.
  assign scan_out = '0;

  // CONTROL
  hbf_slice_ctrl u_ctrl (
    .clk_core       (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_first      (sym_first),
    .sym_slot       (sym_slot),
    .sym_data       (sym_data),
    .cfg_enable     (cfg_enable),
    .cfg_shift      (cfg_shift),
    .chain_valid    (chain_valid),
    .chain_first    (chain_first),
    .chain_sel      (chain_sel),
    .chain_data     (chain_data),
    .column_work    (column_work),
    .symbol         (symbol),
    .phase          (phase),
    .use_alt        (use_alt),
    .round_bias     (round_bias),
    .round_shift    (round_shift),
    .column_sample  (column_sample),
    .fetch_start    (fetch_start),
    .fetch_group    (fetch_group),
    .fetch_return   (fetch_return),
    .advance        (advance),
    .flip           (flip),
    .store_hold     (store_hold),
    .pending_group0 (pending_group0)
  );

  // STORE
  hbf_store u_store (
    .clk_core       (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_exercise   (cfg_exercise),
    .st_req         (st_req),
    .st_we          (st_we),
    .st_addr        (st_addr),
    .st_beat        (st_beat),
    .st_wdata       (st_wdata),
    .st_gnt         (st_gnt),
    .st_rvalid      (st_rvalid),
    .st_rdata       (st_rdata),
    .fetch_read     (fetch_read),
    .fetch_group    (read_group),
    .fetch_return   (fetch_return),
    .fetch_valid    (fetch_valid),
    .fetch_data     (fetch_data),
    .alt_load       (alt_load),
    .staged         (staged),
    .flip           (flip),
    .store_hold     (store_hold),
    .pending_group0 (pending_group0)
  );

  // COEFFICIENTS
  hbf_coef u_coef (
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .fetch_start  (fetch_start),
    .fetch_group  (fetch_group),
    .advance      (advance),
    .use_alt      (use_alt),
    .fetch_read   (fetch_read),
    .read_group   (read_group),
    .fetch_return (fetch_return),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .alt_load     (alt_load),
    .staged       (staged),
    .coef_cur     (coef_cur),
    .coef_alt     (coef_alt)
  );

  // APPLY COLUMNS
  // Column c computes chain c + COLUMNS * p in phase p of an RE.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [PHASES*CHAIN_COEF-1:0] column_cur;

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      assign column_cur[p*CHAIN_COEF +: CHAIN_COEF] = coef_cur[(c+COLUMNS*p)*CHAIN_COEF +: CHAIN_COEF];
    end

    hbf_apply_col u_column (
      .clk_core    (clk_core),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .work        (column_work),
      .symbol      (symbol),
      .coef_cur    (column_cur),
      .coef_alt    (coef_alt[c*CHAIN_COEF +: CHAIN_COEF]),
      .phase       (phase),
      .use_alt     (use_alt),
      .round_bias  (round_bias),
      .round_shift (round_shift),
      .sample      (column_half_up[c*SAMPLE_BITS +: SAMPLE_BITS]),
      .tie         (column_tie[2*c +: 2]),
      .clip_high   (column_clip_high[2*c +: 2])
    );

    // TIES TO EVEN
    // A tie clears the LSB of the sample rounded half up, unless the sample is
    // clipped high, where the LSB stays set. A sample clipped low has it clear.
    assign column_even[2*c +: 2] = column_tie[2*c +: 2] & ~column_clip_high[2*c +: 2];
    assign column_sample[c*SAMPLE_BITS +: SAMPLE_BITS] = column_half_up[c*SAMPLE_BITS +: SAMPLE_BITS]
      & ~{{(OUT_BITS-1){1'b0}}, column_even[2*c+1], {(OUT_BITS-1){1'b0}}, column_even[2*c]};
  end

endmodule
