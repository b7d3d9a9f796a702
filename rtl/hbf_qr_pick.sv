// Search for the next fresh group of a slice, from the group after the one served last.
module hbf_qr_pick
  import hbf_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic [GROUPS-1:0] fresh,
  input  logic              arrive,            // a record for arrive_group comes in
  input  logic [6:0]        arrive_group,
  input  logic              serve,             // served_group was taken in the cycle before
  input  logic [6:0]        served_group,
  output logic              found,
  output logic [6:0]        group
);

  // The search steps one group a cycle and stops on a fresh one. A record that arrives for a
  // group the search has already passed, in the order from the last served, moves it back there.

  logic [6:0] last;
  logic [6:0] start;
  logic [6:0] step;
  logic [6:0] arrive_distance;
  logic [6:0] group_distance;
  logic [127:0] fresh_padded;                  // padded to a power of two for the group select

  function automatic logic [6:0] following(input logic [6:0] value);
    return value == 7'(GROUPS - 1) ? 7'd0 : value + 7'd1;
  endfunction

  function automatic logic [6:0] distance(input logic [6:0] value, input logic [6:0] origin);
    return value >= origin ? value - origin : value + 7'(GROUPS) - origin;
  endfunction

  assign fresh_padded = 128'(fresh);
  assign found = fresh_padded[group];
  assign start = following(last);
  assign step = following(group);
  assign arrive_distance = distance(arrive_group, start);
  assign group_distance = distance(group, start);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last <= 7'(GROUPS - 1);
      group <= '0;
    end else if (serve) begin
      last <= served_group;
      if (group == served_group) begin
        group <= step;
      end
    end else if (arrive && arrive_group < 7'(GROUPS) && arrive_distance < group_distance) begin
      group <= arrive_group;
    end else if (!found && |fresh) begin
      group <= step;
    end
  end

endmodule
