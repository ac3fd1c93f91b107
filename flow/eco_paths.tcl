source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]

# CHANGED PATHS
# A routed folder (FLOW_BUILD_DIR) is timed from its own extraction at both
# corners. With ECO_PATHS_NETS, the endpoints are found as those of the worst
# setup paths through each listed net. With ECO_PATHS_ENDPOINTS, they are
# read from that file. Either way, each endpoint gets its setup slack at the
# slow corner and its hold slack at the fast corner.
set out [file normalize $::env(ECO_PATHS_OUT)]
set work [file dirname $out]

set ::clock_tree_built 1
load_corners final
set_propagated_clock [all_clocks]
foreach {corner scale} {slow 1.12 fast 0.88} {
  scale_spef $build_dir/final.spef $work/paths_$corner.spef $scale
  read_spef -corner $corner $work/paths_$corner.spef
  file delete $work/paths_$corner.spef
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

set endpoints {}
if {[info exists ::env(ECO_PATHS_NETS)] && $::env(ECO_PATHS_NETS) ne ""} {
  foreach name $::env(ECO_PATHS_NETS) {
    set nets [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $nets] == 0} {
      error "no net $name"
    }
    foreach path [find_timing_paths -through $nets -path_delay max -corner slow \
                    -group_path_count 64 -endpoint_path_count 1] {
      lappend endpoints [pin_name [get_property $path endpoint]]
    }
  }
} else {
  set file [open $::env(ECO_PATHS_ENDPOINTS)]
  set endpoints [split [string trim [read $file]] "\n"]
  close $file
}
set endpoints [lsort -unique $endpoints]
if {[llength $endpoints] == 0} {
  error "no endpoint found"
}

set file [open $out w]
foreach endpoint $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $endpoint]
  }
  if {[llength $pin] == 0} {
    error "no endpoint $endpoint"
  }
  set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  puts $file [format "%s %.3f %.3f" $endpoint [get_property $setup slack] [get_property $hold slack]]
}
close $file
puts "[llength $endpoints] endpoints written to $out"
