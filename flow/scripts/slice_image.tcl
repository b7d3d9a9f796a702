# LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(HBF_DEF)

# Cells and pins only, with rows, tracks, the supply grid and signal wires hidden.
set resolution [expr {[info exists ::env(HBF_IMAGE_RESOLUTION)] ? $::env(HBF_IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {Nets/Clock true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(HBF_IMAGE)
