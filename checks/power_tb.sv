// Power window around the project testbench, ending the run when the window closes.
`timescale 1ns/1ps
module hbf_power_tb;

  hbf_tb bench ();

  longint window_from;
  longint window_to;

  initial begin
    if (!$value$plusargs("window_from=%d", window_from) || !$value$plusargs("window_to=%d", window_to)) begin
      $display("POWER FAIL no +window_from and +window_to");
      $finish;
    end
    wait (bench.cycle == window_from);
    $display("POWER WINDOW from cycle %0d at %0.3f ns", window_from, $realtime);
    wait (bench.cycle == window_to);
    $display("POWER WINDOW to cycle %0d at %0.3f ns, %0d bench errors", window_to, $realtime, bench.errors);
    if (bench.errors == 0) begin
      $display("POWER PASS");
    end else begin
      $display("POWER FAIL");
    end
    $finish;
  end

endmodule
