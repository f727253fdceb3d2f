# Registers moved within the built tree, at SS
#
# The tree builder leaves a few registers on upper tree nets, whose long
# wires give them the worst clock slew (r3: 236 ps at TT on
# u_dot.final_enable, limit 60), and it clocks a port register where its
# cluster falls, which set u_weight_in.accepted_last 70 ps after the mean of
# the port registers (limit 50). Each such register is moved onto a leaf net
# of its own gating branch: a register on an upper net onto the nearest
# leaf, a port register far from the mean onto the leaf whose arrival lies
# nearest the mean. No register changes branch, so no enable changes.
set ::corners {slow}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A port flip-flop further than this from its clock's target is moved. The
# limit is 50 ps; routing moves arrivals by a few ps.
set port_margin 40.0
# A leaf further than this from the register is not tried, since its wire
# would set the register's slew.
set max_leaf_distance 40.0
set trials 3

# A buffer or inverter that drives a net. The dummy loads that the tree
# builder hangs on leaves for balance (clkload*) drive nothing.
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

proc is_dummy_load {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match BUF* $master] || [string match INV* $master]) && ![is_tree_buffer $inst]}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names hold brackets, so pins are found by name, not by pattern.
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Clock nets: every net that a clock buffer, gate or clock port drives and
# that reaches a clock pin. The tree builder marks them CLOCK.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
if {![llength $clock_nets]} {
  error "no clock nets: the tree is not built"
}

# The branch of a net: the gate or port above it, through tree buffers
proc branch_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return "port [[lindex $bterms 0] getName]"
      }
      return "none [$net getName]"
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      return "gate [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "none [$net getName]"
    }
    set net [$input getNet]
  }
}

# The clock port above a net, through buffers and gates alike
proc clock_port_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        error "[$net getName] has neither a driver nor a port"
      }
      return [[lindex $bterms 0] getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
    if {![is_tree_buffer $inst] && ![is_clock_gate $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      error "[$net getName]: the tree above it ends at [$inst getName]"
    }
    set net [$input getNet]
  }
}

