source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
set image_def $build_dir/place.def
if {[info exists ::env(IMAGE_DEF)]} {
  set image_def $::env(IMAGE_DEF)
}
read_def $image_def
set image_path $build_dir/placed.png
if {[info exists ::env(IMAGE_PATH)]} {
  set image_path $::env(IMAGE_PATH)
}
set image_width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}
save_image -width $image_width $image_path
