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

# The longer side gets 800 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {round(800.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width $::env(IMAGE)
