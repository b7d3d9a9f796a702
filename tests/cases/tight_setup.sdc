# Half the period of extra setup uncertainty, which no path of the block can meet.
set_clock_uncertainty -setup 400 [get_clocks clk_core]
