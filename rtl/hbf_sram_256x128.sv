// Store SRAM, 256 words of 128 bits, with exercise reads in idle cycles.
module hbf_sram_256x128 (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         exercise,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata           // valid in the cycle after a read
);

  logic [7:0] exercise_addr;
  logic       exercise_read;

  // EXERCISE ADDRESS
  assign exercise_read = exercise & ~req;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      exercise_addr <= '0;
    end else if (exercise_read) begin
      exercise_addr <= exercise_addr + 8'd1;
    end
  end

  // MACRO
  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (req ? addr : exercise_addr),
    .we_in   (req & we),
    .wd_in   (wdata),
    .clk     (clk_core),
    .ce_in   (req | exercise_read)
  );

endmodule
