source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan
set block [ord::get_db_block]

# FIND SRAMS BY MASTER
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set banks {}
foreach master $bank_masters {
  set banks [concat $banks [instances_of $master]]
}
set buffers [instances_of $capture_master]
if {[llength $banks] != 6} {
  error "expected 6 P banks of [join $bank_masters { or }], found [llength $banks]"
}

# Lane and parity come from the generate indices in the name. Sorting by name
# gives the same order (lane 0 parity 0 first) when they are missing.
proc bank_key {inst} {
  if {[regexp {g_lane\[(\d+)\].*g_parity\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> lane parity]} {
    return [list $lane $parity]
  }
  return {}
}
set ordered {}
foreach inst $banks {
  lappend ordered [list [bank_key $inst] $inst]
}
set banks {}
foreach entry [lsort -index 0 $ordered] {
  lappend banks [lindex $entry 1]
}

# STACKING
proc snap_row {y} {
  set y0 [outline core_y0]
  return [expr {$y0 + ceil(($y - $y0) / $::row_height - 1e-9) * $::row_height}]
}

# Pins face each other across the channel. A 64x64 bank is also turned end
# for end, which puts its data bits 0 to 47 at the east end, by the lane, and
# the 16 unused ones at the west.
proc place_pair {lower upper x y} {
  set height [microns [[$lower getMaster] getHeight]]
  set channel [dict get $::bank_channels [[$lower getMaster] getName]]
  set upper_y [snap_row [expr {$y + $height + $channel}]]
  set orients {MX R0}
  if {[[$lower getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set orients {R180 MY}
  }
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation [lindex $orients 0] -exact
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation [lindex $orients 1] -exact
  foreach inst [list $lower $upper] {
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $::macro_halo $::macro_halo]
  }
  return [expr {$upper_y + $height}]
}

# P BANK COLUMN
# One facing pair a lane, lane 0 at the bottom. The even bank is mirrored so that
# its pins face up into the channel, and the odd bank above it keeps its pins
# on the bottom edge facing down. Pair backs stand within each other's halo,
# so no rows lie between pairs, only in the channels.
set lower_band [expr {[outline notch_y] - [outline core_y0]}]
set x [outline core_x0]
set y [outline core_y0]
foreach lane {0 1 2} {
  set top [place_pair [lindex $banks [expr {2 * $lane}]] [lindex $banks [expr {2 * $lane + 1}]] $x $y]
  set y [snap_row [expr {$top + $pair_gap}]]
}
set column_top $top

# Minimum height of the lower band. Where the column is taller, its top pair
# stands in the upper band and the capture pair moves up with it.
set column [expr {$column_top - [outline core_y0]}]
if {$column + $macro_halo <= $lower_band} {
  puts [format "P column %.2f um fits the lower band of %.2f um" $column $lower_band]
} else {
  puts [format "P column %.2f um exceeds the lower band of %.2f um: top pair in the upper band" \
          $column $lower_band]
}

# CAPTURE PAIR
# A trial netlist can lack the capture buffers. The stage then goes on without
# them, and the floorplan check fails on the missing pair.
if {[llength $buffers] == 2} {
  set y [snap_row [expr {max($column_top + $pair_gap, [outline notch_y])}]]
  set capture_top [place_pair {*}$buffers $x $y]
  if {$capture_top + $macro_halo > [outline core_y1]} {
    error [format "capture pair ends at %.2f um, above the core top %.2f um less the halo" \
             $capture_top [outline core_y1]]
  }
} else {
  puts "WARNING: expected 2 $capture_master, found [llength $buffers]"
}

# ROWS AROUND MACROS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  puts [format "%-50s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage macros
