// Coefficient registers of the apply columns and the requests that fill them.
module hbf_coef
  import hbf_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // requests from the control
  input  logic                 fetch_start,
  input  logic [6:0]           fetch_group,
  input  logic                 advance,
  input  logic                 use_alt,

  // store
  output logic                 fetch_read,
  output logic [6:0]           read_group,
  input  logic                 fetch_return,
  input  logic                 fetch_valid,
  input  logic [WORD_BITS-1:0] fetch_data,
  input  logic                 alt_load,
  input  logic [WORD_BITS-1:0] staged,

  // apply columns
  output logic [WORD_BITS-1:0] coef_cur,
  output logic [COLUMNS*LAYERS*ELEMENT_BITS-1:0] coef_alt     // chains of phase 0
);

  logic                 clk_next;
  logic                 clk_cur;
  logic                 clk_alt;
  logic                 next_enable;
  logic                 cur_enable;
  logic                 alt_enable;
  logic [WORD_BITS-1:0] coef_next;
  logic [WORD_BITS-1:0] alt_word;

  // READ REQUEST
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      read_group <= '0;
    end else begin
      fetch_read <= fetch_start;
      read_group <= fetch_group;
    end
  end

  // CLOCK GATES
  assign next_enable = ~rst_n | fetch_return;
  assign cur_enable = ~rst_n | advance | use_alt;
  assign alt_enable = ~rst_n | alt_load;

  hbf_clock_gate u_gate_next (
    .clk_in  (clk_core),
    .enable  (next_enable),
    .scan_en (scan_en),
    .clk_out (clk_next)
  );

  hbf_clock_gate u_gate_cur (
    .clk_in  (clk_core),
    .enable  (cur_enable),
    .scan_en (scan_en),
    .clk_out (clk_cur)
  );

  hbf_clock_gate u_gate_alt (
    .clk_in  (clk_core),
    .enable  (alt_enable),
    .scan_en (scan_en),
    .clk_out (clk_alt)
  );

  // NEXT GROUP
  // A group without a valid precoder is not read, and loads zeros.
  always_ff @(posedge clk_next) begin
    if (!rst_n) begin
      coef_next <= '0;
    end else if (fetch_valid) begin
      coef_next <= fetch_data;
    end else begin
      coef_next <= '0;
    end
  end

  // CURRENT GROUP
  always_ff @(posedge clk_cur) begin
    if (!rst_n) begin
      coef_cur <= '0;
    end else if (use_alt) begin
      coef_cur <= alt_word;
    end else begin
      coef_cur <= coef_next;
    end
  end

  // GROUP 0 OF THE NEXT SLOT
  // Every group 0 precoder is copied here as it is written. While group 0 is
  // pending this copy equals its inactive bank, and the prefetch of group 0
  // needs no second read.
  always_ff @(posedge clk_alt) begin
    if (!rst_n) begin
      alt_word <= '0;
    end else begin
      alt_word <= staged;
    end
  end

  assign coef_alt = alt_word[COLUMNS*LAYERS*ELEMENT_BITS-1:0];

endmodule
