# START DATABASE OF THE TOP'S FROZEN CHECK
# Sign-off's frozen check compares the ECO'd top with release 1.1's routed top. Its reader takes the
# open OpenROAD's database, not the newer schema of the flow's own .odb, and it refuses a start DEF
# whose text equals the final DEF, which is the case at the top: the ECO leaves the top's database
# as it was. This script reads release 1.1's final top DEF, with the LEFs that sign-off reads for
# the top, into the open OpenROAD and writes its database. Nothing is changed on the way.
# HBF_START_DEF names the DEF, HBF_SLICE_LEF the slice's abstract and HBF_START_ODB the output.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list \
  $platform/asap7_tech_1x_201209.lef \
  $platform/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $platform/fakeram7_256x256.lef \
  $platform/fakeram_256x128.lef \
  $::env(HBF_SLICE_LEF)]
foreach lef $lefs {
  if {![file exists $lef]} {
    error "LEF $lef is missing"
  }
  read_lef $lef
}
read_def $::env(HBF_START_DEF)

# The database must hold the whole top: every instance placed and every net of the DEF
set block [ord::get_db_block]
if {[$block getName] ne "hbf_top"} {
  error "the start DEF is of [$block getName], not hbf_top"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances of the start are not placed"
}
puts "start: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(HBF_START_ODB)
