# Gopalganj-HBF slice partition, as the block implementation specification fixes it
kind = "block"
kit = "asap7"
cells = 93400                  # estimate 70,000 at C = 4; 1.5 x this is twice the estimate

[limits]
ir_drop_pct = 0.4              # the slice's share of 2.4% at virus power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                  # the targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 2.5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# OUTLINE
# Fixed at RTL freeze: 6,018 um2 of cells and 8,427 um2 of SRAM at placement, at 62% utilization and
# 1.3:1, give a die of 174.312 x 134.190 um (23,391 um2).
[[goal]]
figure = "die_area_um2"
max = 23400
