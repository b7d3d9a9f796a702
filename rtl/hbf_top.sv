// Top level of the precoder with four slices, the QR engine, ingest and beam controller.
module hbf_top
  import hbf_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SCAN_PORTS-1:0]          scan_in,
  output logic [SCAN_PORTS-1:0]          scan_out,

  // LAYER SYMBOLS, WEST
  input  logic [SLICES-1:0]              sym_valid,
  output logic [SLICES-1:0]              sym_ready,
  input  logic [SLICES-1:0]              sym_first,
  input  logic [SLICES-1:0]              sym_slot,
  input  logic [SLICES*SYM_WORD-1:0]     sym_data,

  // CHAIN SAMPLES, EAST
  output logic [SLICES-1:0]              chain_valid,
  output logic [SLICES-1:0]              chain_first,
  output logic [SLICES-1:0]              chain_sel,
  output logic [SLICES*CHAIN_WORD-1:0]   chain_data,

  // CHANNEL STREAM, NORTH
  input  logic                           chs_tvalid,
  output logic                           chs_tready,
  input  logic [255:0]                   chs_tdata,
  input  logic                           chs_tlast,

  // CODEWORD WRITES, NORTH
  output logic                           cw_valid,
  output logic [2:0]                     cw_addr,
  output logic [CW_DATA-1:0]             cw_data,

  // RADIO TIMING, NORTH
  input  logic                           tmg_slot,
  input  logic                           tmg_symbol
);

  // RESETS
  logic [SLICES-1:0]             slice_rst_n;
  logic [SLICES-1:0]             port_rst_n;
  logic [SLICES-1:0]             arb_rst_n;
  logic                          ingest_rst_n;
  logic                          beam_rst_n;
  logic                          regs_rst_n;
  logic                          qr_rst_n;

  // TOP PIPELINE
  logic [SLICES-1:0]             west_valid;
  logic [SLICES-1:0]             west_first;
  logic [SLICES-1:0]             west_slot;
  logic [SLICES*SYM_WORD-1:0]    west_data;
  logic [SLICES-1:0]             slice_sym_ready;
  logic [SLICES-1:0]             slice_chain_valid;
  logic [SLICES-1:0]             slice_chain_first;
  logic [SLICES-1:0]             slice_chain_sel;
  logic [SLICES*CHAIN_WORD-1:0]  slice_chain_data;

  // CONFIGURATION
  logic [SLICES-1:0]             cfg_enable;
  logic [4*SLICES-1:0]           cfg_shift;
  logic                          cfg_exercise;
  logic                          reg_valid;
  logic [7:0]                    reg_addr;
  logic [15:0]                   reg_data;

  // STORE PORTS
  logic [SLICES-1:0]             st_req;
  logic [SLICES-1:0]             st_we;
  logic [SLICES*ST_ADDR-1:0]     st_addr;
  logic [SLICES*5-1:0]           st_beat;
  logic [SLICES*ST_DATA-1:0]     st_wdata;
  logic [SLICES-1:0]             st_gnt;
  logic [SLICES-1:0]             st_rvalid;
  logic [SLICES*ST_DATA-1:0]     st_rdata;
  logic [SLICES-1:0]             ingest_req;
  logic [ST_ADDR-1:0]            ingest_addr;
  logic [4:0]                    ingest_beat;
  logic [ST_DATA-1:0]            ingest_wdata;
  logic [SLICES-1:0]             ingest_gnt;
  logic [SLICES-1:0]             unused_ingest_rvalid;   // the ingest never reads
  logic [SLICES-1:0]             qr_req;
  logic [SLICES-1:0]             qr_we;
  logic [SLICES*ST_ADDR-1:0]     qr_addr;
  logic [SLICES*5-1:0]           qr_beat;
  logic [SLICES*ST_DATA-1:0]     qr_wdata;
  logic [SLICES-1:0]             qr_gnt;
  logic [SLICES-1:0]             qr_rvalid;
  logic [SLICES*ST_DATA-1:0]     qr_rdata;

  // QR ENGINE NOTICES
  logic                          rec_valid;
  logic [1:0]                    rec_slice;
  logic [6:0]                    rec_group;
  logic                          load_valid;
  logic [1:0]                    load_slice;
  logic [6:0]                    load_group;

  // BEAM CONTROLLER WRITES
  logic                          beam_valid;
  logic                          beam_codebook;
  logic                          beam_pol;
  logic [7:0]                    beam_index;
  logic [255:0]                  beam_data;
  logic                          beam_ready;

  // The top's own chains (64 to 71) are inserted with the scan flops.
  logic                          unused_scan_in;

  assign unused_scan_in = ^scan_in[SCAN_PORTS-1:SLICES*SLICE_CHAINS];
  assign scan_out[SCAN_PORTS-1:SLICES*SLICE_CHAINS] = '0;

  // RESET PIPELINE
  hbf_reset u_reset (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_rst_n  (slice_rst_n),
    .port_rst_n   (port_rst_n),
    .arb_rst_n    (arb_rst_n),
    .ingest_rst_n (ingest_rst_n),
    .beam_rst_n   (beam_rst_n),
    .regs_rst_n   (regs_rst_n),
    .qr_rst_n     (qr_rst_n)
  );

  // INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!port_rst_n[slice]) begin
        west_valid[slice] <= 1'b0;
        west_first[slice] <= 1'b0;
        west_slot[slice] <= 1'b0;
      end else begin
        west_valid[slice] <= sym_valid[slice];
        west_first[slice] <= sym_first[slice];
        west_slot[slice] <= sym_slot[slice];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    west_data <= sym_data;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!port_rst_n[slice]) begin
        sym_ready[slice] <= 1'b0;
        chain_valid[slice] <= 1'b0;
        chain_first[slice] <= 1'b0;
        chain_sel[slice] <= 1'b0;
        chain_data[CHAIN_WORD*slice +: CHAIN_WORD] <= '0;
      end else begin
        sym_ready[slice] <= slice_sym_ready[slice];
        chain_valid[slice] <= slice_chain_valid[slice];
        chain_first[slice] <= slice_chain_first[slice];
        chain_sel[slice] <= slice_chain_sel[slice];
        chain_data[CHAIN_WORD*slice +: CHAIN_WORD] <= slice_chain_data[CHAIN_WORD*slice +: CHAIN_WORD];
      end
    end
  end

  // SLICES
  hbf_slice u_slice_0 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0]),
    .sym_valid    (west_valid[0]),
    .sym_ready    (slice_sym_ready[0]),
    .sym_first    (west_first[0]),
    .sym_slot     (west_slot[0]),
    .sym_data     (west_data[79:0]),
    .chain_valid  (slice_chain_valid[0]),
    .chain_first  (slice_chain_first[0]),
    .chain_sel    (slice_chain_sel[0]),
    .chain_data   (slice_chain_data[127:0]),
    .cfg_enable   (cfg_enable[0]),
    .cfg_shift    (cfg_shift[3:0]),
    .cfg_exercise (cfg_exercise),
    .st_req       (st_req[0]),
    .st_we        (st_we[0]),
    .st_addr      (st_addr[7:0]),
    .st_beat      (st_beat[4:0]),
    .st_wdata     (st_wdata[31:0]),
    .st_gnt       (st_gnt[0]),
    .st_rvalid    (st_rvalid[0]),
    .st_rdata     (st_rdata[31:0])
  );

  hbf_slice u_slice_1 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16]),
    .sym_valid    (west_valid[1]),
    .sym_ready    (slice_sym_ready[1]),
    .sym_first    (west_first[1]),
    .sym_slot     (west_slot[1]),
    .sym_data     (west_data[159:80]),
    .chain_valid  (slice_chain_valid[1]),
    .chain_first  (slice_chain_first[1]),
    .chain_sel    (slice_chain_sel[1]),
    .chain_data   (slice_chain_data[255:128]),
    .cfg_enable   (cfg_enable[1]),
    .cfg_shift    (cfg_shift[7:4]),
    .cfg_exercise (cfg_exercise),
    .st_req       (st_req[1]),
    .st_we        (st_we[1]),
    .st_addr      (st_addr[15:8]),
    .st_beat      (st_beat[9:5]),
    .st_wdata     (st_wdata[63:32]),
    .st_gnt       (st_gnt[1]),
    .st_rvalid    (st_rvalid[1]),
    .st_rdata     (st_rdata[63:32])
  );

  hbf_slice u_slice_2 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32]),
    .sym_valid    (west_valid[2]),
    .sym_ready    (slice_sym_ready[2]),
    .sym_first    (west_first[2]),
    .sym_slot     (west_slot[2]),
    .sym_data     (west_data[239:160]),
    .chain_valid  (slice_chain_valid[2]),
    .chain_first  (slice_chain_first[2]),
    .chain_sel    (slice_chain_sel[2]),
    .chain_data   (slice_chain_data[383:256]),
    .cfg_enable   (cfg_enable[2]),
    .cfg_shift    (cfg_shift[11:8]),
    .cfg_exercise (cfg_exercise),
    .st_req       (st_req[2]),
    .st_we        (st_we[2]),
    .st_addr      (st_addr[23:16]),
    .st_beat      (st_beat[14:10]),
    .st_wdata     (st_wdata[95:64]),
    .st_gnt       (st_gnt[2]),
    .st_rvalid    (st_rvalid[2]),
    .st_rdata     (st_rdata[95:64])
  );

  hbf_slice u_slice_3 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48]),
    .sym_valid    (west_valid[3]),
    .sym_ready    (slice_sym_ready[3]),
    .sym_first    (west_first[3]),
    .sym_slot     (west_slot[3]),
    .sym_data     (west_data[319:240]),
    .chain_valid  (slice_chain_valid[3]),
    .chain_first  (slice_chain_first[3]),
    .chain_sel    (slice_chain_sel[3]),
    .chain_data   (slice_chain_data[511:384]),
    .cfg_enable   (cfg_enable[3]),
    .cfg_shift    (cfg_shift[15:12]),
    .cfg_exercise (cfg_exercise),
    .st_req       (st_req[3]),
    .st_we        (st_we[3]),
    .st_addr      (st_addr[31:24]),
    .st_beat      (st_beat[19:15]),
    .st_wdata     (st_wdata[127:96]),
    .st_gnt       (st_gnt[3]),
    .st_rvalid    (st_rvalid[3]),
    .st_rdata     (st_rdata[127:96])
  );

  // INGEST
  hbf_ingest u_ingest (
    .clk_core      (clk_core),
    .rst_n         (ingest_rst_n),
    .scan_en       (scan_en),
    .chs_tvalid    (chs_tvalid),
    .chs_tready    (chs_tready),
    .chs_tdata     (chs_tdata),
    .chs_tlast     (chs_tlast),
    .st_req        (ingest_req),
    .st_addr       (ingest_addr),
    .st_beat       (ingest_beat),
    .st_wdata      (ingest_wdata),
    .st_gnt        (ingest_gnt),
    .rec_valid     (rec_valid),
    .rec_slice     (rec_slice),
    .rec_group     (rec_group),
    .load_valid    (load_valid),
    .load_slice    (load_slice),
    .load_group    (load_group),
    .beam_valid    (beam_valid),
    .beam_codebook (beam_codebook),
    .beam_pol      (beam_pol),
    .beam_index    (beam_index),
    .beam_data     (beam_data),
    .beam_ready    (beam_ready),
    .reg_valid     (reg_valid),
    .reg_addr      (reg_addr),
    .reg_data      (reg_data)
  );

  // STORE PORT ARBITERS
  hbf_store_arb u_arb_0 (
    .clk_core  (clk_core),
    .rst_n     (arb_rst_n[0]),
    .a_req     (ingest_req[0]),
    .a_we      (1'b1),
    .a_addr    (ingest_addr),
    .a_beat    (ingest_beat),
    .a_wdata   (ingest_wdata),
    .a_gnt     (ingest_gnt[0]),
    .a_rvalid  (unused_ingest_rvalid[0]),
    .b_req     (qr_req[0]),
    .b_we      (qr_we[0]),
    .b_addr    (qr_addr[7:0]),
    .b_beat    (qr_beat[4:0]),
    .b_wdata   (qr_wdata[31:0]),
    .b_gnt     (qr_gnt[0]),
    .b_rvalid  (qr_rvalid[0]),
    .rdata     (qr_rdata[31:0]),
    .st_req    (st_req[0]),
    .st_we     (st_we[0]),
    .st_addr   (st_addr[7:0]),
    .st_beat   (st_beat[4:0]),
    .st_wdata  (st_wdata[31:0]),
    .st_gnt    (st_gnt[0]),
    .st_rvalid (st_rvalid[0]),
    .st_rdata  (st_rdata[31:0])
  );

  hbf_store_arb u_arb_1 (
    .clk_core  (clk_core),
    .rst_n     (arb_rst_n[1]),
    .a_req     (ingest_req[1]),
    .a_we      (1'b1),
    .a_addr    (ingest_addr),
    .a_beat    (ingest_beat),
    .a_wdata   (ingest_wdata),
    .a_gnt     (ingest_gnt[1]),
    .a_rvalid  (unused_ingest_rvalid[1]),
    .b_req     (qr_req[1]),
    .b_we      (qr_we[1]),
    .b_addr    (qr_addr[15:8]),
    .b_beat    (qr_beat[9:5]),
    .b_wdata   (qr_wdata[63:32]),
    .b_gnt     (qr_gnt[1]),
    .b_rvalid  (qr_rvalid[1]),
    .rdata     (qr_rdata[63:32]),
    .st_req    (st_req[1]),
    .st_we     (st_we[1]),
    .st_addr   (st_addr[15:8]),
    .st_beat   (st_beat[9:5]),
    .st_wdata  (st_wdata[63:32]),
    .st_gnt    (st_gnt[1]),
    .st_rvalid (st_rvalid[1]),
    .st_rdata  (st_rdata[63:32])
  );

  hbf_store_arb u_arb_2 (
    .clk_core  (clk_core),
    .rst_n     (arb_rst_n[2]),
    .a_req     (ingest_req[2]),
    .a_we      (1'b1),
    .a_addr    (ingest_addr),
    .a_beat    (ingest_beat),
    .a_wdata   (ingest_wdata),
    .a_gnt     (ingest_gnt[2]),
    .a_rvalid  (unused_ingest_rvalid[2]),
    .b_req     (qr_req[2]),
    .b_we      (qr_we[2]),
    .b_addr    (qr_addr[23:16]),
    .b_beat    (qr_beat[14:10]),
    .b_wdata   (qr_wdata[95:64]),
    .b_gnt     (qr_gnt[2]),
    .b_rvalid  (qr_rvalid[2]),
    .rdata     (qr_rdata[95:64]),
    .st_req    (st_req[2]),
    .st_we     (st_we[2]),
    .st_addr   (st_addr[23:16]),
    .st_beat   (st_beat[14:10]),
    .st_wdata  (st_wdata[95:64]),
    .st_gnt    (st_gnt[2]),
    .st_rvalid (st_rvalid[2]),
    .st_rdata  (st_rdata[95:64])
  );

  hbf_store_arb u_arb_3 (
    .clk_core  (clk_core),
    .rst_n     (arb_rst_n[3]),
    .a_req     (ingest_req[3]),
    .a_we      (1'b1),
    .a_addr    (ingest_addr),
    .a_beat    (ingest_beat),
    .a_wdata   (ingest_wdata),
    .a_gnt     (ingest_gnt[3]),
    .a_rvalid  (unused_ingest_rvalid[3]),
    .b_req     (qr_req[3]),
    .b_we      (qr_we[3]),
    .b_addr    (qr_addr[31:24]),
    .b_beat    (qr_beat[19:15]),
    .b_wdata   (qr_wdata[127:96]),
    .b_gnt     (qr_gnt[3]),
    .b_rvalid  (qr_rvalid[3]),
    .rdata     (qr_rdata[127:96]),
    .st_req    (st_req[3]),
    .st_we     (st_we[3]),
    .st_addr   (st_addr[31:24]),
    .st_beat   (st_beat[19:15]),
    .st_wdata  (st_wdata[127:96]),
    .st_gnt    (st_gnt[3]),
    .st_rvalid (st_rvalid[3]),
    .st_rdata  (st_rdata[127:96])
  );

  // QR ENGINE
  hbf_qr u_qr (
    .clk_core   (clk_core),
    .rst_n      (qr_rst_n),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_slice  (rec_slice),
    .rec_group  (rec_group),
    .load_valid (load_valid),
    .load_slice (load_slice),
    .load_group (load_group),
    .qr_req     (qr_req),
    .qr_we      (qr_we),
    .qr_addr    (qr_addr),
    .qr_beat    (qr_beat),
    .qr_wdata   (qr_wdata),
    .qr_gnt     (qr_gnt),
    .qr_rvalid  (qr_rvalid),
    .qr_rdata   (qr_rdata)
  );

  // BEAM CONTROLLER
  hbf_beam u_beam (
    .clk_core       (clk_core),
    .rst_n          (beam_rst_n),
    .scan_en        (scan_en),
    .exercise       (cfg_exercise),
    .tmg_slot       (tmg_slot),
    .tmg_symbol     (tmg_symbol),
    .write_valid    (beam_valid),
    .write_codebook (beam_codebook),
    .write_pol      (beam_pol),
    .write_index    (beam_index),
    .write_data     (beam_data),
    .write_ready    (beam_ready),
    .cw_valid       (cw_valid),
    .cw_addr        (cw_addr),
    .cw_data        (cw_data)
  );

  // CONFIGURATION REGISTERS
  hbf_regs u_regs (
    .clk_core     (clk_core),
    .rst_n        (regs_rst_n),
    .reg_valid    (reg_valid),
    .reg_addr     (reg_addr),
    .reg_data     (reg_data),
    .cfg_enable   (cfg_enable),
    .cfg_shift    (cfg_shift),
    .cfg_exercise (cfg_exercise)
  );

endmodule
