// Configuration registers, driven straight to the slices.
module hbf_regs
  import hbf_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // REGISTER WRITES
  input  logic        reg_valid,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_data,

  // CONFIGURATION
  output logic [3:0]  cfg_enable,      // one bit a slice
  output logic [15:0] cfg_shift,       // four bits a slice
  output logic        cfg_exercise
);

  // Writes to an address outside the table are dropped.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      cfg_shift <= '0;
      cfg_exercise <= 1'b0;
    end else if (reg_valid) begin
      case (reg_addr)
        REG_ENABLE: begin
          cfg_enable <= reg_data[3:0];
        end
        REG_SHIFT: begin
          cfg_shift <= reg_data;
        end
        REG_EXERCISE: begin
          cfg_exercise <= reg_data[0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
