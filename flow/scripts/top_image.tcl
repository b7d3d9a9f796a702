# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HBF_LEFS) {
  read_lef $lef
}
read_def $::env(HBF_DEF)

# PICTURE
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  # HBF_IMAGE_NETS names the kinds of net drawn, such as Clock for the clock tree alone.
  if {[info exists ::env(HBF_IMAGE_NETS)]} {
    gui::set_display_controls "Nets/*" visible false
    foreach kind $::env(HBF_IMAGE_NETS) {
      gui::set_display_controls "Nets/$kind" visible true
    }
  } else {
    gui::set_display_controls "Nets/*" visible true
  }
  set layers [expr {[info exists ::env(HBF_IMAGE_LAYERS)] ? $::env(HBF_IMAGE_LAYERS) : {M4 M5}}]
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set pixels [expr {[info exists ::env(HBF_IMAGE_PIXELS)] ? $::env(HBF_IMAGE_PIXELS) : 1200}]
  save_image -resolution [expr {$height / double($pixels)}] $::env(HBF_IMAGE)
}
gui::show draw false
