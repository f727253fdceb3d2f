# Clock split on the routed database
#
# A clock pin over the slew aim at TT hangs at the far end of a long wire,
# not on a weak driver: in r8 three gradient drain registers sat 58 um from
# their BUFx12 (71 ps at the pins, 23 ps at the driver), and eight lane
# group B registers 43 um from theirs (63 ps, 18 ps at the driver). A
# faster flavour of the driver took the first from 71.2 to 69.8 ps only.
# Each such group of clock pins gets a buffer of the driver's kind beside
# it, fed from the old net, and both nets are routed again. The timing ECO
# after this stage repairs what the extra buffer costs the data paths.

set ::corners {typical}
set ::clock_tree_built 1
source flow/common.tcl

read_db $build/drt.odb
apply_settings
apply_layer_settings
read_spef $build/drt.spef
read_constraints $func_sdc
source flow/route_eco.tcl
source scripts/port_registers.tcl

# The clock slew limit at TT is 60 ps. A pin of the same net within
# cluster_um of the group's centre goes with it.
set slew_aim 57.0
set cluster_um 15.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open [report_file clock_split.txt] w]

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc db_iterm {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
}

# Clock pins of registers over the aim, by net
report_worst_slack -max
set over [dict create]
set register_clock [dict create]
foreach inst [get_cells *] {
  set clock [clock_port $inst]
  if {$clock eq "" || [get_property [get_lib_cells -of_objects $inst] is_memory]} continue
  set pin [$inst find_pin $clock]
  if {[$pin net] eq "NULL"} continue
  set iterm [db_iterm $pin]
  dict set register_clock $iterm 1
  set slew [clock_pin_slew $pin]
  if {$slew > $slew_aim} {
    dict lappend over [[$iterm getNet] getName] [list $iterm $slew [get_full_name $pin]]
  }
}
puts $out "[dict size $over] clock nets with pins over $slew_aim ps at TT"

# The global router follows the edits from here on.
if {[dict size $over]} {
  global_route -start_incremental
}
set new_nets {}
set changed {}
set index 0
dict for {net_name pins} $over {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "clock_split: $net_name has no driver in the database"
  }
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  # The group: the pins over the aim, and the net's other register clock
  # pins near their centre
  set xs {}
  set ys {}
  foreach entry $pins {
    lassign [iterm_xy [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set group [lmap entry $pins {lindex $entry 0}]
  foreach iterm [$net getITerms] {
    if {![dict exists $register_clock $iterm] || [lsearch -exact $group $iterm] >= 0} continue
    lassign [iterm_xy $iterm] x y
    if {abs($x - $cx) + abs($y - $cy) <= $cluster_um} {
      lappend group $iterm
    }
  }
  set name clock_split_$index
  set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  lappend new_nets $net $new_net
  set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
  puts $out [format "  %s (%s %s): %d pins over the aim, worst %.1f ps; %d pins to %s at (%.1f, %.1f) um" \
    $net_name [$driver_inst getName] [[$driver_inst getMaster] getName] [llength $pins] $worst \
    [llength $group] $name $cx $cy]
  incr index
}

if {![llength $changed]} {
  puts $out "no clock pin over the aim: nothing split, nothing routed"
  close $out
  puts [exec cat [report_file clock_split.txt]]
  save_checkpoint clock_split
  exit
}

# Only the new buffers move in legalization.
legalize_changed $changed
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts $out [format "  %s legalized at (%.2f, %.2f) um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The old and new nets are routed again.
foreach net $new_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [report_file clock_split_congestion.rpt]
route_eco clock_split
if {![design_is_routed]} {
  error "nets are left unrouted after the clock split"
}

estimate_parasitics -global_routing
set after 0.0
foreach inst [get_cells *] {
  set clock [clock_port $inst]
  if {$clock eq "" || [get_property [get_lib_cells -of_objects $inst] is_memory]} continue
  set pin [$inst find_pin $clock]
  if {[$pin net] ne "NULL"} {
    set after [expr {max($after, [clock_pin_slew $pin])}]
  }
}
puts $out [format "worst register clock pin slew after routing: %.1f ps at TT (routing estimate; the extraction follows)" $after]
close $out
puts [exec cat [report_file clock_split.txt]]

connect_supplies
save_checkpoint clock_split
