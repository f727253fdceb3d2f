# Threshold-voltage swaps on a routed database
#
# ASAP7's R, L and SL flavours of a cell share their outline and pin shapes,
# so a swap between them changes no wire and needs no routing: the ECO mends
# setup, slew and hold this way first, and routes only what it cannot mend
# so. Faster is R to L to SL, slower the reverse. Every swap is checked for
# an identical footprint in the LEF before it is made.

set ::vt_order {R L SL}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

# The master of the next flavour, faster (+1) or slower (-1), or ""
proc vt_neighbour {master step} {
  set vt [vt_of $master]
  if {$vt eq ""} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_[lindex $::vt_order $index]"]
}

proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Same size and the same pin names and pin shapes
proc same_footprint {name1 name2} {
  set key "$name1 $name2"
  if {[info exists ::footprint_cache($key)]} {
    return $::footprint_cache($key)
  }
  set db [ord::get_db]
  set m1 [$db findMaster $name1]
  set m2 [$db findMaster $name2]
  set same [expr {$m1 ne "NULL" && $m2 ne "NULL" && [$m1 getWidth] == [$m2 getWidth] \
    && [$m1 getHeight] == [$m2 getHeight]}]
  if {$same} {
    set terms1 [lsort [lmap t [$m1 getMTerms] {$t getName}]]
    set terms2 [lsort [lmap t [$m2 getMTerms] {$t getName}]]
    set same [expr {$terms1 eq $terms2}]
  }
  if {$same} {
    foreach term [$m1 getMTerms] {
      if {[mterm_shapes $term] ne [mterm_shapes [$m2 findMTerm [$term getName]]]} {
        set same 0
        break
      }
    }
  }
  set ::footprint_cache($key) $same
  return $same
}

# The kit's FF and SS Liberty disagree on the arcs of these R cells
# (STA-1111 as they are read), and a swap to or from one stopped the timer
# with a failed assertion.
set ::vt_unsafe {^(XOR2|XNOR2|HA)[x0-9p]*_ASAP7_75t_R$}

# Swaps an instance one flavour faster (+1) or slower (-1). Returns the old
# master's name, or "" if no such flavour has the same footprint.
proc swap_vt {inst step} {
  set master [[$inst getMaster] getName]
  set other [vt_neighbour $master $step]
  if {$other eq "" || ![same_footprint $master $other]} {
    return ""
  }
  if {[regexp $::vt_unsafe $master] || [regexp $::vt_unsafe $other]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells */$other] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  replace_cell [get_cells [$inst getName]] $lib_cell
  return $master
}

proc restore_master {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# The pins of every path under a slack, read before anything else is asked
# of the timer: a later query can free the path ends (a failed assertion in
# the timer's tables on r7).
proc failing_paths {kind margin} {
  set pin_lists {}
  foreach end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend pin_lists [lreverse [[$end path] pins]]
  }
  return $pin_lists
}

# Standard cells on a path's data part, with each one's delay (in the
# timer's unit), in path order. The launch register is included; macros,
# clock gates and cells on clock nets are not. A path's start_path leads
# to its start, not to the pin before, so the delays come from the pins'
# own arrivals.
proc path_cells {pins kind} {
  set cells {}
  set previous ""
  foreach pin $pins {
    set arrival [pin_time $pin $kind]
    set instance [$pin instance]
    if {$instance ne "" && $instance ne "NULL" && [$pin is_driver]} {
      set inst [sta::sta_to_db_inst $instance]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] \
          && ![drives_clock $inst]} {
        lappend cells [list $inst [expr {$previous eq "" || $arrival eq "" ? 0.0 : $arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

proc pin_time {pin kind} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${kind}_$edge]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$kind {*}$times]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_pin_slack {inst kind} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# A slower cell drives more weakly: its output slew at SS is kept under 80%
# of the kit's 320 ps limit.
set ::vt_slew_guard 256.0

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Setup: on each path under the margin, the cell with the largest delay
# that can go faster does, one a path a round. A cell that has no faster
# flavour of its footprint, or whose swap the timer cannot take, gives way
# to the next largest (r10: a path whose largest stayed put ended the
# repair one endpoint short). The paths are read whole before any swap,
# since a swap invalidates the timer's paths.
proc vt_repair_setup {margin rounds out} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set choices {}
    foreach pins [failing_paths max $margin] {
      set ranked {}
      foreach entry [path_cells $pins max] {
        lassign $entry inst delay
        if {[vt_neighbour [[$inst getMaster] getName] 1] eq ""} continue
        lappend ranked [list $inst $delay]
      }
      lappend choices [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
    }
    set done [dict create]
    foreach candidates $choices {
      foreach inst $candidates {
        if {[dict exists $done [$inst getName]]} break
        set old [swap_vt $inst 1]
        if {$old ne ""} {
          dict set done [$inst getName] 1
          puts $out [format "setup  round %2d  %-50s %s -> %s" $round [$inst getName] $old [[$inst getMaster] getName]]
          flush $out
          incr swaps
          break
        }
      }
    }
    if {![dict size $done]} break
  }
  return $swaps
}

# Hold: on each path under the margin, the cells are made slower from the
# endpoint back, each kept only if the setup slack through it stays at least
# setup_guard, one a path a round. allowed is a command that takes an
# instance and says whether it may change.
proc vt_repair_hold {margin setup_guard rounds out {allowed {}}} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths {}
    foreach pins [failing_paths min $margin] {
      lappend paths [lmap entry [lreverse [path_cells $pins min]] {lindex $entry 0}]
    }
    set done [dict create]
    foreach cells $paths {
      foreach inst $cells {
        if {[dict exists $done [$inst getName]]} break
        if {$allowed ne "" && ![{*}$allowed $inst]} continue
        set old [swap_vt $inst -1]
        if {$old eq ""} continue
        set setup [worst_pin_slack $inst max]
        if {$setup ne "" && $setup < $setup_guard || [output_slew $inst] > $::vt_slew_guard} {
          restore_master $inst $old
          continue
        }
        dict set done [$inst getName] 1
        puts $out [format "hold   round %2d  %-50s %s -> %s" $round [$inst getName] $old [[$inst getMaster] getName]]
        flush $out
        incr swaps
        break
      }
    }
    if {![dict size $done]} break
  }
  return $swaps
}

# Slew: the driver of each pin over its limit goes one flavour faster, which
# drives harder.
proc vt_repair_slew {rounds out} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} break
    set done [dict create]
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      }
      if {$driver eq ""} continue
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [dict exists $done [$inst getName]]} continue
      set old [swap_vt $inst 1]
      if {$old ne ""} {
        dict set done [$inst getName] 1
        puts $out [format "slew   round %2d  %-50s %s -> %s" $round [$inst getName] $old [[$inst getMaster] getName]]
        flush $out
        incr swaps
      }
    }
    if {![dict size $done]} break
  }
  return $swaps
}

# Pins over their slew limit, from the timer's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  set table 0
  foreach line [split $report "\n"] {
    if {[string match "max slew*" $line] || [string match "Pin *Limit*" $line] || [string match "---*" $line] || [string trim $line] eq ""} {
      set table 1
      continue
    }
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$table} {
      error "unparsed line in the slew report: $line"
    }
  }
  return $pins
}
