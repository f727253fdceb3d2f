# Timing ECO on the routed database: repair on extracted parasitics, then
# route only the nets that changed
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
# The clock ECO's database, whose wires are the router's
load_checkpoint clock_eco

set block [ord::get_db_block]

# Lib cells of the same function and flavour as a cell, by drive strength
# (BUFx2_ASAP7_75t_R: BUFx3, BUFx4, BUFx4f, ...), without the kit's
# fractional sizes that the flow does not use
proc stronger_masters {master} {
  if {![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive fast flavour]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells */${base}x*_$flavour] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base]x(\\d+)(f?)_$flavour\$" $name -> other other_fast] && $other > $drive} {
      lappend found [list $other $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Up to rounds times, the driver of each pin over its slew limit takes the
# next drive strength of its kind.
proc upsize_slew_drivers {rounds report} {
  set out [open $report w]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_violators]
    puts $out "round $round: [llength $pins] pins over their slew limit"
    if {![llength $pins]} {
      break
    }
    set drivers {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "the slew report names $name, which is no pin"
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      }
      if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    foreach inst [dict keys $drivers] {
      set master [get_name [get_lib_cells -of_objects [get_cells $inst]]]
      set stronger [lindex [stronger_masters $master] 0]
      if {$stronger eq ""} {
        puts $out "  $inst ($master): no stronger cell"
        continue
      }
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$stronger] 0]
      puts $out "  $inst: $master -> $stronger"
    }
  }
  puts $out "after: [llength [slew_violators]] pins over their slew limit"
  close $out
}

