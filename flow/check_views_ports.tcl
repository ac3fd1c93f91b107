read_liberty $::env(LIBERTY)
read_liberty $::env(CELL_LIBERTY)
read_verilog $::env(WRAPPER)
link_design check_top

# BUDGETS
# Sign-off's port budgets, moved off their reference pins onto the clock ports.
source $::env(BUDGETS)

# WORST SLACK AT EACH PORT
# A path end lives only until the next search, so each is read at once.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths $way $port -path_delay $delay] 0]
    if {$path_end ne "" && [$path_end slack] < 1e29} {
      puts "slack $name $delay [format %.6f [expr {[$path_end slack] * 1e9}]]"
    }
  }
}
