source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
read_db $build_dir/groute.odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "groute.odb holds no gcell grid"
}

# GCELL USAGE
# One line a gcell: its indices and corners, then capacity and usage on each
# routing layer, in the order of the first line.
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set grid_path $build_dir/groute_gcells.txt
if {[info exists ::env(GCELL_USAGE)]} {
  set grid_path $::env(GCELL_USAGE)
}
set out [open $grid_path w]
puts $out "# [join [lmap layer $layers {format %s:%s [$layer getName] [$layer getDirection]}]]"
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set line [list $i $j [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
    foreach layer $layers {
      lappend line [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
    }
    puts $out [join $line]
  }
}
close $out
puts "gcells: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] in $grid_path"
