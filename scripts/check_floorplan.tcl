# Floorplan and scan check of a placed issime_fce database
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set max_signal_layer M7
set utilization_band {49.0 55.0}
set strip_width 18.0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc property {name} {
  set found [odb::dbDoubleProperty_find $::block $name]
  if {$found eq "NULL"} {
    error "the database has no property $name: it was not made by flow/floorplan.tcl"
  }
  return [$found getValue]
}

proc overlaps {box llx lly urx ury} {
  return [expr {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [property fce_notch_x]
set notch_y [property fce_notch_y]
set halo [property fce_halo]
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
set tolerance [expr {round(0.06 * $dbu)}]

# Outline: the specification's shape, at the area fixed at RTL freeze
set aspect_band {1.57 1.63}
set max_die_area 69000.0
set notch_shares {0.35 0.40}
set share_tolerance 0.01
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_ratio [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
set notch_width_share [expr {([um [$core xMax]] - $notch_x) / [um [$core dx]]}]
set notch_height_share [expr {([um [$core yMax]] - $notch_y) / [um [$core dy]]}]
set outline [format "die %.3f x %.3f um, %.3f:1, %.1f um2; notch %.1f%% of the width and %.1f%% of the height" \
  $die_width $die_height $die_ratio $die_area [expr {100 * $notch_width_share}] [expr {100 * $notch_height_share}]]
set bad {}
if {$die_ratio < [lindex $aspect_band 0] || $die_ratio > [lindex $aspect_band 1]} {
  lappend bad "width over height outside [lindex $aspect_band 0] to [lindex $aspect_band 1]"
}
if {$die_area > $max_die_area} {
  lappend bad [format "bounding box over %.0f um2" $max_die_area]
}
foreach share [list $notch_width_share $notch_height_share] planned $notch_shares what {width height} {
  if {abs($share - $planned) > $share_tolerance} {
    lappend bad [format "notch %s share off %.0f%% by more than %.0f points" $what [expr {100 * $planned}] [expr {100 * $share_tolerance}]]
  }
}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$core xMax] != [$die xMax] || [$core xMin] != [$die xMin]} {
  lappend bad "the core does not span the die's width from the origin"
}
if {[llength $bad]} {
  fail "$outline: [join $bad {; }]"
} else {
  pass $outline
}

# Cells are judged only once legalized
set stage [odb::dbStringProperty_find $block fce_stage]
set legal [expr {$stage ne "NULL" && [$stage getValue] eq "place"}]

# Utilization of the L-shaped core
set l_area [expr {[um [$core dx]] * [um [$core dy]] - ([um [$core xMax]] - $notch_x) * ([um [$core yMax]] - $notch_y)}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned [expr {100.0 * ([property fce_synth_cell_area] + $macro_area) / $l_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
lassign $utilization_band low high
if {$planned < $low || $planned > $high} {
  fail [format "utilization at floorplan %.1f%% is outside %.0f to %.0f%%" $planned $low $high]
} else {
  pass [format "utilization at floorplan %.1f%%, now %.1f%% of the L (%.1f um2)" $planned $placed $l_area]
}

# Notch
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] \
      && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
    set blocked 1
  }
}
if {$blocked} {
  pass "a hard placement blockage covers the notch"
} else {
  fail "no hard placement blockage covers the notch"
}
set entries 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] \
        && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing obstruction covers the notch on [$layer getName]"
    incr entries
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    fail "row [$row getName] enters the notch"
    incr entries
  }
}
foreach inst [$block getInsts] {
  if {($legal || [$inst isBlock]) && [$inst isPlaced] && [overlaps [$inst getBBox] {*}$notch]} {
    fail "[$inst getName] lies in the notch"
    incr entries
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire {*}$notch]} {
        set layer [expr {[$wire isVia] ? "a via layer" : [[$wire getTechLayer] getName]}]
        fail "a [$net getName] wire on $layer enters the notch"
        incr entries
        break
      }
    }
  }
}
if {!$entries && $legal} {
  pass "routing obstructions on every layer cover the notch, and no row, cell or supply wire enters it"
} elseif {!$entries} {
  pass "routing obstructions on every layer cover the notch, and no row, macro or supply wire enters it (cells are not legalized yet)"
}

