# Clock ECO on the routed database
#
# The tree is built and balanced on placement estimates, which put clock
# arrivals about 30 ps late on average, with about 9 ps of spread a gate,
# against the routed extraction (r8). This stage reads the routed extraction
# at SS, TT and FF and brings the clock pins into their windows by swapping
# the threshold voltage of clock cells. The flavours share their footprint,
# so no wire changes and the extraction stays valid. The windows, each with
# a margin under the specification's limit:
#  - every port register within the port window of the register mean and of
#    the mean of the port registers, at every corner;
#  - every SRAM clock pin ahead of the register mean, at every corner;
#  - every clock pin's slew at TT under the clock slew limit.
# A swap stays only if it lowers the total excess over these aims; the ECO
# stage after this one repairs what the swaps cost the data paths.

set ::corners {slow typical fast}
set ::clock_tree_built 1
source flow/common.tcl

read_db $build/clock_split.odb
apply_settings
apply_layer_settings
# The parasitics go in ahead of the constraints, whose port budgets count
# from clock arrivals measured as they are read.
foreach corner $::corners {
  read_spef -corner $corner $build/clock_split.spef
}
read_constraints $func_sdc
source flow/vt_swap.tcl
source scripts/port_registers.tcl
source scripts/clock_arrival.tcl

proc progress {message} {
  puts "clock_eco [clock format [clock seconds] -format %H:%M:%S]: $message"
  flush stdout
}
progress "design and parasitics read"

# Aims (ps): the port window is 5% of the 1 ns period, 50 ps; the clock
# slew limit at TT is 60 ps.
set port_aim 45.0
set sram_aim -3.0
set slew_aim 57.0
set slew_scene typical

set block [ord::get_db_block]
set out [open [report_file clock_eco.txt] w]

# Clock pins: port registers of the core_clk interfaces, SRAMs, and every
# clock pin of a register, clock gate or macro for the slew
set port_pins [dict create]
foreach port [get_ports {weight_* hidden_* grad_* loss_*}] {
  foreach pin [port_registers [port_net $port] [get_property $port direction]] {
    dict set port_pins [get_full_name $pin] $pin
  }
}
set sram_pins [dict create]
set sink_pins [dict create]
set sink_iterms [dict create]
foreach inst [get_cells *] {
  set clock [clock_port $inst]
  if {$clock eq ""} continue
  set pin [$inst find_pin $clock]
  if {[$pin net] eq "NULL"} continue
  dict set sink_pins [get_full_name $pin] $pin
  dict set sink_iterms [[sta::sta_to_db_inst $inst] findITerm $clock] 1
  if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
    dict set sram_pins [get_full_name $pin] $pin
  }
}
if {[dict size $sram_pins] != 10} {
  error "clock_eco: [dict size $sram_pins] SRAM clock pins, expected 10"
}
flush stdout
puts $out "[dict size $port_pins] port register clock pins, [dict size $sram_pins] SRAM clock pins, [dict size $sink_pins] clock pins"

set scene_of [dict create]
foreach corner $::corners {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL" || $scene eq ""} {
    error "clock_eco: no scene $corner"
  }
  dict set scene_of $corner $scene
}

proc core_arrival {pin corner} {
  set times [arrivals $pin $corner]
  if {![dict exists $times core_clk]} {
    error "clock_eco: [get_full_name $pin] has no core_clk arrival at $corner"
  }
  return [dict get $times core_clk]
}

