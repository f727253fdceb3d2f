# Hold buffers of an issime_fce database and the paths they serve
set odb_file $::env(HOLD_ODB)
set out_dir $::env(HOLD_OUT)
if {![file readable $odb_file]} {
  error "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# Cell roles
# No Liberty is read: a register or clock gate is a cell with a CLOCK pin in
# the LEF, and a buffer is known by its cell name. Inverters count as
# buffers, since hold repair puts buffers on both sides of the inverter
# behind a QN pin.
set roles [dict create]
proc role {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::roles $name]} {
    set role logic
    if {[$master isBlock]} {
      set role sram
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
      set role buffer
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set role [expr {[string match ICG* $name] ? "icg" : "reg"}]
        }
      }
    }
    dict set ::roles $name $role
  }
  return [dict get $::roles $name]
}

# Names
proc unit {inst} {
  set name [$inst getName]
  set dot [string first . $name]
  return [expr {$dot < 0 ? "top" : [string range $name 0 $dot-1]}]
}

proc bus {name} {
  return [regsub {\[[0-9]+\]$} $name {}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins
proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc pin_kind {iterm} {
  set role [role [$iterm getInst]]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal]} {
    return $role
  }
  switch $role {
    reg {return $pin}
    sram {return "sram.[bus $pin]"}
    icg {return "icg.$pin"}
    default {return logic}
  }
}

# Unit lists
proc unit_label {units} {
  set units [lsort -unique $units]
  if {![llength $units]} {
    return none
  }
  if {[llength $units] > 2} {
    return "[llength $units] units"
  }
  return [join $units +]
}

# Logic cones
# The unnamed logic cells carry no hierarchy, so a logic pin takes the units
# of the registers, SRAMs and ports at the far side of its cone. A walk
# stops after cone_limit cells, and the report counts those that did.
set cone_limit 5000
set cones_stopped 0
proc cone_ends {inst direction} {
  set ends {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < $::cone_limit} {
    set pending [lassign $pending cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {$direction eq "backward" && [$iterm isInputSignal]} {
        set port [input_port $net]
        if {$port ne ""} {
          lappend ends [list input "port:[bus $port]"]
          continue
        }
        set neighbours [list [$net getFirstOutput]]
      } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list output "port:[bus [$bterm getName]]"]
          }
        }
        set neighbours [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      } else {
        continue
      }
      foreach neighbour $neighbours {
        if {$neighbour eq "NULL"} {
          continue
        }
        set next [$neighbour getInst]
        if {[role $next] in {logic buffer}} {
          lappend pending $next
        } else {
          lappend ends [list [pin_kind $neighbour] [unit $next]]
        }
      }
    }
  }
  if {[llength $pending]} {
    incr ::cones_stopped
  }
  return [lsort -unique $ends]
}

# Hold buffers
# repair_timing names its hold buffers hold<n>. The shift-mode buffers that
# flow/shift_hold.tcl puts behind the input ports are counted apart.
set hold_pattern {^hold[0-9]+$}
set hold [dict create]
set shift_count 0
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match shift_hold_* $name]} {
    incr shift_count
  } elseif {[regexp $hold_pattern $name] && [role $inst] eq "buffer"} {
    dict set hold $name $inst
    dict incr masters [[$inst getMaster] getName]
  }
}
if {![dict size $hold]} {
  error "no hold buffer (instance name $hold_pattern) in $odb_file"
}

