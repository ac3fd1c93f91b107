read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "size [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]"
puts "class [$master getType]"
foreach terminal [$master getMTerms] {
  set layers {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      puts "shape [$terminal getName] $layer [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]"
    }
  }
  puts "pin [$terminal getName] [$terminal getSigType] [lsort -unique $layers]"
}
foreach box [$master getObstructions] {
  puts "obstruction [[$box getTechLayer] getName] [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]"
}
