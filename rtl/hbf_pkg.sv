// Shared sizes and field positions of the precoder.
package hbf_pkg;

  // SIZING
  localparam int COLUMNS = 4;                  // apply columns per slice, 2 or 4
  localparam int PHASES = 8 / COLUMNS;         // cycles per resource element

  // CARRIER
  localparam int CHAINS = 8;
  localparam int LAYERS = 4;
  localparam int SLICES = 4;
  localparam int GROUPS = 33 * COLUMNS / 2;    // groups of four PRBs a symbol
  localparam int RES_PER_GROUP = 48;
  localparam int RES_PER_SYMBOL = GROUPS * RES_PER_GROUP;

  // SAMPLE FORMATS
  localparam int SYM_BITS = 10;                // layer symbol I and Q
  localparam int COEF_BITS = 12;               // precoder coefficient I and Q
  localparam int CHAN_BITS = 12;               // channel record I and Q
  localparam int OUT_BITS = 16;                // chain sample I and Q
  localparam int SYM_WORD = 2 * SYM_BITS * LAYERS;        // 80 bits a slice
  localparam int CHAIN_WORD = 2 * OUT_BITS * 4;           // 128 bits a beat
  localparam int ELEMENT_BITS = 24;
  localparam int WORD_BITS = CHAINS * LAYERS * ELEMENT_BITS;   // 768

  // STORE PORT
  localparam int ST_DATA = 32;
  localparam int ST_BEATS = WORD_BITS / ST_DATA;          // 24
  localparam int ST_ADDR = 8;

  // STREAM PACKET TYPES
  localparam logic [3:0] PKT_RECORD = 4'd1;
  localparam logic [3:0] PKT_PRECODER = 4'd2;
  localparam logic [3:0] PKT_CODEBOOK = 4'd3;
  localparam logic [3:0] PKT_SCHEDULE = 4'd4;
  localparam logic [3:0] PKT_REGISTER = 4'd5;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ENABLE = 8'h00;
  localparam logic [7:0] REG_SHIFT = 8'h01;
  localparam logic [7:0] REG_EXERCISE = 8'h02;

  // BEAM CONTROLLER
  localparam int BEAMS = 256;
  localparam int SCHEDULE_ENTRIES = 14;
  localparam int CW_BEATS = 8;
  localparam int CW_DATA = 64;

  // RESET
  localparam int RESET_MIN_CYCLES = 16;

  // SCAN
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_PORTS = SLICES * SLICE_CHAINS + TOP_CHAINS;   // 72

endpackage
