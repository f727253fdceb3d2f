# Scan chains stitched after global placement, each kept within a clock-gate
# branch where the balance of the chains allows
source flow/common.tcl
load_checkpoint global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8

# The clock port behind a clock pin, and the first clock gate on the way
proc clock_source {net} {
  set gate ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# Flops by clock and branch. The flops on the ungated clock form a branch
# named after the clock.
set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock"
  }
  set branch [expr {$gate eq "" ? $clock : $gate}]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y $branch]
}

proc distance {from to} {
  expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

proc path_length {members} {
  set length 0
  set previous [lindex $members 0]
  foreach member [lrange $members 1 end] {
    incr length [distance $previous $member]
    set previous $member
  }
  return $length
}

# A loop through the flops in an even number of columns of equal count, up
# one column and down the next, so that it starts at the southwest of the
# flops' area and ends at the southeast. The column count with the least
# wire is kept.
proc loop_order {members} {
  set by_x [lsort -integer -index 1 $members]
  set count [llength $by_x]
  set best {}
  set best_length -1
  for {set columns 2} {$columns == 2 || $count >= 4 * $columns} {incr columns 2} {
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * $count / $columns}]
      set last [expr {($column + 1) * $count / $columns - 1}]
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $direction -index 2 [lrange $by_x $first $last]]
    }
    set length [path_length $order]
    if {$best_length < 0 || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  return $best
}

# The branches stand in a row from west to east by their mean x, each branch
# sorted by x, and the row is cut into chains of equal length. A chain thus
# holds whole branches, and at each end at most a part of a branch that it
# shares with its neighbour. Each branch of a chain becomes one loop.
proc chain_loops {members chains} {
  set sums {}
  foreach member $members {
    lassign $member inst x y branch
    dict incr sums $branch,x $x
    dict incr sums $branch,count
  }
  set row {}
  foreach member $members {
    set branch [lindex $member 3]
    lappend row [list [expr {double([dict get $sums $branch,x]) / [dict get $sums $branch,count]}] $branch {*}$member]
  }
  set row [lsort -real -index 0 [lsort -integer -index 3 [lsort -index 1 $row]]]
  set row [lmap entry $row {lrange $entry 2 end}]

  set result {}
  set count [llength $row]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set loops {}
    set piece {}
    foreach member [lrange $row $first $last] {
      if {[llength $piece] && [lindex $member 3] ne [lindex $piece end 3]} {
        lappend loops [loop_order $piece]
        set piece {}
      }
      lappend piece $member
    }
    lappend loops [loop_order $piece]
    lappend result $loops
  }
  return $result
}

# Beyond this many loops in a chain, the loops are linked greedily: the
# exact order's table grows as 2^loops, and a chain with the 20 output
# register slices, each a branch of its own, held 23 loops, which ran the
# stage out of memory.
set max_exact_loops 12

# The loops of a chain in the order and direction that need the least wire
# from scan_in to scan_out, so that the chain starts and ends as near the
# scan pins as its loops allow. A chain of up to max_exact_loops loops has
# every order tried by dynamic programming over the sets of loops already
# passed; a longer one takes, from scan_in on, the nearest loop end next.
proc link_loops {loops start end} {
  set count [llength $loops]
  set ends [lmap loop $loops {list [lindex $loop 0] [lindex $loop end]}]
  if {$count > $::max_exact_loops} {
    puts "stitch: $count loops, linked greedily"
    return [link_loops_greedy $loops $ends $start]
  }
  puts "stitch: $count loops, linked in the shortest order"
  set best {}
  for {set loop 0} {$loop < $count} {incr loop} {
    foreach direction {0 1} {
      set cost [distance $start [lindex $ends $loop $direction]]
      dict set best [expr {1 << $loop}],$loop,$direction [list $cost [list [list $loop $direction]]]
    }
  }
  set full [expr {(1 << $count) - 1}]
  for {set passed 1} {$passed < $full} {incr passed} {
    for {set last 0} {$last < $count} {incr last} {
      foreach direction {0 1} {
        if {![dict exists $best $passed,$last,$direction]} {
          continue
        }
        lassign [dict get $best $passed,$last,$direction] cost path
        set exit [lindex $ends $last [expr {1 - $direction}]]
        for {set next 0} {$next < $count} {incr next} {
          if {$passed & (1 << $next)} {
            continue
          }
          foreach next_direction {0 1} {
            set key [expr {$passed | (1 << $next)}],$next,$next_direction
            set total [expr {$cost + [distance $exit [lindex $ends $next $next_direction]]}]
            if {![dict exists $best $key] || $total < [lindex [dict get $best $key] 0]} {
              dict set best $key [list $total [concat $path [list [list $next $next_direction]]]]
            }
          }
        }
      }
    }
  }

  set best_cost -1
  for {set last 0} {$last < $count} {incr last} {
    foreach direction {0 1} {
      lassign [dict get $best $full,$last,$direction] cost path
      incr cost [distance [lindex $ends $last [expr {1 - $direction}]] $end]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best_path $path
      }
    }
  }
  set order {}
  foreach step $best_path {
    lassign $step loop direction
    set members [lindex $loops $loop]
    lappend order {*}[expr {$direction ? [lreverse $members] : $members}]
  }
  return $order
}

