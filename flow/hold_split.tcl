# Setup-critical loads taken off hold-buffer chains
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint grt
source flow/sram_hold.tcl

# On r11 the lane capture registers drive three kinds of load on one net:
# the dHidden macro's write data, the output stage's hold registers and the
# lane adders' feedback. Hold repair put up to two buffers at the driver for
# the first two, and the feedback paths behind them missed setup by up to
# 44 ps at global route. A load behind a hold chain moves back to the
# chain's root net when its setup slack is below the aim and its hold slack
# can pay for the chain. Hold is repaired again in the next stage, in a
# session of its own, since the resizer does not take the cells added here.
set setup_aim 15.0
set hold_room 100.0
set report [open [report_file hold_split.txt] w]

estimate_parasitics -global_routing
puts $report "before: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

proc hold_chain_root {iterm} {
  set net [$iterm getNet]
  set steps 0
  while {$steps < 8} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match hold* [[$driver getInst] getName]]} {
      return [list $net $steps]
    }
    set input ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set net [$input getNet]
    incr steps
  }
  error "a hold chain of more than eight buffers before [[$iterm getInst] getName]"
}

# Paths go stale once the netlist changes or a slack is asked for, so the
# pins of the failing paths are listed first and judged after.
set path_pins [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $setup_aim -group_path_count 5000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    dict set path_pins [get_full_name $pin] $pin
  }
}
# A load behind a chain moves to the chain's root net. Where the chain's
# first cell (an inverter or buffer, since the capture registers have only
# QN) also drives the hold-critical loads, the load moves instead to a copy
# of that cell driven from the root.
proc single_input {inst} {
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

set direct [dict create]
set behind [dict create]
dict for {name pin} $path_pins {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [string match hold* [[$iterm getInst] getName]]} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup >= $setup_aim || $hold <= $hold_room} {
    continue
  }
  lassign [hold_chain_root $iterm] root steps
  if {$steps > 0} {
    dict set direct $name [list $iterm $root $steps $setup $hold]
    continue
  }
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [single_input $driver]
  if {$input eq ""} {
    continue
  }
  lassign [hold_chain_root $input] root steps
  if {$steps > 0} {
    dict lappend behind [$driver getName] [list $iterm $root $steps $setup $hold $name]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set moved 0
dict for {name choice} $direct {
  lassign $choice iterm root steps setup hold
  $iterm disconnect
  $iterm connect $root
  puts $report [format "%-70s %2d buffers  setup %8.2f  hold %8.2f  to %s" $name $steps $setup $hold [$root getName]]
  incr moved
}
set copies 0
dict for {driver_name loads} $behind {
  set driver [$block findInst $driver_name]
  set copy [odb::dbInst_create $block [$driver getMaster] hold_split_$copies]
  set net [odb::dbNet_create $block hold_split_${copies}_net]
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set root [lindex $loads 0 1]
  [single_input $copy] connect $root
  foreach pin [$copy getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach load $loads {
    lassign $load iterm root steps setup hold name
    $iterm disconnect
    $iterm connect $net
    puts $report [format "%-70s %2d buffers  setup %8.2f  hold %8.2f  to a copy of %s" $name $steps $setup $hold $driver_name]
    incr moved
  }
  incr copies
}
connect_supplies
detailed_placement
puts $report "$moved loads moved, $copies cells copied"
global_route -end_incremental -congestion_report_file [report_file grt_congestion.rpt]
estimate_parasitics -global_routing
puts $report "after the moves: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

close $report
puts [exec cat [report_file hold_split.txt]]

check_placement -verbose

connect_supplies
save_checkpoint hold_split