proc pin_slew {pin corner} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list [dict get $::scene_of $corner]] max 0 3]
      if {![string is double -strict $text]} {
        error "clock_eco: unparsed slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

proc register_means {} {
  set means [dict create]
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  return $means
}

# Each item over its aim: {excess kind pin corner figure}, the worst first,
# with the total excess
proc clock_misses {means} {
  # The path iterators read the arrivals as they stand: the timer brings
  # them up to date for a slack.
  sta::worst_slack_cmd max
  set misses {}
  set total 0.0
  foreach corner $::corners {
    set tree [dict get $means $corner]
    set times [dict create]
    dict for {name pin} $::port_pins {
      dict set times $name [core_arrival $pin $corner]
    }
    set port_mean [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
    dict for {name time} $times {
      set off [expr {abs($time - $tree) > abs($time - $port_mean) ? $time - $tree : $time - $port_mean}]
      set excess [expr {abs($off) - $::port_aim}]
      if {$excess > 0} {
        lappend misses [list $excess [expr {$off > 0 ? "late" : "early"}] $name $corner $off]
        set total [expr {$total + $excess}]
      }
    }
    dict for {name pin} $::sram_pins {
      set off [expr {[core_arrival $pin $corner] - $tree}]
      set excess [expr {$off - $::sram_aim}]
      if {$excess > 0} {
        lappend misses [list $excess late $name $corner $off]
        set total [expr {$total + $excess}]
      }
    }
  }
  dict for {name pin} $::sink_pins {
    set slew [pin_slew $pin $::slew_scene]
    set excess [expr {$slew - $::slew_aim}]
    if {$excess > 0} {
      lappend misses [list $excess slew $name $::slew_scene $slew]
      set total [expr {$total + $excess}]
    }
  }
  return [list $total [lsort -real -decreasing -index 0 $misses]]
}

# The clock cells on a pin's clock path, its own driver first, up to the
# clock port
proc clock_path_cells {name} {
  set pin [sta::find_pin $name]
  set cells {}
  set net [$pin net]
  while {$net ne "NULL"} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} break
    set inst [$driver instance]
    lappend cells [get_full_name $inst]
    set input ""
    foreach candidate [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      if {[get_name [$candidate port]] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq "" || [$input net] eq "NULL"} break
    set net [$input net]
  }
  return $cells
}

# Clock pins below a clock cell. A swap moves every one of them, and each
# trial times them all again, so only cells with few of them are tried.
set max_subtree 48
proc subtree_sinks {inst} {
  set name [$inst getName]
  if {[info exists ::subtree_count($name)]} {
    return $::subtree_count($name)
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[dict exists $::sink_iterms $load]} {
        incr count
      }
      # buffers, inverters and clock gates
      if {![$other isBlock] && [regexp {^(BUF|INV|ICG)} [[$other getMaster] getName]]} {
        incr count [subtree_sinks $other]
      }
    }
  }
  set ::subtree_count($name) $count
  return $count
}

proc report_misses {label misses} {
  lassign $misses total items
  puts $::out [format "%s: %d items over their aims, total excess %.1f ps" $label [llength $items] $total]
  foreach item [lrange $items 0 14] {
    lassign $item excess kind name corner figure
    puts $::out [format "  %-5s %-7s %+7.1f ps (%.1f over the aim) %s" $kind $corner $figure $excess $name]
  }
  flush $::out
}

progress "clock pins found"
report_worst_slack -max
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set means [register_means]
progress "register means"
puts $out "register means: [dict map {corner time} $means {format %.1f $time}]"
set misses [clock_misses $means]
progress "misses read"
report_misses "before" $misses

# Rounds: for each item still over its aim, the cells on its clock path, its
# own driver first, take one flavour faster (late pin, slew) or slower
# (early pin) until a swap lowers the total excess. The register means are
# read again after each round.
set swaps {}
for {set round 1} {$round <= 6} {incr round} {
  lassign $misses total items
  if {![llength $items]} break
  set kept 0
  set tried [dict create]
  foreach item $items {
    lassign $item excess kind name corner figure
    # An item that an earlier swap of this round brought inside its aim
    if {[lsearch -exact -index 2 [lindex $misses 1] $name] < 0} continue
    set step [expr {$kind eq "early" ? -1 : 1}]
    set cells [clock_path_cells $name]
    if {$kind eq "slew"} {
      set cells [lrange $cells 0 0]
    }
    foreach cell $cells {
      # A cell is tried once a round in each direction: the items that share
      # it share its trial.
      if {[dict exists $tried "$cell $step"]} continue
      dict set tried "$cell $step" 1
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [$inst isBlock]} continue
      if {[subtree_sinks $inst] > $max_subtree} break
      set old [swap_vt $inst $step]
      if {$old eq ""} continue
      set trial [clock_misses $means]
      puts $out [format "  trial %s %s -> %s (%d clock pins below): total excess %.1f -> %.1f ps" $cell $old \
        [[$inst getMaster] getName] [subtree_sinks $inst] [lindex $misses 0] [lindex $trial 0]]
      if {[lindex $trial 0] < [lindex $misses 0] - 0.05} {
        puts $out [format "round %d: %s %s -> %s for %s %s at %s, total excess %.1f -> %.1f ps" $round $cell $old \
          [[$inst getMaster] getName] $kind $name $corner [lindex $misses 0] [lindex $trial 0]]
        flush $out
        lappend swaps [list $cell $old [[$inst getMaster] getName]]
        set misses $trial
        progress "round $round: [llength $swaps] swaps, total excess [format %.1f [lindex $misses 0]] ps"
        incr kept
        break
      }
      restore_master $inst $old
    }
  }
  set means [register_means]
  set misses [clock_misses $means]
  if {!$kept} break
}

puts $out "register means: [dict map {corner time} $means {format %.1f $time}]"
report_misses "after [llength $swaps] swaps" $misses
puts $out [format "worst setup slack %.2f -> %.2f ps, worst hold slack %.2f -> %.2f ps (SS, TT and FF)" \
  $start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]] $start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

save_checkpoint clock_eco
