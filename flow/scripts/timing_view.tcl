# TIMING VIEW OF ONE CORNER
# One session a corner, because with several corners loaded every view took the slow corner's
# clock-to-output. The constraints are read with HBF_TIMING_VIEWS=1, without drivers at the inputs.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HBF_CORNER)
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# MACROS OF THE LEVEL
# The SRAMs have one view for every corner, a hardened block one of its own for each.
foreach lib $::env(HBF_MACRO_LIBS) {
  if {![file exists $lib]} {
    error "macro view $lib is missing"
  }
  read_liberty $lib
}
read_db $::env(HBF_ODB)

set ::clock_tree_built 1
read_sdc $::env(HBF_SDC)
read_spef $::env(HBF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(HBF_VIEW_NAME) -cell_name $::env(HBF_CELL) $::env(HBF_VIEW)
