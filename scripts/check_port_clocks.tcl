# Clock arrival at the port registers and SRAM clock pins of issime_fce

# One corner per session, because with several corners loaded a clock latency
# mixes them.
set process_corner $::env(CORNER)
set ::corners [list [dict get {SS slow FF fast TT typical} $process_corner]]
source flow/common.tcl

set parasitics $::env(PARASITICS)
set clocks $::env(CLOCKS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach lib $::env([dict get {SS CELL_LIBS FF FAST_CELL_LIBS TT TYPICAL_CELL_LIBS} $process_corner]) {
  if {![string match *_${process_corner}_* [file tail $lib]]} {
    error "$lib is not a $process_corner library"
  }
}

# Design, parasitics and constraints
# The parasitics go in ahead of the constraints, because the SDC takes its
# port budgets from clock arrivals that it measures as it is read.
read_db $::env(ODB)
apply_settings
switch -- $parasitics {
  spef {
    read_spef $::env(SPEF)
    set parasitics_label "SPEF $::env(SPEF)"
  }
  placement {
    estimate_parasitics -placement
    set parasitics_label "placement estimates"
  }
  default {
    error "PARASITICS is $parasitics, expected spef or placement"
  }
}
switch -- $clocks {
  propagated {
    set clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
  }
  ideal {
    read_constraints $func_sdc
  }
  default {
    error "CLOCKS is $clocks, expected propagated or ideal"
  }
}
set development [expr {$clocks eq "ideal" || $parasitics ne "spef"}]
puts "corner $process_corner, $parasitics_label, $clocks clocks, [file tail $::env(ODB)]"
if {$development} {
  puts "development run: these figures are no sign-off result"
}
if {$clocks eq "ideal"} {
  puts "ideal clocks give no tree figures, so this run only exercises the port register search"
}

# Every loaded net must be annotated, or a stale SPEF goes unnoticed. A
# driver without a load (an unused input, a dummy clock load) has nothing to
# annotate.
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set kind ""
  set unannotated {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind] || [string trim $line] eq ""} {
      continue
    }
    # the loads that a partly annotated driver misses
    if {$kind eq "partially unannotated" && [regexp {^  \S+$} $line]} {
      continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      error "unparsed line in the parasitic annotation report: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL"} {
      error "the parasitic annotation report names $name, which is no pin or port"
    }
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net eq "NULL"} {
      continue
    }
    set loaded [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    if {!$loaded && ![$pin is_top_level_port]} {
      set terms [$net term_iterator]
      set loaded [$terms has_next]
      $terms finish
    }
    if {$loaded} {
      lappend unannotated "$name ($kind)"
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets lack parasitics in the SPEF, such as [join [lrange $unannotated 0 4] {, }]"
  }
}

# Sequential cells, the registers on port paths and clock arrivals
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Timing update, with the worst slacks for reference
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clocks
# A built tree leaves no register, gate or macro on the clock port's own net.
set limits [dict create]
set tree_means [dict create]
foreach clock {core_clk fabric_clk} {
  set period [get_property [get_clocks $clock] period]
  dict set limits $clock [expr {max(0.05 * $period, 30.0)}]
  dict set tree_means $clock [mean_clock_arrival $clock]
  if {$clocks eq "propagated"} {
    set sinks 0
    foreach pin [get_pins -quiet -of_objects [port_net [get_ports $clock]] -filter "direction==input"] {
      if {[clock_port [$pin instance]] eq [get_name [$pin port]]} {
        incr sinks
      }
    }
    if {$sinks} {
      fail "$sinks clock pins hang on the $clock port's net, so no clock tree is built"
    }
  }
}

# Port registers
set interfaces {
  weight weight_* core_clk
  hidden hidden_* core_clk
  grad grad_* core_clk
  loss loss_* core_clk
  ahb ahb_* fabric_clk
}
set groups [dict create]
set port_times [dict create]
foreach {interface pattern own_clock} $interfaces {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    fail "no port matches $pattern"
    continue
  }
  set registers [dict create]
  set sides [dict create]
  set bare {}
  foreach port $ports {
    set direction [get_property $port direction]
    set found [port_registers [port_net $port] $direction]
    set side [dict get {input in output out} $direction]
    if {![llength $found]} {
      lappend bare [get_name $port]
    }
    foreach pin $found {
      dict set registers [get_full_name $pin] $pin
      dict lappend sides [get_full_name $pin] $side
    }
  }
  if {[llength $bare]} {
    puts "$interface: no register on [llength $bare] ports ([join [lrange $bare 0 4] {, }][expr {[llength $bare] > 5 ? ", ..." : ""}])"
  }
  if {![dict size $registers]} {
    fail "no register found on the $interface ports"
    continue
  }
  dict for {name pin} $registers {
    set times [arrivals $pin]
    if {![dict size $times]} {
      fail "$name has no clock arrival"
      continue
    }
    if {[dict size $times] > 1} {
      fail "$name is clocked by [join [dict keys $times] { and }]"
    }
    dict for {clock time} $times {
      if {$clock ne $own_clock} {
        fail "$name on a $interface port is clocked by $clock, not $own_clock"
      }
      set key [list $interface $clock]
      dict lappend groups $key [list $name [lsort -unique [dict get $sides $name]] $time [lindex [clock_role $pin] 1]]
      dict lappend port_times $clock $time
    }
  }
}

