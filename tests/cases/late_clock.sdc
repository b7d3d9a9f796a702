# A clock source 400 ps late, which takes every register past the 650 ps insertion limit.
set_clock_latency -source 400 [get_clocks clk_core]
