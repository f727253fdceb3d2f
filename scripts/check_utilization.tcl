# Utilization of the L-shaped core of a finished issime_fce database
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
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

# The L
# The notch is the northeast corner of the core above fce_notch_y and east of
# fce_notch_x, as the floorplan recorded it.
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [property fce_notch_x]
set notch_y [property fce_notch_y]
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
set box_area [expr {[um [$core dx]] * [um [$core dy]]}]
set l_area [expr {$box_area - ([um [$core xMax]] - $notch_x) * ([um [$core yMax]] - $notch_y)}]
puts [format "die                 %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts [format "core box            %.3f x %.3f um at %.3f %.3f, %.1f um2" \
  [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] $box_area]
puts [format "notch               x > %.3f um, y > %.3f um" $notch_x $notch_y]
puts [format "L core area         %.1f um2" $l_area]

if {[lindex $notch 0] <= [$core xMin] || [lindex $notch 0] >= [$core xMax] \
    || [lindex $notch 1] <= [$core yMin] || [lindex $notch 1] >= [$core yMax]} {
  fail "the notch corner lies outside the core, so the core is no L"
}

# The recorded notch must be the one that the database blocks.
set blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [lindex $notch 0] && [$box yMin] == [lindex $notch 1] \
      && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    incr blockages
  }
}
if {!$blockages} {
  fail "no hard placement blockage starts at the recorded notch corner"
}

# Rows
set row_area 0.0
set row_x_min [$core xMax]
set row_x_max [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  set row_x_min [expr {min($row_x_min, [$box xMin])}]
  set row_x_max [expr {max($row_x_max, [$box xMax])}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "row [$row getName] leaves the core box"
  } elseif {[overlaps $box {*}$notch]} {
    fail "row [$row getName] enters the notch"
  }
}
if {$row_x_min != [$core xMin] || $row_x_max != [$core xMax]} {
  fail [format "the rows span %.3f to %.3f um, not the core width" [um $row_x_min] [um $row_x_max]]
}

# Instances by class
set counts [dict create cell 0 tap 0 fill 0 macro 0]
set areas [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0]
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  switch -- $type {
    BLOCK {
      set class macro
    }
    CORE_WELLTAP {
      set class tap
    }
    CORE_SPACER {
      set class fill
    }
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
      set class cell
    }
    default {
      fail "[$inst getName] is a [$master getName] of class $type, which this check does not count"
      continue
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [area $master]}]

  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    incr outside
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] || [overlaps $box {*}$notch]} {
    if {$outside < 20} {
      fail [format "%s (%s) at %.3f %.3f lies outside the L" [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]]]
    } else {
      incr ::failures
    }
    incr outside
  }
}
if {$outside} {
  puts "$outside instances outside the L or unplaced"
}

# Utilization
set cell_area [dict get $areas cell]
set tap_area [dict get $areas tap]
set fill_area [dict get $areas fill]
set macro_area [dict get $areas macro]
set free_area [expr {$l_area - $macro_area}]
if {$row_area > $free_area} {
  fail [format "the rows (%.1f um2) exceed the L less its macros (%.1f um2)" $row_area $free_area]
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]
foreach {label class} {"standard cells" cell "taps" tap "fill and decap" fill "macros" macro} {
  puts [format "%-19s %6d  %10.1f um2" $label [dict get $counts $class] [dict get $areas $class]]
}
puts [format "rows                        %10.1f um2" $row_area]
puts [format "utilization         %.1f %% of the L (cells, taps and macros)" $utilization]
puts [format "free area           %.1f um2 (the L less its macros), %.1f %% used by cells and taps" \
  $free_area [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
puts [format "row density         %.1f %% (cells and taps), %.1f %% with fill" \
  [expr {100.0 * ($cell_area + $tap_area) / $row_area}] [expr {100.0 * ($cell_area + $tap_area + $fill_area) / $row_area}]]
puts "utilization ceiling none in the specification, so the figure is reported only"

# Outline derived from the synthesized area
# These are the floorplan's rules at the specification's starting
# utilization. At RTL freeze the derived core width is replaced by a number,
# so the two outlines may then differ.
set synth_area [property fce_synth_cell_area]
set starting_utilization 0.52
set notch_width_share 0.35
set notch_height_share 0.40
set stack_gap 24.0
set strip_width 18.0
set core_margin 2.16
set narrow ""
set wide ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    set narrow $master
  } elseif {[$master getName] eq "fakeram7_256x256"} {
    set wide $master
  }
}
if {$narrow eq "" || $wide eq ""} {
  error "the database lacks one of the SRAM macros fakeram_256x128 and fakeram7_256x256"
}
set macro_height [um [$narrow getHeight]]
set wide_width [um [$wide getWidth]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set target [expr {($synth_area + $macro_area) / $starting_utilization}]
set core_height [expr {ceil((2 * $macro_height + $stack_gap) / $row_height) * $row_height}]
set derived_height [expr {$core_height + 2 * $core_margin}]
set width [expr {$target / ($core_height * (1.0 - $notch_width_share * $notch_height_share))}]
set dhidden3_x [expr {floor(($width - $strip_width - $wide_width) / $site_width) * $site_width}]
set derived_width [expr {ceil(($dhidden3_x + $wide_width + $strip_width) / $site_width) * $site_width}]
set derived_notch_x [expr {round((1.0 - $notch_width_share) * $derived_width / $site_width) * $site_width}]
set derived_notch_y [expr {$core_margin + round((1.0 - $notch_height_share) * $core_height / $row_height) * $row_height}]
set derived_l_area [expr {$derived_width * $core_height \
  - ($derived_width - $derived_notch_x) * ($core_margin + $core_height - $derived_notch_y)}]

puts ""
puts [format "synthesized cells   %.1f um2, with macros %.1f um2 at %.0f %%" $synth_area [expr {$synth_area + $macro_area}] [expr {100 * $starting_utilization}]]
puts [format "%-19s %12s %12s %10s" "" derived actual difference]
foreach {label derived actual unit} [list \
    "die width" $derived_width [um [$die dx]] um \
    "die height" $derived_height [um [$die dy]] um \
    "notch x" $derived_notch_x $notch_x um \
    "notch y" $derived_notch_y $notch_y um \
    "die area" [expr {$derived_width * $derived_height}] [expr {[um [$die dx]] * [um [$die dy]]}] um2 \
    "L core area" $derived_l_area $l_area um2] {
  puts [format "%-19s %12.3f %12.3f %+10.3f %s" $label $derived $actual [expr {$actual - $derived}] $unit]
}

puts ""
if {$failures} {
  puts [format "check_utilization: FAIL, %d failures, utilization %.1f %% in %s" $failures $utilization $::env(ODB)]
  exit 1
}
puts [format "check_utilization: PASS, utilization %.1f %% of the L, every instance inside it, in %s" $utilization $::env(ODB)]
