# Clock arrival of the registers under each clock gate of the output stage
# and the lane groups, at one corner, on any stage's database with
# parasitics estimated from placement. The hold registers of the output
# stage are captured from the first-sum and lane capture registers, so
# their arrivals are printed side by side (runs/r11_route.rst).

set corner_name $::env(ARRIVAL_CORNER)
set ::corners [list [dict get {ss slow tt typical ff fast} $corner_name]]
set ::clock_tree_built 1
source flow/common.tcl

read_db $::env(ODB)
apply_settings
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_stats {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {![llength $values]} {
    error "no clock pins"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%5d registers, mean %7.1f ps, from %7.1f to %7.1f ps" [llength $values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set out [open $::env(ARRIVAL_REPORT) w]
puts $out "corner $corner_name, $::env(ODB), parasitics estimated from placement"
foreach {label pattern} {
  "group A hold registers" "u_grad_out.group_a*"
  "group B hold registers" "u_grad_out.group_b*"
  "first-sum registers" "u_grad_out.first_sum*"
  "lane capture, bits 0-255" "dhidden_write_data* 0"
  "lane capture, bits 256-511" "dhidden_write_data* 256"
} {
  lassign $pattern pattern low
  set cells [get_cells -quiet $pattern]
  if {$low ne ""} {
    set cells [lmap cell $cells {
      regexp {\[([0-9]+)\]} [get_full_name $cell] -> index
      expr {$index >= $low && $index < $low + 256 ? $cell : [continue]}
    }]
  }
  if {![llength $cells]} {
    error "$label: no cell matches $pattern"
  }
  set pins [get_pins -of_objects $cells -filter "name == CLK"]
  puts $out [format "%-24s %s" $label [arrival_stats $pins]]
}
close $out