# Clock sinks of a net: input pins of cells that are not tree buffers
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_tree_buffer $inst] && ![is_dummy_load $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {![[$inst getMaster] isBlock] && ![is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Leaf nets by branch, with the centre of their sinks
set leaves [dict create]
foreach net $clock_nets {
  if {[drives_buffers $net] || [$net getFirstOutput] eq "NULL"} continue
  if {![is_tree_buffer [[$net getFirstOutput] getInst]]} continue
  set sinks [sinks_of $net]
  if {![llength $sinks]} continue
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    lassign [location $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $sinks]
  dict lappend leaves [branch_of $net] [list $net [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc move_clock {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set report [report_file tree_fix.txt]
set out [open $report w]

# Registers on upper nets go to the nearest leaf of their branch.
set upper_moves 0
foreach net $clock_nets {
  if {![drives_buffers $net]} continue
  set branch [branch_of $net]
  foreach iterm [sinks_of $net] {
    if {![is_register_clock $iterm]} continue
    if {![dict exists $leaves $branch]} {
      error "[iterm_name $iterm]: its branch ($branch) has no leaf net"
    }
    lassign [location $iterm] x y
    set best {}
    foreach leaf [dict get $leaves $branch] {
      lassign $leaf leaf_net lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_net]
      }
    }
    lassign $best distance leaf_net
    set before [pin_arrival [iterm_name $iterm]]
    move_clock $iterm $leaf_net
    puts $out [format "upper  %-40s %-28s -> %-28s %6.1f um  %7.1f ps before" \
      [iterm_name $iterm] [$net getName] [$leaf_net getName] $distance $before]
    incr upper_moves
  }
}
estimate_parasitics -placement

# Port registers as the port clock check finds them: every cell with a clock
# pin on a port path, through combinational cells. Flip-flops are moved;
# clock gates and macros are counted in the means only.
source scripts/port_registers.tcl
set port_patterns {weight_* hidden_* grad_* loss_* ahb_*}
set port_clock_pins [dict create]
set movable [dict create]
foreach pattern $port_patterns {
  foreach port [get_ports $pattern] {
    foreach pin [port_registers [port_net $port] [get_property $port direction]] {
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$db_inst findITerm [get_name [$pin port]]]
      # The SRAMs and their gates are off the tree in this stage.
      if {[$iterm getNet] eq "NULL"} continue
      set name [iterm_name $iterm]
      dict set port_clock_pins $name $iterm
      if {[is_register_clock $iterm]} {
        dict set movable $name $iterm
      }
    }
  }
}
if {![dict size $movable]} {
  error "no port registers found"
}

# Target of each clock: midway between the mean of all its registers, which
# the constraints' budgets start from, and the mean of its port registers
proc port_means {pins} {
  set sums [dict create]
  dict for {name iterm} $pins {
    set key [clock_port_of [$iterm getNet]]
    dict set ::register_clock $name $key
    dict lappend sums $key [pin_arrival $name]
  }
  set means [dict create]
  dict for {key values} $sums {
    set port_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set tree_mean [mean_clock_arrival $key]
    dict set means $key [expr {($port_mean + $tree_mean) / 2.0}]
    puts $::out [format "%-10s port mean %7.1f ps, tree mean %7.1f ps, %d port registers" \
      $key $port_mean $tree_mean [llength $values]]
  }
  return $means
}

set means [port_means $port_clock_pins]

set far 0
dict for {name iterm} $movable {
  if {abs([pin_arrival $name] - [dict get $means [dict get $::register_clock $name]]) > $port_margin} {
    incr far
  }
}
puts "tree_fix: $far of [dict size $movable] port flip-flops lie beyond $port_margin ps of their target"

set port_moves 0
dict for {name iterm} $movable {
  set mean [dict get $means [dict get $::register_clock $name]]
  set arrival [pin_arrival $name]
  if {abs($arrival - $mean) <= $port_margin} continue
  set branch [branch_of [$iterm getNet]]
  set home [$iterm getNet]
  if {![dict exists $leaves $branch]} {
    puts $out [format "port   %-40s %-28s left: its branch has no buffered leaf, %7.1f ps, mean %7.1f" \
      $name [$home getName] $arrival $mean]
    continue
  }
  lassign [location $iterm] x y
  # Leaves by the arrival at their own sinks and the wire to this register
  set candidates {}
  foreach leaf [dict get $leaves $branch] {
    lassign $leaf leaf_net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance > $max_leaf_distance || $leaf_net eq $home} continue
    set sink [lindex [sinks_of $leaf_net] 0]
    set estimate [expr {[pin_arrival [iterm_name $sink]] + 0.4 * $distance}]
    lappend candidates [list [expr {abs($estimate - $mean)}] $leaf_net $distance]
  }
  set best [list $arrival $home 0.0]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$trials - 1}]] {
    lassign $candidate rough leaf_net distance
    move_clock $iterm $leaf_net
    estimate_parasitics -placement
    set tried [pin_arrival $name]
    if {abs($tried - $mean) < abs([lindex $best 0] - $mean)} {
      set best [list $tried $leaf_net $distance]
    }
  }
  lassign $best after leaf_net distance
  move_clock $iterm $leaf_net
  puts $out [format "port   %-40s %-28s -> %-28s %6.1f um  %7.1f -> %7.1f ps, mean %7.1f" \
    $name [$home getName] [$leaf_net getName] $distance $arrival $after $mean]
  puts [format "tree_fix: %s %.1f -> %.1f ps, target %.1f" $name $arrival $after $mean]
  incr port_moves
}
estimate_parasitics -placement

# The port registers after the moves
set means [port_means $port_clock_pins]
set worst 0.0
dict for {name iterm} $movable {
  set offset [expr {[pin_arrival $name] - [dict get $means [dict get $::register_clock $name]]}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
puts $out [format "moved: %d registers off upper nets, %d port registers" $upper_moves $port_moves]
puts $out [format "port flip-flops: %d, furthest from its target %s at %+.1f ps" \
  [dict size $movable] $worst_name $worst]
close $out
puts [exec cat $report]

set timing [report_file tree_fix_timing.txt]
report_clock_skew > $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing

connect_supplies
save_checkpoint tree_fix
