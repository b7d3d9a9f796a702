# BARRED CELLS
# The floorplan stage sizes cells before any of the flow's cells are barred.
set_dont_use $::env(DONT_USE_CELLS)
