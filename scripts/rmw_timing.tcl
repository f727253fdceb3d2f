# Setup of the dHidden read-modify-write paths with their common-path credit
#
# In each lane group the dHidden word read from the macro is loaded into the
# old-word register, added to the products in the lane adders, and written
# back. The adders' operand select (use_feedback, on the region clock) and
# the old-word register (on the lane clock) launch into the adders' first
# stage (lane clock); the capture registers launch into the macros' write
# pins. Each launch and capture clock share the branch down to the lane
# group's gates, and the credit that OpenSTA gives for that common path
# (clock reconvergence pessimism removal) is printed beside each slack.
# The specification's section Power plan keeps the region, lane and dHidden
# macro gates on one branch so that this credit stays.

set corner_name $::env(RMW_CORNER)
set ::corners [list [dict get {ss slow tt typical ff fast} $corner_name]]
source flow/common.tcl

read_db $::env(ODB)
apply_settings
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_constraints $func_sdc
set_propagated_clock [all_clocks]

proc cells_like {pattern} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "no cell matches $pattern"
  }
  return $cells
}

# Worst setup path between two sets of pins, with the credit read from the
# expanded report. A missing path or a missing credit line stops the report.
proc worst_with_credit {label from_pins to_pins} {
  set paths [find_timing_paths -path_delay max -from $from_pins -to $to_pins -group_path_count 1]
  if {![llength $paths]} {
    error "$label: no timed path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  sta::redirect_string_begin
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  puts $::paths_out "== $label\n$text"
  # The expanded report prints the credit as an increment before its total:
  # "  19.32 1377.78   clock reconvergence pessimism"
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $text -> credit]} {
    error "$label: no common-path credit line in the expanded report"
  }
  return [list $label [format %.2f $slack] $credit $start $end]
}


set paths_out [open $::env(RMW_REPORT).paths w]
set rows {}
foreach group {a b} {
  set prefix u_lane_group_$group
  set adder_d [get_pins -of_objects [cells_like "$prefix.g_lane*u_add*"] -filter "direction == input && name == D"]
  set select_q [get_pins -of_objects [cells_like "$prefix.use_feedback*"] -filter "direction == output"]
  # Synthesis names the old-word and capture registers after the top-level
  # nets that they drive (drain_word, dhidden_write_data) for both groups
  # together; the paths themselves pick out each group's half.
  set old_q [get_pins -of_objects [cells_like "drain_word*"] -filter "direction == output"]
  set capture_q [get_pins -of_objects [cells_like "dhidden_write_data*"] -filter "direction == output"]
  lappend rows [worst_with_credit "group $group: operand select to adder" $select_q $adder_d]
  lappend rows [worst_with_credit "group $group: old word to adder" $old_q $adder_d]
  set macros {}
  foreach index [dict get {a {0 1} b {2 3}} $group] {
    lappend macros [cells_like "u_dhidden_buf$index.u_macro"]
  }
  set macro_in [get_pins -of_objects $macros -filter "direction == input"]
  set macro_out [get_pins -of_objects $macros -filter "direction == output"]
  lappend rows [worst_with_credit "group $group: macro read to old word" $macro_out \
    [get_pins -of_objects [cells_like "drain_word*"] -filter "direction == input && name == D"]]
  lappend rows [worst_with_credit "group $group: capture to macro write" $capture_q $macro_in]
}

set out [open $::env(RMW_REPORT) w]
puts $out "corner $corner_name, setup, ps, parasitics $parasitics"
puts $out [format "%-40s %8s %8s  %-60s %s" path slack credit from to]
foreach row $rows {
  lassign $row label slack credit start end
  puts $out [format "%-40s %8s %8s  %-60s %s" $label $slack $credit $start $end]
}
puts $out "[llength $rows] paths"
close $out
close $paths_out