# Chains
# A chain starts at a hold buffer with no hold buffer behind it and takes in
# every hold buffer ahead of it up to the endpoints. A chain with endpoints
# of several kinds or units gets one label for all of them, so that every
# buffer is counted once.
set chains {}
set traced 0
dict for {name inst} $hold {
  # Backward to the driving pin
  set net [[signal_input $inst] getNet]
  set launch undriven
  set launch_pin -
  set head 1
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set port [input_port $net]
    if {$port ne ""} {
      set launch "input/port:[bus $port]"
      set launch_pin $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set launch_pin [pin_name $driver]
    switch [role $cell] {
      buffer {
        if {[dict exists $hold [$cell getName]]} {
          set head 0
          break
        }
        set net [[signal_input $cell] getNet]
        continue
      }
      logic {set launch "logic/[unit_label [lmap end [cone_ends $cell backward] {lindex $end 1}]]"}
      default {set launch "[pin_kind $driver]/[unit $cell]"}
    }
    break
  }
  if {!$head} {
    continue
  }

  # Forward to the endpoints
  set buffers 0
  set endpoints {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    if {[dict exists $hold [$cell getName]]} {
      incr buffers
    }
    set net [[$cell getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set port [$bterm getName]
        lappend endpoints [list output "port:[bus $port]" $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      switch [role $load] {
        buffer {
          lappend pending $load
        }
        logic {
          set ends [cone_ends $load forward]
          set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
          lappend endpoints [list "logic>[join $kinds ,]" [lmap end $ends {lindex $end 1}] [pin_name $iterm]]
        }
        default {
          lappend endpoints [list [pin_kind $iterm] [unit $load] [pin_name $iterm]]
        }
      }
    }
  }
  incr traced $buffers

  # Capture label
  set kinds [lsort -unique [lmap endpoint $endpoints {lindex $endpoint 0}]]
  set units [concat {*}[lmap endpoint $endpoints {lindex $endpoint 1}]]
  if {![llength $endpoints]} {
    set kinds unloaded
  }
  set capture "[join $kinds +]/[unit_label $units]"
  lappend chains [list $name $buffers $launch $launch_pin [join $kinds +] $capture $endpoints]
}
if {$traced != [dict size $hold]} {
  error "[dict size $hold] hold buffers, but the chains hold $traced"
}

# Groups
set group_buffers [dict create]
set group_chains [dict create]
set group_endpoints [dict create]
set group_example [dict create]
set kind_buffers [dict create]
set kind_chains [dict create]
set kind_endpoints [dict create]
foreach chain $chains {
  lassign $chain name buffers launch launch_pin kinds capture endpoints
  set group [list $launch $capture]
  dict incr group_buffers $group $buffers
  dict incr group_chains $group
  dict incr group_endpoints $group [llength $endpoints]
  if {![dict exists $group_example $group]} {
    dict set group_example $group [lindex $endpoints 0 2]
  }
  dict incr kind_buffers $kinds $buffers
  dict incr kind_chains $kinds
  dict incr kind_endpoints $kinds [llength $endpoints]
}

# Report
file mkdir $out_dir
set report [file join $out_dir hold_buffers.txt]
set out [open $report.tmp w]
puts $out "Hold buffers of $odb_file"
puts $out ""
puts $out [format "%-42s %6d" "hold buffers (repair_timing, hold<n>)" [dict size $hold]]
puts $out [format "%-42s %6d" "chains" [llength $chains]]
puts $out [format "%-42s %6d" "longest chain" [lindex [lsort -index 1 -integer -decreasing $chains] 0 1]]
puts $out [format "%-42s %6d" "shift-mode port buffers (shift_hold_*)" $shift_count]
puts $out [format "%-42s %6d" "logic cones stopped at $cone_limit cells" $cones_stopped]
puts $out ""

puts $out "By cell"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts $out [format "  %-24s %6d" $master $count]
}
puts $out ""

puts $out "By capture pin"
puts $out [format "  %-24s %7s %6s %9s" kind buffers chains endpoints]
foreach {kinds buffers} [lsort -stride 2 -index 1 -integer -decreasing $kind_buffers] {
  puts $out [format "  %-24s %7d %6d %9d" $kinds $buffers [dict get $kind_chains $kinds] [dict get $kind_endpoints $kinds]]
}
puts $out ""

puts $out "By launch and capture (kind/unit)"
puts $out "  A unit is the first level of the instance name, top for top-level cells; a port's is port:<bus>."
puts $out "  A logic pin takes the units of the registers, SRAMs and ports across its logic;"
puts $out "  logic>D,SI is logic ahead of D and SI pins."
puts $out [format "  %-36s %-40s %7s %6s %9s  %s" launch capture buffers chains endpoints "example endpoint"]
foreach {group buffers} [lsort -stride 2 -index 1 -integer -decreasing $group_buffers] {
  lassign $group launch capture
  puts $out [format "  %-36s %-40s %7d %6d %9d  %s" $launch $capture $buffers \
    [dict get $group_chains $group] [dict get $group_endpoints $group] [dict get $group_example $group]]
}
close $out
file rename -force $report.tmp $report

# Chain list
set listing [file join $out_dir hold_chains.txt]
set out [open $listing.tmp w]
puts $out [join {head buffers launch_pin launch capture endpoints} \t]
foreach chain [lsort -index 1 -integer -decreasing $chains] {
  lassign $chain name buffers launch launch_pin kinds capture endpoints
  puts $out [join [list $name $buffers $launch_pin $launch $capture {*}[lmap endpoint $endpoints {lindex $endpoint 2}]] \t]
}
close $out
file rename -force $listing.tmp $listing

puts [exec cat $report]
