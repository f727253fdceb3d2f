# Scan chains stitched by location after global placement
source flow/common.tcl
load_checkpoint global_place

set block [ord::get_db_block]
set core_chains 8

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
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
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# A chain runs up the west half of its band and down the east half, so that
# it starts and ends near the scan pins on the south edge.
proc band_order {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach member [concat $west $east] {
    lappend order [lindex $member 0]
  }
  return $order
}

set chains {}
set core [lsort -integer -index 1 [dict get $flops core_clk]]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains core_clk [band_order [lrange $core $first $last]]
}
lappend chains fabric_clk [band_order [dict get $flops fabric_clk]]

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
set index 0
foreach {clock order} $chains {
  if {![llength $order]} {
    error "chain $index on $clock has no flops"
  }

  # The last flop must not drive a port of its own.
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [llength [[output_net [lindex $order $tail]] getBTerms]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "every flop of chain $index drives a port"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out connect $previous
  remove_dead_driver $old

  set length [llength $order]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  puts $report [format "%-6d %-10s %7d  %s" $index $clock $length $polarity]
  incr index
}
close $report
puts [exec cat [report_file scan_chains.txt]]

require_constrained
connect_supplies
save_checkpoint stitch