# Changed cells that abut an unchanged cell on their row
proc abutting_changed {changed} {
  set is_changed [dict create]
  foreach inst $changed {
    dict set is_changed [$inst getName] 1
  }
  set edges [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [dict exists $is_changed [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict set edges [list [$box yMin] [$box xMin]] 1
    dict set edges [list [$box yMin] [$box xMax]] 1
  }
  set found {}
  foreach inst $changed {
    set box [$inst getBBox]
    if {[dict exists $edges [list [$box yMin] [$box xMin]]] || [dict exists $edges [list [$box yMin] [$box xMax]]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

foreach corner $::corners {
  read_spef -corner $corner $build/clock_split.spef
}
source flow/vt_swap.tcl
source flow/shift_hold.tcl
source flow/route_eco.tcl

set timing [report_file eco_timing.txt]
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing

# A cell that only carries shift data from a port: its outputs reach only
# SI pins, through buffers at most
proc shift_only_cell {inst {depth 0}} {
  if {$depth > 20} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[[$load getMTerm] getName] eq "SI"} continue
      if {![string match BUF* [[$cell getMaster] getName]] || ![shift_only_cell $cell [expr {$depth + 1}]]} {
        return 0
      }
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# Classes still open: setup and hold in func at SS and FF, slew with the
# scan ports free, and hold in shift
proc eco_open_classes {} {
  set open {}
  if {[llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1]]} {
    lappend open setup
  }
  if {[llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1]]} {
    lappend open hold
  }
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
  if {[llength [slew_violators]]} {
    lappend open slew
  }
  read_constraints $::func_sdc
  use_shift_constraints
  if {[llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1]]} {
    lappend open shift_hold
  }
  read_constraints $::func_sdc
  return $open
}

# First, flavour swaps, which change no wire: setup by faster cells on the
# failing paths, slew by faster drivers, hold by slower cells that keep
# 5 ps of setup, in func and then in shift behind the ports.
set vt_report [report_file eco_vt.txt]
set vt_out [open $vt_report w]
puts $vt_out "before: open [eco_open_classes]"
flush $vt_out
set vt_swaps [vt_repair_setup 1.0 20 $vt_out]
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
incr vt_swaps [vt_repair_slew 3 $vt_out]
read_constraints $func_sdc
incr vt_swaps [vt_repair_hold 1.0 5.0 20 $vt_out]
use_shift_constraints
incr vt_swaps [vt_repair_hold 1.0 5.0 12 $vt_out shift_only_cell]
read_constraints $func_sdc
set still_open [eco_open_classes]
puts $vt_out "after $vt_swaps swaps: open $still_open"
close $vt_out
puts [exec cat $vt_report]
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing

if {![llength $still_open]} {
  # No wire changes: the routed database stands with the new masters.
  puts "ECO: met by $vt_swaps flavour swaps, no routing"
  report_check_types -max_slew -max_capacitance -violators >> $timing
  puts [exec cat $timing]
  connect_supplies
  save_checkpoint eco
  exit
}

# Then cells are added and resized, and their nets routed again.
# Cells and their masters before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Only the classes that the swaps left open are repaired. Setup is mended
# by sizing and Vt swaps alone. Rebuffering builds its trees from global
# routes, which a routed database loaded from disk lacks (RSZ-0074 on r3).
# The global router must follow the edits: without it, repair_timing's
# first flavour swap stopped the session in the router's callback (r10).
# With it, a swap destroys the wires of the cell's nets (r10: three nets
# left open in the GDS), so such nets are routed below.
global_route -start_incremental
if {"setup" in $still_open} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_utilization 78
}
if {"hold" in $still_open} {
  repair_timing -hold -hold_margin 3 -max_utilization 80 -max_buffer_percent 20
}

# Slew: each pin over its limit gets a stronger driver. repair_design would
# rebuffer from global routes, which the routed database lacks, and r6's
# misses were x1 drivers on routed nets longer than their global routes.
# The scan ports' case analysis is lifted, as at global route.
if {"slew" in $still_open} {
  set slew_report [report_file eco_slew.txt]
  file delete $slew_report
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
  upsize_slew_drivers 3 $slew_report
  read_constraints $func_sdc
}

# Hold in scan shift behind scan_in and the reset ports, on the extracted
# parasitics of the rest (the new nets are unannotated). A shift hold miss
# that starts elsewhere is not repaired here (r9) and stays open.
if {"shift_hold" in $still_open} {
  set shift_report [report_file eco_shift_hold.txt]
  file delete $shift_report
  repair_shift_port_hold 3 $shift_report 12 BUFx2_ASAP7_75t_R {}
}

# Unchanged cells stay where they are, so that only new and resized cells
# move in legalization. In r6, the router then stopped with DRT-1231 (no
# access point) on the SE pin of a flop that the ECO had not touched. The
# router computes pin access again for the cells beside a change, so changed
# cells are kept a site clear of their neighbours on both sides: no
# unchanged pin then gets a new neighbour's shapes within a site of it. That
# did not prevent it: on r7, with no changed cell abutting an unchanged one,
# the router stopped in its third pass with DRT-1231 on the SI pins of two
# untouched flops, and route_eco below routed again; that route started
# over the whole die and stayed at 1,069 violations after 64 passes.
# A cell that repair_timing gave another flavour of the same footprint
# keeps its place and its wires (on r10 its one setup move was such a swap,
# which sent the whole die to the router); only new cells and cells of
# another size count as changed.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $master} {
    if {[same_footprint [dict get $before $name] $master]} {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
puts "ECO: repair gave $swapped cells another flavour of the same footprint"
if {![llength $changed] && [design_is_routed]} {
  puts "ECO: no cell added or resized and every net keeps its wires: no routing"
  report_worst_slack -max >> $timing
  report_worst_slack -min >> $timing
  report_tns >> $timing
  puts [exec cat $timing]
  connect_supplies
  save_checkpoint eco
  exit
}
legalize_changed $changed
set crowded [abutting_changed $changed]
puts "ECO: [llength $changed] cells added or resized, [llength $crowded] of them abutting an unchanged cell"
if {[llength $crowded]} {
  puts "  such as [join [lrange $crowded 0 4] {, }]"
}

# The wires of every net on a changed cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

route_eco eco
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}

estimate_parasitics -global_routing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing
puts [exec cat $timing]

connect_supplies
save_checkpoint eco
