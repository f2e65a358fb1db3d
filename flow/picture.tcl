set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach partition [split $::env(PARTITIONS)] {
  read_lef [file dirname $::env(RESULTS)]/$partition/views/$partition.lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 1200 $::env(IMAGE)