set port_means [dict map {clock times} $port_times {mean $times}]
puts ""
puts [format "%-10s %8s %10s %10s %11s %10s" clock period "tree mean" "port mean" "port spread" limit]
dict for {clock limit} $limits {
  set port_mean -
  set port_spread -
  if {[dict exists $port_times $clock]} {
    set times [dict get $port_times $clock]
    set port_mean [format %.1f [dict get $port_means $clock]]
    set port_spread [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  puts [format "%-10s %8.1f %10.1f %10s %11s %10s" $clock [get_property [get_clocks $clock] period] \
    [dict get $tree_means $clock] $port_mean $port_spread [format "+-%.1f" $limit]]
}

# Spread and deviation of each interface's port registers
puts ""
puts "Clock arrival at the port registers (ps, midway between early and late)"
puts [format "%-7s %-10s %4s %4s %5s %8s %8s %8s %7s %10s %10s" \
  interface clock in out regs min mean max spread "off tree" "off ports"]
dict for {key entries} $groups {
  lassign $key interface clock
  set limit [dict get $limits $clock]
  set tree_mean [dict get $tree_means $clock]
  set port_mean [dict get $port_means $clock]
  set times {}
  set inputs 0
  set outputs 0
  set off_tree 0.0
  set off_ports 0.0
  set late {}
  foreach entry $entries {
    lassign $entry name port_sides time kind
    lappend times $time
    if {"in" in $port_sides} {
      incr inputs
    }
    if {"out" in $port_sides} {
      incr outputs
    }
    set off_tree [expr {abs($time - $tree_mean) > abs($off_tree) ? $time - $tree_mean : $off_tree}]
    set off_ports [expr {abs($time - $port_mean) > abs($off_ports) ? $time - $port_mean : $off_ports}]
    set off [expr {max(abs($time - $tree_mean), abs($time - $port_mean))}]
    if {$off > $limit} {
      lappend late [list $off [format "%s (%s) at %.1f ps, %+.1f from the tree mean and %+.1f from the port mean" \
        $name $kind $time [expr {$time - $tree_mean}] [expr {$time - $port_mean}]]]
    }
  }
  set late [lmap entry [lsort -real -decreasing -index 0 $late] {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-7s %-10s %4d %4d %5d %8.1f %8.1f %8.1f %7.1f %+10.1f %+10.1f" \
    $interface $clock $inputs $outputs [llength $times] $low [mean $times] $high [expr {$high - $low}] $off_tree $off_ports]
  foreach line [lrange $late 0 9] {
    fail "$interface: $line, beyond +-[format %.1f $limit]"
  }
  if {[llength $late] > 10} {
    fail "$interface: [expr {[llength $late] - 10}] more port registers beyond +-[format %.1f $limit]"
  }
}

# Macro clock pins
# The SRAMs are clocked early on purpose, and never later than the registers.
puts ""
puts "SRAM clock pins against the core_clk tree mean (ps)"
set macros 0
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || ![get_property [get_lib_cells -of_objects $inst] is_memory]} {
    continue
  }
  incr macros
  set pin [$inst find_pin [clock_port $inst]]
  set times [arrivals $pin]
  if {![dict exists $times core_clk]} {
    fail "[get_full_name $pin] has no core_clk arrival"
    continue
  }
  set offset [expr {[dict get $times core_clk] - [dict get $tree_means core_clk]}]
  puts [format "  %-40s %8.1f %+8.1f" [get_full_name $pin] [dict get $times core_clk] $offset]
  if {$offset > 0.0} {
    fail [format "%s is clocked %.1f ps after the register mean" [get_full_name $pin] $offset]
  }
}
if {$macros != 10} {
  fail "$macros SRAM macros, expected 10"
}

puts ""
set figure [join [lmap {clock limit} $limits {format "%s within +-%.1f ps" $clock $limit}] ", "]
if {$failures} {
  puts "check_port_clocks: FAIL at $process_corner, $failures failures ($figure) in $::env(ODB)"
  exit 1
}
if {$development} {
  puts "check_port_clocks: PASS at $process_corner for development only ($clocks clocks, $parasitics_label) in $::env(ODB)"
} else {
  puts "check_port_clocks: PASS at $process_corner, every port register $figure of both means in $::env(ODB)"
}
