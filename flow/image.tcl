source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/place.def
save_image -width 1600 $build_dir/placed.png
