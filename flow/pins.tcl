source [file join [file dirname [info script]] settings.tcl]

load_stage macros

# DIE EDGES
set die_x [expr {[outline core_x1] + $core_margin_x}]
set die_y [expr {[outline core_y1] + $core_margin_y}]
set notch_x [expr {[outline notch_x] + $core_margin_x}]
set notch_y [expr {[outline notch_y] + $core_margin_y}]
set inset 0.36

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Ports go in order from (x, y), one step apart along the edge. Horizontal
# edges take pins on the vertical layer, vertical edges on the horizontal one.
# The location is the pin's centre, so (x, y) lies half a pin inside the die.
# Every location is given exactly, because moving a pin to the die boundary
# goes by the bounding box and would put notch pins on the outer edges.
proc spread_pins {names direction x y step} {
  foreach name $names {
    switch $direction {
      right {
        set layer $::vertical_pin_layer
        set location [list [on_track $x $::site_width] $y]
        set x [expr {$x + $step}]
      }
      up {
        set layer $::horizontal_pin_layer
        set location [list $x [on_track $y 0.42]]
        set y [expr {$y + $step}]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location
  }
}

# NOTCH EDGES
# Clock, reset and the branch-loss strobe sit at the inner corner, close to the
# centre of the L. Branch 0 samples run up the west-facing notch edge towards
# u_eq0, branch 1 samples east along the north-facing edge towards u_eq1.
set corner_ports [port_names {clk loss_strobe loss_branch smp_valid smp_pilot}]
set branch0 [port_names {smp0_i* smp0_q*}]
set branch1 [port_names {rst_n smp1_i* smp1_q*}]
# The router takes the notch for an obstruction, so these pins stand one
# spacing inside the notch edges.
set notch_inset [expr {$inset + $notch_pin_clearance}]
spread_pins [concat $corner_ports $branch0] up [expr {$notch_x - $notch_inset}] [expr {$notch_y + $notch_pin_offset}] $pin_pitch
spread_pins $branch1 right [expr {$notch_x + $notch_pin_offset}] [expr {$notch_y - $notch_inset}] $pin_pitch

# SOUTH EDGE
# Symbols leave under the east half of the L, towards carrier recovery.
set symbols [port_names {sym_valid sym_branch sym_fade sym_i* sym_q*}]
set width [expr {($die_x / 2.0) / ([llength $symbols] + 1)}]
spread_pins $symbols right [expr {$die_x / 2.0 + $width}] $inset $width

# WEST EDGE
# Configuration, interrupt and test ports on the west edge of the upper band,
# above the capture buffers where u_axi and u_csr are placed.
set west [port_names {aclk aresetn axi_* irq scan_*}]
set span [expr {$die_y - $notch_y}]
set step [expr {$span / ([llength $west] + 1)}]
spread_pins $west up $inset [expr {$notch_y + $step}] $step

# UNPLACED PORTS
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a side: $missing"
}

save_stage pins