proc link_loops_greedy {loops ends start} {
  set left {}
  for {set loop 0} {$loop < [llength $loops]} {incr loop} {
    lappend left $loop
  }
  set here $start
  set order {}
  while {[llength $left]} {
    set best {}
    foreach loop $left {
      foreach direction {0 1} {
        set cost [distance $here [lindex $ends $loop $direction]]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $loop $direction]
        }
      }
    }
    lassign $best cost loop direction
    set members [lindex $loops $loop]
    lappend order {*}[expr {$direction ? [lreverse $members] : $members}]
    set here [lindex $ends $loop [expr {1 - $direction}]]
    set left [lsearch -all -inline -not -exact $left $loop]
  }
  return $order
}

proc port_position {bterm} {
  set box [$bterm getBBox]
  return [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
set index 0
foreach {clock count} [list core_clk $core_chains fabric_clk 1] {
  foreach loops [chain_loops [dict get $flops $clock] $count] {
    set start [port_position [$block findBTerm "scan_in\[$index\]"]]
    set end [port_position [$block findBTerm "scan_out\[$index\]"]]
    lappend chains $clock [link_loops $loops $start $end]
    incr index
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Removes the buffers and tie cells that fed a scan output before stitching.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|TIE)} $master]} {
    return
  }
  set input ""
  if {[string match BUF* $master]} {
    set input [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "" && $input ne "NULL"} {
    remove_dead_driver $input
  }
}

set report [open [report_file scan_chains.txt] w]
puts $report [format "%-6s %-10s %7s  %s" chain clock length polarity]
set wire_report [open [report_file scan_stitch.txt] w]
puts $wire_report [format "%-6s %-10s %7s %9s %6s %12s %12s" chain clock length branches hops "SI wire um" "port wire um"]
set totals {length 0 branches 0 hops 0 wire 0 port_wire 0}
set index 0
foreach {clock order} $chains {
  if {![llength $order]} {
    error "chain $index on $clock has no flops"
  }

  # The last flop must not drive a port of its own.
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [llength [[output_net [lindex $order $tail 0]] getBTerms]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "every flop of chain $index drives a port"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out connect $previous
  remove_dead_driver $old

  set length [llength $order]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  puts $report [format "%-6d %-10s %7d  %s" $index $clock $length $polarity]

  # Hops between branches and wire at placement positions
  set branches [llength [lsort -unique [lmap member $order {lindex $member 3}]]]
  set hops 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[lindex $from 3] ne [lindex $to 3]} {
      incr hops
    }
  }
  set wire [path_length $order]
  set port_wire [expr {[distance [port_position $scan_in] [lindex $order 0]] + [distance [lindex $order end] [port_position $scan_out]]}]
  puts $wire_report [format "%-6d %-10s %7d %9d %6d %12.1f %12.1f" $index $clock $length $branches $hops \
    [expr {double($wire) / $dbu}] [expr {double($port_wire) / $dbu}]]
  foreach key {length branches hops wire port_wire} {
    dict incr totals $key [set $key]
  }
  incr index
}
close $report
dict with totals {
  puts $wire_report [format "%-6s %-10s %7d %9d %6d %12.1f %12.1f" all "" $length $branches $hops \
    [expr {double($wire) / $dbu}] [expr {double($port_wire) / $dbu}]]
}
close $wire_report
puts [exec cat [report_file scan_chains.txt]]
puts [exec cat [report_file scan_stitch.txt]]

require_constrained
connect_supplies
save_checkpoint stitch
