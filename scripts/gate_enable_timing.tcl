# Slack of every clock gate's enable: the gating check at the gate's enable
# pin, and the worst path into the register that drives it, with its start

set corner_name $::env(GATE_CORNER)
set ::corners [list [dict get {ss slow tt typical ff fast} $corner_name]]
# The port budgets count from the register nearest the mean clock arrival
# only once the tree is built; without this the inputs were timed from an
# ideal clock edge, and paths from loss_ready and hidden_tvalid read about
# 150 to 210 ps short of hold at FF on r11.
set ::clock_tree_built 1
source flow/common.tcl
set delay [dict get {ss max tt max ff min} $corner_name]

read_db $::env(ODB)
apply_settings
read_spef $::env(SPEF)
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Worst slack at a pin and the start of that path
proc worst_to {pin} {
  set paths [find_timing_paths -path_delay $::delay -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

# The cell that drives a gate's enable, through buffers and inverters
proc enable_driver {pin} {
  for {set hop 0} {$hop < 6} {incr hop} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $pin]: [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $cell $master]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  error "[get_full_name $pin]: more than six buffers before the gate"
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  error "no clock gate in $::env(ODB)"
}

set out [open $::env(GATE_REPORT) w]
puts $out "corner $corner_name, [string map {max setup min hold} $delay], ps"
puts $out [format "%-52s %8s  %-52s %-52s %8s  %s" gate gating "gating path from" "enable driven by" "to D" "D path from"]
set count 0
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set gating [worst_to $enable]
  if {$gating eq ""} {
    error "$name: no timed path to its enable pin"
  }
  lassign $gating gating_slack gating_start
  lassign [enable_driver $enable] driver master
  set into_slack "-"
  set into_start "-"
  if {[regexp {^(DFF|SDF)} $master]} {
    set into [worst_to [get_pins -of_objects $driver -filter "direction == input && name == D"]]
    if {$into eq ""} {
      error "[get_full_name $driver]: no timed path to its D pin"
    }
    lassign $into into_slack into_start
  }
  puts $out [format "%-52s %8s  %-52s %-52s %8s  %s" $name $gating_slack $gating_start \
    "[get_full_name $driver] ($master)" $into_slack $into_start]
  incr count
}
puts $out "$count clock gates"
close $out
