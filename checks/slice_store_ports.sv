// Store port of each slice, taken at its pins for the bench's flip_edge run.
module hbf_slice_store_ports (
  output logic [3:0] request,
  output logic [3:0] write,
  output logic [3:0] grant,
  output logic [7:0] address [4],
  output logic [4:0] beat [4]
);

  assign request = {hbf_tb.dut.u_slice_3.st_req, hbf_tb.dut.u_slice_2.st_req,
                    hbf_tb.dut.u_slice_1.st_req, hbf_tb.dut.u_slice_0.st_req};
  assign write = {hbf_tb.dut.u_slice_3.st_we, hbf_tb.dut.u_slice_2.st_we,
                  hbf_tb.dut.u_slice_1.st_we, hbf_tb.dut.u_slice_0.st_we};
  assign grant = {hbf_tb.dut.u_slice_3.st_gnt, hbf_tb.dut.u_slice_2.st_gnt,
                  hbf_tb.dut.u_slice_1.st_gnt, hbf_tb.dut.u_slice_0.st_gnt};
  assign address = '{hbf_tb.dut.u_slice_0.st_addr, hbf_tb.dut.u_slice_1.st_addr,
                     hbf_tb.dut.u_slice_2.st_addr, hbf_tb.dut.u_slice_3.st_addr};
  assign beat = '{hbf_tb.dut.u_slice_0.st_beat, hbf_tb.dut.u_slice_1.st_beat,
                  hbf_tb.dut.u_slice_2.st_beat, hbf_tb.dut.u_slice_3.st_beat};

endmodule

bind hbf_tb hbf_slice_store_ports slice_store_ports (
  .request (slice_st_req),
  .write   (slice_st_we),
  .grant   (slice_st_gnt),
  .address (slice_st_addr),
  .beat    (slice_st_beat)
);
