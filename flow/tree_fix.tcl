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
# Beyond this many far port flip-flops, each goes where the estimate says.
set max_tried 20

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

# Names hold brackets, so pins are found by name, not by pattern. A clock
# pin's arrival is taken midway between its early and late rising arrival,
# as the port clock check takes it: with the derates of 5%, the late
# arrival alone set r7's port gates about 30 ps later than the check saw
# them.
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Gates that take their clock beside a peer gate. The tree builder balances
# a gate's branch at SS with delay buffers ahead of it, and the balance does
# not hold at FF. On r11's first build the output stage's group A hold gate
# sat behind four such buffers and clocked its registers at 285 ps at FF,
# against 214 ps for the lane capture registers and 217 ps for the
# first-sum register that feed them, so hold repair delayed lane group A's
# shared sum nets and its feedback paths missed setup by 44 ps. The hold
# gate's clock pin moves onto the first-sum gate's clock net: both gates
# load 256 registers of the output stage once a word, so their branches
# then match at every corner. The buffers left driving nothing are removed.
set clock_peers {
  u_grad_out.u_hold_a_gate.u_icg u_grad_out.u_first_gate.u_icg
}
set peer_lines {}
proc gate_sink_arrival {gate} {
  set sinks {}
  set subtree [list [[$gate findITerm GCLK] getNet]]
  while {[llength $subtree]} {
    set net [lindex $subtree 0]
    set subtree [lrange $subtree 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend subtree [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  if {![llength $sinks]} {
    error "[$gate getName]: no registers under the gate"
  }
  set total 0.0
  foreach name $sinks {
    set total [expr {$total + [pin_arrival $name]}]
  }
  return [list [llength $sinks] [expr {$total / [llength $sinks]}]]
}
foreach {gate_name peer_name} $clock_peers {
  set gate [$block findInst $gate_name]
  set peer [$block findInst $peer_name]
  if {$gate eq "NULL" || $peer eq "NULL"} {
    error "clock peers: no instance $gate_name or $peer_name"
  }
  lassign [gate_sink_arrival $gate] count gate_before
  lassign [gate_sink_arrival $peer] peer_count peer_before
  set clock [$gate findITerm CLK]
  set old_net [$clock getNet]
  set new_net [[$peer findITerm CLK] getNet]
  $clock disconnect
  $clock connect $new_net
  # Buffers that drove only the moved pin go, up the tree, until a net
  # still has loads.
  set removed 0
  set net $old_net
  while {[llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  lassign [location $clock] gx gy
  lassign [location [$peer findITerm CLK]] px py
  lappend peer_lines [list $gate_name $peer_name $count $gate_before $peer_count $peer_before $removed \
    [expr {abs($gx - $px) + abs($gy - $py)}]]
}
if {[llength $peer_lines]} {
  estimate_parasitics -placement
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
foreach entry $peer_lines {
  lassign $entry gate_name peer_name count gate_before peer_count peer_before removed distance
  lassign [gate_sink_arrival [$block findInst $gate_name]] count gate_after
  lassign [gate_sink_arrival [$block findInst $peer_name]] peer_count peer_after
  puts $out [format "peer   %-40s onto %s's clock net (%.1f um apart), %d buffers removed; its %d registers %7.1f -> %7.1f ps, the peer's %d %7.1f -> %7.1f ps" \
    $gate_name $peer_name $distance $removed $count $gate_before $gate_after $peer_count $peer_before $peer_after]
}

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

# Port gates: a clock gate whose enable comes from a port captures from that
# port at its clock pin, which the tree builder puts a subtree's depth ahead
# of the registers that the gate serves (r6: the single grad and loss output
# gates 131 and 76 ps ahead of the tree mean). The output registers are
# gated in slices of 16 to 18 registers, so each such gate drives its
# registers directly: the buffers under it are taken out, the gate takes the
# smallest drive that keeps the slew at its registers under gate_slew, and
# its clock pin goes to the leaf of its own branch that sets the gate and
# its registers about equally far from the target.
set gate_max_sinks 24
set gate_slew 80.0
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Registers and tree cells under a gate's output, through tree buffers
proc gate_subtree {net} {
  set sinks {}
  set cells {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending here]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend cells $inst
        set below [[$inst findITerm Y] getNet]
        lappend nets $below
        lappend pending $below
      } elseif {[is_dummy_load $inst]} {
        lappend cells $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $cells $nets]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival [iterm_name $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc worst_sink_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin [iterm_name $iterm]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Each estimate of the whole die's parasitics takes seconds, so the gates
# are handled together: subtrees out, one estimate, sizes by timing alone
# (a swap leaves the wires as they are), the leaves chosen by their sinks'
# arrival and the wire to the gate, and one estimate at the end.
set port_gates {}
dict for {name iterm} $port_clock_pins {
  set gate [$iterm getInst]
  if {![is_clock_gate $gate] || [[$iterm getMTerm] getName] ne "CLK"} continue
  set output [[$gate findITerm GCLK] getNet]
  lassign [gate_subtree $output] sinks cells nets
  if {[llength $sinks] > $gate_max_sinks} {
    puts $out [format "gate   %-40s not collapsed: %d registers under it, over %d" $name [llength $sinks] $gate_max_sinks]
    continue
  }
  foreach sink $sinks {
    move_clock $sink $output
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  dict unset leaves "gate [$gate getName]"
  lappend port_gates [list $name [llength $cells]]
}
estimate_parasitics -placement

set db [ord::get_db]
foreach entry $port_gates {
  lassign $entry name removed
  set gate [[dict get $port_clock_pins $name] getInst]
  set sinks [sinks_of [[$gate findITerm GCLK] getNet]]
  foreach size $gate_sizes {
    $gate swapMaster [$db findMaster $size]
    if {[worst_sink_slew $sinks] <= $gate_slew} break
  }
  puts $out [format "gate   %-40s collapsed: %d registers on %s, %d tree cells out, slew %.1f ps" \
    $name [llength $sinks] $size $removed [worst_sink_slew $sinks]]
}

# Gated branches that hold port registers: the tree builder balances a gated
# branch against the free ones coarsely (r7: the weight data gate's 128
# registers 67 ps after the tree mean). Each gate whose registers include
# port registers goes to the point of its parent branch, a leaf or an upper
# net within max_leaf_distance, that sets the port registers' mean, and for
# a port gate its own clock pin too, nearest the target. A net's arrival is
# read at its pin nearest the gate, plus 0.4 ps/um of wire. The gates are
# moved from the worst off, and each goes to a leaf that no other gate took.
set branch_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  dict lappend branch_nets [branch_of $net] $net
}
set gate_moves 0
set gate_lines {}
set taken_nets [dict create]
set seen_gates [dict create]
dict for {name iterm} $movable {
  set home [$iterm getNet]
  set driver [$home getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set branch [branch_of $home]
  if {![string match "gate *" $branch]} continue
  set gate [$block findInst [string range $branch 5 end]]
  if {[dict exists $seen_gates [$gate getName]]} continue
  dict set seen_gates [$gate getName] 1
  # Port gates take delay buffers below instead: on r7 two of them went to
  # leaves that set their registers 70 ps after the tree mean.
  if {[lsearch -exact -index 0 $port_gates [iterm_name [$gate findITerm CLK]]] >= 0} continue
  lassign [gate_subtree [[$gate findITerm GCLK] getNet]] sinks
  set ports [lmap sink $sinks {expr {[dict exists $movable [iterm_name $sink]] ? $sink : [continue]}}]
  set clock_pin [$gate findITerm CLK]
  set gate_name [iterm_name $clock_pin]
  set is_port_gate [dict exists $port_clock_pins $gate_name]
  set target [dict get $means [dict get $::register_clock $name]]
  set gate_now [pin_arrival $gate_name]
  set ports_now [mean_arrival $ports]
  proc gate_cost {shift} {
    upvar target target gate_now gate_now ports_now ports_now is_port_gate is_port_gate
    set cost [expr {abs($ports_now + $shift - $target)}]
    if {$is_port_gate} {
      set cost [expr {max($cost, abs($gate_now + $shift - $target))}]
    }
    return $cost
  }
  set parent [$clock_pin getNet]
  set parent_branch [branch_of $parent]
  lassign [location $clock_pin] x y
  set best [list [gate_cost 0.0] $parent 0.0]
  foreach net [dict get $branch_nets $parent_branch] {
    # One gate to a net: on r7, every output slice gate chose the same upper
    # net, whose delay then rose by 160 ps under them.
    if {$net eq $parent || [dict exists $taken_nets [$net getName]]} continue
    set nearest {}
    foreach other [$net getITerms] {
      if {![$other isInputSignal] || [is_dummy_load [$other getInst]]} continue
      lassign [location $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other]
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest distance other
    if {$distance > $max_leaf_distance} continue
    set shift [expr {[pin_arrival [iterm_name $other]] + 0.4 * $distance - $gate_now}]
    set cost [gate_cost $shift]
    if {$cost < [lindex $best 0]} {
      set best [list $cost $net $distance]
    }
  }
  lassign $best cost net distance
  if {$net ne $parent} {
    move_clock $clock_pin $net
    dict set taken_nets [$net getName] 1
    incr gate_moves
  }
  lappend gate_lines [list $gate_name $net $distance $gate_now $ports_now $ports $target [llength $sinks] $parent $is_port_gate]
}
if {[llength $port_gates] || $gate_moves} {
  estimate_parasitics -placement
  # A move that the estimate got wrong is taken back.
  set reverted 0
  set kept {}
  foreach entry $gate_lines {
    lassign $entry gate_name net distance gate_now ports_now ports target count parent is_port_gate
    set before [expr {abs($ports_now - $target)}]
    set after [expr {abs([mean_arrival $ports] - $target)}]
    if {$is_port_gate} {
      set before [expr {max($before, abs($gate_now - $target))}]
      set after [expr {max($after, abs([pin_arrival $gate_name] - $target))}]
    }
    if {$net ne $parent && $after > $before} {
      set clock_pin [[$block findInst [string range $gate_name 0 [expr {[string last / $gate_name] - 1}]]] findITerm CLK]
      move_clock $clock_pin $parent
      incr reverted
      set entry [lreplace $entry 1 2 $parent 0.0]
    }
    lappend kept $entry
  }
  set gate_lines $kept
  if {$reverted} {
    estimate_parasitics -placement
  }
  puts $out "gates: $gate_moves moved, $reverted of them taken back"
  foreach entry $gate_lines {
    lassign $entry gate_name net distance gate_now ports_now ports target count parent is_port_gate
    puts $out [format "gate   %-40s %d registers, %d on ports, on %s (%.1f um); gate %7.1f -> %7.1f ps, port registers %7.1f -> %7.1f ps, target %7.1f" \
      $gate_name $count [llength $ports] [$net getName] $distance $gate_now [pin_arrival $gate_name] $ports_now [mean_arrival $ports] $target]
  }
  set means [port_means $port_clock_pins]
}

# A port gate that no net of its branch sets late enough gets clock buffers
# ahead of its clock pin, one a round, until the midpoint of the gate and
# its registers comes within gate_window of the tree mean. The gate's own
# delay (about 50 ps at SS) then splits about evenly on either side. The
# tree mean is the aim rather than the target: the 340 output registers
# weigh in the port mean, which rose with them round by round on r7 and set
# them 54 ps after the tree mean. The aim lies gate_aim after the tree mean,
# since the port check holds each register within 50 ps of the port mean
# too, and that lay 25 ps after the tree mean on r7's extracted database,
# where one slice gate stood 31 ps before the tree mean and 56 ps before the
# port mean (estimated here at -12 ps).
# A buffer moves the midpoint by about 25 ps at SS, so the count that
# leaves the midpoint nearest the aim is kept: a last buffer that overshoots
# further than the midpoint fell short before it is taken out again.
set gate_window 5.0
set gate_aim 10.0
set delay_cell BUFx4_ASAP7_75t_L
set delay_rounds 4
set delayed [dict create]
set middle_before [dict create]
for {set round 1} {$round <= $delay_rounds} {incr round} {
  set added 0
  foreach entry $port_gates {
    set gate_name [lindex $entry 0]
    set gate [[dict get $port_clock_pins $gate_name] getInst]
    set sinks [sinks_of [[$gate findITerm GCLK] getNet]]
    set target [expr {[mean_clock_arrival [dict get $::register_clock $gate_name]] + $gate_aim}]
    set middle [expr {([pin_arrival $gate_name] + [mean_arrival $sinks]) / 2.0}]
    if {$middle >= $target - $gate_window} continue
    dict set middle_before $gate_name $middle
    lassign [location [$gate findITerm CLK]] x y
    set buffer [format "tree_fix_delay_%d_%d" $round [dict size $delayed]]
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin $gate_name]] \
      -location [list $x $y] -buffer_name $buffer
    # the tool may add a number to the name: the buffer is the clock pin's driver
    set clock_net [[$gate findITerm CLK] getNet]
    $clock_net setSigType CLOCK
    dict lappend delayed $gate_name [[[$clock_net getFirstOutput] getInst] getName]
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
if {[dict size $delayed]} {
  detailed_placement
  estimate_parasitics -placement
  set removed 0
  foreach entry $port_gates {
    set gate_name [lindex $entry 0]
    if {![dict exists $delayed $gate_name]} continue
    set gate [[dict get $port_clock_pins $gate_name] getInst]
    set sinks [sinks_of [[$gate findITerm GCLK] getNet]]
    set target [expr {[mean_clock_arrival [dict get $::register_clock $gate_name]] + $gate_aim}]
    set middle [expr {([pin_arrival $gate_name] + [mean_arrival $sinks]) / 2.0}]
    if {abs($middle - $target) <= abs([dict get $middle_before $gate_name] - $target)} continue
    set last [$block findInst [lindex [dict get $delayed $gate_name] end]]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        move_clock $iterm $input_net
      }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    dict set delayed $gate_name [lrange [dict get $delayed $gate_name] 0 end-1]
    incr removed
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  puts $out "delay  $removed last buffers taken out again"
  foreach entry $port_gates {
    set gate_name [lindex $entry 0]
    if {![dict exists $delayed $gate_name]} continue
    set gate [[dict get $port_clock_pins $gate_name] getInst]
    set sinks [sinks_of [[$gate findITerm GCLK] getNet]]
    puts $out [format "delay  %-40s %d buffers; gate %7.1f ps, registers %7.1f ps, tree mean %7.1f" \
      $gate_name [llength [dict get $delayed $gate_name]] [pin_arrival $gate_name] [mean_arrival $sinks] \
      [mean_clock_arrival [dict get $::register_clock $gate_name]]]
  }
  set means [port_means $port_clock_pins]
}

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
    # a leaf whose only sinks were moved away has none left to time
    set sink [lindex [sinks_of $leaf_net] 0]
    if {$sink eq ""} continue
    set estimate [expr {[pin_arrival [iterm_name $sink]] + 0.4 * $distance}]
    lappend candidates [list [expr {abs($estimate - $mean)}] $leaf_net $distance]
  }
  set best [list $arrival $home 0.0]
  if {$far > $max_tried} {
    # Too many to try one by one: each trial estimates the whole die again
    # (r7: 138 such registers took 20 minutes). The estimate decides alone.
    set candidate [lindex [lsort -real -index 0 $candidates] 0]
    if {$candidate ne "" && [lindex $candidate 0] < abs($arrival - $mean)} {
      lassign $candidate rough leaf_net distance
      set best [list [expr {$mean + ($arrival > $mean ? $rough : -$rough)}] $leaf_net $distance]
    }
  }
  foreach candidate [expr {$far > $max_tried ? {} : [lrange [lsort -real -index 0 $candidates] 0 [expr {$trials - 1}]]}] {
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

# Leaf nets whose wire sets their registers' clock slew. A wire's share of
# the slew hardly changes from SS to TT, unlike a cell's: on r7's extracted
# database the hidden data gate's leaves read 87 ps at SS and 82 ps at TT,
# over the 60 ps limit at TT, while output registers on a gate read 76 ps at
# SS and 50 ps at TT. A leaf whose worst sink slew exceeds leaf_slew and
# lies more than wire_slew above its driver's output slew is split: its
# buffer keeps the sinks on one side of the median along the longer side of
# their box and a copy, fed from the same parent net, takes the others. The
# sinks stay on their branch, so no enable changes. The timer reads no
# slew on the copies within this session (0 ps at their outputs, and the
# old figure at the sinks), so the leaves are split in one pass; a later
# session read 15 to 16 ps at each split sink.
set leaf_slew 55.0
set wire_slew 20.0
set splits 0
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [drives_buffers $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
  set sinks [sinks_of $net]
  if {[llength $sinks] < 2} continue
  set worst [worst_sink_slew $sinks]
  set driver_pin [sta::find_pin [iterm_name $driver]]
  set driver_slew [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]
  if {$worst > $leaf_slew && $worst - $driver_slew > $wire_slew} {
    lappend split_nets [list $net $worst $driver_slew]
  }
}
foreach entry $split_nets {
  lassign $entry net worst driver_slew
  set buffer [[$net getFirstOutput] getInst]
  set parent [[$buffer findITerm A] getNet]
  set sinks [sinks_of $net]
  set points [lmap iterm $sinks {concat $iterm [location $iterm]}]
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set copy_name [format "tree_fix_split_%d" $splits]
  set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach point [lrange $points $half end] {
    move_clock [lindex $point 0] $copy_net
  }
  foreach {inst part} [list $buffer [lrange $points 0 [expr {$half - 1}]] $copy [lrange $points $half end]] {
    set cx [expr {([tcl::mathop::+ {*}[lmap p $part {lindex $p 1}]]) / [llength $part]}]
    set cy [expr {([tcl::mathop::+ {*}[lmap p $part {lindex $p 2}]]) / [llength $part]}]
    $inst setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts $out [format "split  %-40s %d sinks, worst slew %5.1f ps (driver %5.1f), half to %s" \
    [$net getName] [llength $points] $worst $driver_slew $copy_name]
  incr splits
}
if {[llength $split_nets]} {
  detailed_placement
  estimate_parasitics -placement
}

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
puts $out [format "moved: %d registers off upper nets, %d port registers, %d port gates; %d leaf nets split" $upper_moves $port_moves $gate_moves $splits]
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