# Macros
set orientations {
  *weight_buf0* MY *weight_buf1* MY
  *_hidden_buf0* R0 *_hidden_buf1* R0 *_hidden_buf2* MY *_hidden_buf3* MY
  *dhidden_buf0* R0 *dhidden_buf1* R0 *dhidden_buf2* MY *dhidden_buf3* R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}
foreach {pattern orient} $orientations {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set place [format "%s at %.3f %.3f" [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is $place, expected $orient"
  } elseif {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  } elseif {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    fail "[$inst getName] is $place, flush with neither the south nor the north core edge"
  } elseif {[string match *weight_buf* [$inst getName]] && [$box xMin] != [$core xMin]} {
    fail "[$inst getName] is $place, off the west core edge"
  } else {
    pass "[$inst getName] $place"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  if {[overlaps $box {*}$notch]} {
    fail "[$inst getName] enters the notch"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep-outs around the macros, less a grid step of rounding
set keep_out [expr {round($halo * $dbu) - $tolerance}]
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] - $keep_out}]
  set lly [expr {[$box yMin] - $keep_out}]
  set urx [expr {[$box xMax] + $keep_out}]
  set ury [expr {[$box yMax] + $keep_out}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $llx $lly $urx $ury]} {
      fail "row [$row getName] lies within $halo um of [$inst getName]"
      incr crowded
    }
  }
}
foreach inst [$block getInsts] {
  if {!$legal || [$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[overlaps $cell [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]} {
      fail "[$inst getName] lies within $halo um of [$macro getName]"
      incr crowded
    }
  }
}
if {!$crowded && $legal} {
  pass "no row or cell within $halo um of a macro"
} elseif {!$crowded} {
  pass "no row within $halo um of a macro (cells are not legalized yet)"
}

# Output strip
set east_macro ""
foreach inst $macros {
  if {[string match *dhidden_buf3* [$inst getName]]} {
    set east_macro $inst
  }
}
if {$east_macro ne ""} {
  set strip [um [expr {[$core xMax] - [[$east_macro getBBox] xMax]}]]
  if {abs($strip - $strip_width) > 0.06} {
    fail [format "output strip is %.3f um wide, expected %.1f" $strip $strip_width]
  } else {
    pass [format "output strip %.3f um" $strip]
  }
}

# Pins
set sides {
  weight_* west
  hidden_* south ahb_* south core_clk south fabric_clk south core_rst_n south fabric_rst_n south scan_* south
  grad_* east loss_* east
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    incr misplaced
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    if {$side ne $expected} {
      fail "$name is on the $side edge, expected $expected"
      incr misplaced
    } elseif {[overlaps $box {*}$notch] || ($side eq "east" && [$box yMax] > [lindex $notch 1])} {
      fail "$name lies on a notch edge"
      incr misplaced
    } elseif {[$layer getRoutingLevel] > [[$tech findLayer $max_signal_layer] getRoutingLevel]} {
      fail "$name is on [$layer getName], above $max_signal_layer"
      incr misplaced
    }
  }
  incr counted
}
if {!$misplaced} {
  pass "$counted signal pins on their edges, none north or on the notch"
}

# Routing layers
set top [$block getMaxRoutingLayer]
set limit [[$tech findLayer $max_signal_layer] getRoutingLevel]
if {$top <= 0} {
  fail "the database holds no signal routing layer range"
} elseif {$top > $limit} {
  fail "signal routing goes up to [[$tech findRoutingLayer $top] getName], above $max_signal_layer"
} else {
  pass "signal routing up to [[$tech findRoutingLayer $top] getName]"
}

# Scan chains, followed through the buffers and inverters of repair
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next [output_net $inst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB)} $master] && $next ne "NULL"} {
      lappend found {*}[scan_loads $next $inverted]
    } elseif {[string match INV* $master] && $next ne "NULL"} {
      lappend found {*}[scan_loads $next [expr {!$inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inverted]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set end "no port"
  while {$length <= $scan_flops} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] load inverted
    incr inversions $inverted
    if {[string match *BTerm* $load]} {
      set end [$load getName]
      break
    }
    incr length
    incr inversions
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$index\]" || $length == 0} {
    fail "scan_in\[$index\] reaches $end after $length flops"
  } else {
    pass "chain $index: $length flops, [expr {$inversions % 2 ? {inverting} : {non-inverting}}]"
    incr chains
    incr chained $length
  }
}
if {$chains != 9} {
  fail "$chains complete scan chains, expected 9"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures} {
  puts "check_floorplan: $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: all checks passed in $::env(CHECK_DB)"
