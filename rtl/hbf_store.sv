// Store of the slice, owner of its six SRAMs and of the precoder bank state.
module hbf_store
  import hbf_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_exercise,

  // store port
  input  logic                 st_req,
  input  logic                 st_we,
  input  logic [ST_ADDR-1:0]   st_addr,
  input  logic [4:0]           st_beat,
  input  logic [ST_DATA-1:0]   st_wdata,
  output logic                 st_gnt,
  output logic                 st_rvalid,
  output logic [ST_DATA-1:0]   st_rdata,

  // coefficient fetch
  input  logic                 fetch_read,
  input  logic [6:0]           fetch_group,
  output logic                 fetch_return,
  output logic                 fetch_valid,
  output logic [WORD_BITS-1:0] fetch_data,
  output logic                 alt_load,
  output logic [WORD_BITS-1:0] staged,

  // control
  input  logic                 flip,
  input  logic                 store_hold,
  output logic                 pending_group0
);

  localparam int SRAMS = WORD_BITS / 128;
  localparam logic [7:0] BANK0_BASE = 8'(GROUPS);
  localparam logic [7:0] BANK1_BASE = 8'(2 * GROUPS);
  localparam logic [4:0] LAST_BEAT = 5'(ST_BEATS - 1);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,                                  // taking beats
    COMMIT,                                 // staged word waiting for the SRAMs
    READ,                                   // read waiting for the SRAMs
    LOAD,                                   // read data into the buffer
    SEND,                                   // beats out
    FINISH
  } state_t;

  state_t               state;
  state_t               state_next;
  logic                 req_q;
  logic                 we_q;
  logic [ST_ADDR-1:0]   addr_q;
  logic [4:0]           beat_q;
  logic [ST_DATA-1:0]   wdata_q;
  logic                 exercise_q;
  logic                 burst_region;
  logic [6:0]           burst_group;
  logic                 burst_known;        // group of the symbol
  logic [4:0]           send_count;
  logic                 read_keep;
  logic [GROUPS-1:0]    valid;
  logic [GROUPS-1:0]    active;
  logic [GROUPS-1:0]    pending;
  logic [127:0]         valid_table;        // indexed by any 7-bit group
  logic [127:0]         active_table;
  logic [127:0]         pending_table;
  logic [GROUPS-1:0]    flipped;
  logic [GROUPS-1:0]    written;
  logic                 access_free;
  logic                 commit;
  logic                 read_access;
  logic                 sram_write;
  logic                 sram_read;
  logic                 fetch_hit;
  logic                 write_bank;
  logic                 store_bank;
  logic [7:0]           fetch_addr;
  logic [7:0]           store_addr;
  logic                 sram_req;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic [WORD_BITS-1:0] sram_rdata;
  logic                 clk_buffer;
  logic                 buffer_enable;
  logic                 beat_in;
  logic [WORD_BITS-1:0] buffer;

  // PORT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      beat_q <= '0;
      wdata_q <= '0;
      exercise_q <= 1'b0;
    end else begin
      req_q <= st_req;
      we_q <= st_we;
      addr_q <= st_addr;
      beat_q <= st_beat;
      wdata_q <= st_wdata;
      exercise_q <= cfg_exercise;
    end
  end

  // BURST SEQUENCE
  assign beat_in = req_q && we_q && (state == IDLE || state == WRITE);
  assign access_free = ~fetch_read & ~store_hold;
  assign commit = state == COMMIT && access_free;
  assign read_access = state == READ && access_free;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (req_q && we_q) begin
          state_next = beat_q == LAST_BEAT ? COMMIT : WRITE;
        end else if (req_q) begin
          state_next = READ;
        end
      end
      WRITE: begin
        if (beat_in && beat_q == LAST_BEAT) begin
          state_next = COMMIT;
        end
      end
      COMMIT: begin
        if (access_free) begin
          state_next = IDLE;
        end
      end
      READ: begin
        if (access_free) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = SEND;
      end
      SEND: begin
        if (send_count == LAST_BEAT) begin
          state_next = FINISH;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      burst_region <= 1'b0;
      burst_group <= '0;
      burst_known <= 1'b0;
      send_count <= '0;
      read_keep <= 1'b0;
      st_gnt <= 1'b0;
      st_rvalid <= 1'b0;
      st_rdata <= '0;
    end else begin
      state <= state_next;
      if (state == IDLE && req_q) begin
        burst_region <= addr_q[7];
        burst_group <= addr_q[6:0];
        burst_known <= addr_q[6:0] < 7'(GROUPS);
      end
      if (read_access) begin
        read_keep <= burst_known && (!burst_region || valid_table[burst_group]);
      end
      send_count <= state == SEND ? send_count + 1'b1 : '0;
      st_gnt <= state_next == IDLE;
      st_rvalid <= state == SEND;
      st_rdata <= state == SEND ? buffer[ST_DATA-1:0] : '0;
    end
  end

  // BANK STATE
  // A commit in the cycle of a flip goes to the bank that is inactive after
  // the flip. That precoder counts for the next slot.
  assign valid_table = 128'(valid);
  assign active_table = 128'(active);
  assign pending_table = 128'(pending);
  assign write_bank = ~(active_table[burst_group] ^ (flip & pending_table[burst_group]));
  assign flipped = {GROUPS{flip}} & pending;
  assign written = GROUPS'(sram_write & burst_region) << burst_group;
  assign pending_group0 = pending[0];
  assign alt_load = sram_write && burst_region && burst_group == '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
      active <= '0;
      pending <= '0;
    end else begin
      valid <= valid | flipped;
      active <= active ^ flipped;
      pending <= (pending & ~flipped) | written;
    end
  end

  // SRAM ACCESS
  // The coefficient fetch always wins, and reads nothing for a group that has
  // no valid precoder.
  assign fetch_hit = fetch_read & valid_table[fetch_group];
  assign fetch_addr = (active_table[fetch_group] ? BANK1_BASE : BANK0_BASE) + 8'(fetch_group);
  assign store_bank = state == COMMIT ? write_bank : active_table[burst_group];
  assign store_addr = burst_region ? (store_bank ? BANK1_BASE : BANK0_BASE) + 8'(burst_group) : 8'(burst_group);
  assign sram_write = rst_n & commit & burst_known;
  assign sram_read = rst_n & read_access & burst_known;
  assign sram_req = fetch_hit | sram_write | sram_read;
  assign sram_we = sram_write;
  assign sram_addr = fetch_read ? fetch_addr : store_addr;

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    hbf_sram_256x128 u_sram (
      .clk_core (clk_core),
      .rst_n    (rst_n),
      .exercise (exercise_q),
      .req      (sram_req),
      .we       (sram_we),
      .addr     (sram_addr),
      .wdata    (buffer[128*s +: 128]),
      .rdata    (sram_rdata[128*s +: 128])
    );
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_return <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_return <= fetch_read;
      fetch_valid <= fetch_hit;
    end
  end

  assign fetch_data = sram_rdata;

  // BURST BUFFER
  // Write beats shift in at the top, read beats shift out at the bottom.
  assign buffer_enable = ~rst_n | beat_in | state == LOAD | state == SEND;

  hbf_clock_gate u_gate_buffer (
    .clk_in  (clk_core),
    .enable  (buffer_enable),
    .scan_en (scan_en),
    .clk_out (clk_buffer)
  );

  always_ff @(posedge clk_buffer) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (state == LOAD) begin
      buffer <= read_keep ? sram_rdata : '0;
    end else begin
      buffer <= {wdata_q, buffer[WORD_BITS-1:ST_DATA]};
    end
  end

  assign staged = buffer;

endmodule
