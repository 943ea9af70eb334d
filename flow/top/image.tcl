# Picture of the top's layout from its DEF: cells and blocks, and the signal
# and clock wires once routed

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_VIEWS)/gbs_partition.lef
read_def $::env(LAYOUT_DEF)

set wires [expr {[info exists ::env(IMAGE_WIRES)] ? "true" : "false"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
