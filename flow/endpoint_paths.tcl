source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]

# WORST PATH OF EACH ENDPOINT GROUP
# The routed stage is timed at the slow corner from its own extraction, scaled
# as in the clock report, and the full path to each listed endpoint pin
# (ENDPOINTS, one pin a line) goes to PATHS for scripts/endpoint_table.py.
set ::clock_tree_built 1
load_corners final
set_propagated_clock [all_clocks]
set scaled [file normalize $::env(PATHS)].slow.spef
scale_spef $build_dir/final.spef $scaled 1.12
read_spef -corner slow $scaled
file delete $scaled

set in [open $::env(ENDPOINTS) r]
set pins [split [string trim [read $in]] "\n"]
close $in
set paths [file normalize $::env(PATHS)]
close [open $paths w]
foreach pin $pins {
  set out [open $paths a]
  puts $out "ENDPOINT $pin"
  close $out
  report_checks -to [get_pins $pin] -path_delay max -corner slow \
    -fields {input_pins fanout cap} -digits 3 -format full_clock_expanded >> $paths
}
puts "paths written: [llength $pins]"
