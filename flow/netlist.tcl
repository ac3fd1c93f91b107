source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/final.odb

# PHYSICAL-ONLY CELLS
# Fill cells and antenna diodes carry no logic and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: [lsort $physical]"

set netlist_path $build_dir/final.v
if {[info exists ::env(NETLIST_PATH)]} {
  set netlist_path [file normalize $::env(NETLIST_PATH)]
}
write_verilog -remove_cells $physical $netlist_path
