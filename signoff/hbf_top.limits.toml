# Gopalganj-HBF top level, as the block implementation specification fixes it
kind = "block"
kit = "asap7"
cells = 42700                  # estimate 32,000; 1.5 x this is twice the estimate

[limits]
ir_drop_pct = 2.0              # 3% at 1.25 x virus power is 2.4% at virus power, 0.4% of it inside a slice

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
corner = "SS"                  # the targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram7_256x256 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138             # 1,228.8 MHz
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on the same pin
uncertainty_ns = [0.008, 0.024]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "sym_*"                 # layer symbols, west
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chain_*"               # chain samples, east
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chs_*"                 # channel stream, north
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cw_*"                  # codeword writes, north
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # every other port, at the tightest stated budget
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT, from the sustained run
[[goal]]
figure = "bench_symbol_cycles"       # 3,168 REs at 8/C cycles with C = 4
max = 6336

[[goal]]
figure = "bench_qr_group_cycles"     # 264 groups in a 153,600-cycle slot
max = 581

[[goal]]
figure = "bench_apply_latency_cycles"
max = 10

# OUTLINE
# Fixed at RTL freeze: two rows of slices of 174.312 x 134.190 um, a 12 um channel between the rows,
# an 8 um ring, at 1.6:1, give a die of 474.336 x 296.460 um (140,622 um2).
[[goal]]
figure = "die_area_um2"
max = 140700
