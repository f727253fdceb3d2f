# Floorplan: L-shaped outline, macro columns, notch keep-out and pins
source flow/common.tcl

read_verilog $build/synth.v
link_design $design
apply_settings
read_constraints $func_sdc
require_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc macro_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] && [string match fakeram* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set weight_buffers [list [macro_named *weight_buf0*] [macro_named *weight_buf1*]]
set hidden_buffers {}
set dhidden_buffers {}
foreach index {0 1 2 3} {
  lappend hidden_buffers [macro_named *_hidden_buf$index*]
  lappend dhidden_buffers [macro_named *dhidden_buf$index*]
}
lassign [master_size [lindex $hidden_buffers 0]] narrow_width macro_height
lassign [master_size [lindex $dhidden_buffers 0]] wide_width

# Outline
# The area is fixed at RTL freeze: synthesis of the frozen RTL (c1f44d3) gave
# an L of 57,935.7 um2 at the starting utilization of 52%. The shape is the
# specification's: a rectangle of about 1.6:1 with the northeast notch of 35%
# of the width and 40% of the height, and a die bounding box of at most
# 69,000 um2. The L that the current netlist would need is printed beside it.
set utilization 0.52
set frozen_l_area 57935.7
set aspect 1.6
set aspect_band {1.57 1.63}
set max_die_area 69000.0
set notch_width_share 0.35
set notch_height_share 0.40
set strip_width 18.0
set halo 2.0
set min_row_width 14.0
set l_area_target [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# The core stands 2.16 um inside the south and north die edges, so that the
# outer rails of the first and last rows can take vias to the straps, and
# 2.16 um keeps rows and pins on track. Its height solves
#   (1 - 0.35 x 0.40) x aspect x (height + 2 x 2.16) x height = frozen L
# and is rounded to 16 rows (4.32 um), the common step of the rows (0.27 um)
# and the M4 tracks (0.048 um), so that the top macros, flush with the top
# row, keep their M4 pins on track.
set core_margin 2.16
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set quadratic_b [expr {2.0 * $core_margin}]
set quadratic_c [expr {-$frozen_l_area / ($l_share * $aspect)}]
set solved_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $quadratic_c)) / 2.0}]
set row_step [expr {16 * $row_height}]
set core_height [expr {round($solved_height / $row_step) * $row_step}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$aspect * $die_height}]
set derived_width [expr {$l_area_target / ($core_height * $l_share)}]
set stack_gap [expr {$core_height - 2 * $macro_height}]

# East leg: dHidden 2 under the notch edge, dHidden 3 beside the output strip
set dhidden3_x [expr {floor(($core_width - $strip_width - $wide_width) / $site_width) * $site_width}]
set core_width [expr {ceil(($dhidden3_x + $wide_width + $strip_width) / $site_width) * $site_width}]
set die_width $core_width
set notch_x [on_grid [expr {(1.0 - $notch_width_share) * $core_width}] $site_width]
set notch_y [expr {$core_margin + [on_grid [expr {(1.0 - $notch_height_share) * $core_height}] $row_height]}]
set dhidden2_x $notch_x

# In the west part, channels A, B and S share the width left by the columns
# in the proportions of the first sketch (45.28, 44.58 and 26.35 um at 307 um).
set column_width [expr {3 * $narrow_width + $wide_width}]
set scale [expr {($notch_x - $column_width) / (45.28 + 44.58 + 26.35)}]
set hidden01_x [on_grid [expr {$narrow_width + 45.28 * $scale}] $site_width]
set hidden23_x [expr {ceil(($hidden01_x + $narrow_width) / $site_width) * $site_width}]
set dhidden01_x [on_grid [expr {$hidden23_x + $narrow_width + 44.58 * $scale}] $site_width]
set bottom_y $core_margin
set core_top [expr {$core_margin + $core_height}]
set top_y [expr {$core_top - $macro_height}]

set channel_a [expr {$hidden01_x - $narrow_width}]
set channel_b [expr {$dhidden01_x - $hidden23_x - $narrow_width}]
set channel_s [expr {$notch_x - $dhidden01_x - $wide_width}]
set channel_c [expr {$dhidden3_x - $notch_x - $wide_width}]
foreach {name width} [list A $channel_a B $channel_b S $channel_s C $channel_c strip $strip_width] {
  if {$width - 2 * $halo < $min_row_width && !($name eq "strip" && $width - $halo >= $min_row_width)} {
    error "channel $name is $width um wide, which leaves rows under $min_row_width um"
  }
}

set l_area [expr {$core_width * $core_height - ($core_width - $notch_x) * ($core_top - $notch_y)}]
set die_ratio [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
if {$die_ratio < [lindex $aspect_band 0] || $die_ratio > [lindex $aspect_band 1]} {
  error [format "the die is %.3f x %.3f um, %.3f:1, outside %s to %s" $die_width $die_height $die_ratio {*}$aspect_band]
}
if {$die_area > $max_die_area} {
  error [format "the die's bounding box is %.1f um2, over %.0f" $die_area $max_die_area]
}
set outline [open [report_file floorplan_outline.txt] w]
puts $outline [format "cell area           %10.1f um2" $cell_area]
puts $outline [format "macro area          %10.1f um2" $macro_area]
puts $outline [format "die                 %10.3f x %.3f um (%.3f:1), %.1f um2" $die_width $die_height $die_ratio $die_area]
puts $outline [format "width at 52%%        %10.3f um from this netlist at this height" $derived_width]
puts $outline [format "core                %10.3f x %.3f um at y = %.3f um" $core_width $core_height $core_margin]
puts $outline [format "notch               x > %.3f um, y > %.3f um (%.3f x %.3f um of the core)" \
  $notch_x $notch_y [expr {$core_width - $notch_x}] [expr {$core_top - $notch_y}]]
puts $outline [format "L area              %10.1f um2" $l_area]
puts $outline [format "utilization         %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
puts $outline [format "channels A B S C    %.2f %.2f %.2f %.2f um" $channel_a $channel_b $channel_s $channel_c]
puts $outline [format "columns x           WB 0  HB0/1 %.3f  HB2/3 %.3f  DH0/1 %.3f  DH2 %.3f  DH3 %.3f  strip %.3f-%.3f" \
  $hidden01_x $hidden23_x $dhidden01_x $dhidden2_x $dhidden3_x [expr {$dhidden3_x + $wide_width}] $core_width]
puts $outline [format "macro rows y        %.3f and %.3f, %.3f um apart" $bottom_y $top_y [expr {$top_y - $bottom_y - $macro_height}]]
close $outline
puts [exec cat [report_file floorplan_outline.txt]]

# Die and rows
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $core_margin $core_width $core_top]
source $platform/openRoad/make_tracks.tcl
apply_layer_settings

# Notch: no rows, no cells, no wires. The integrator places the core's vector
# register file there. The row just below the notch is cut as well, because
# its upper rail is centred on the notch edge and would reach into it.
set notch_llx [expr {round($notch_x * $dbu)}]
set notch_lly [expr {round($notch_y * $dbu)}]
set die_urx [expr {round($die_width * $dbu)}]
set die_ury [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_lly} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_llx - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block $notch_llx $notch_lly $die_urx $die_ury
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_llx $notch_lly $die_urx $die_ury
  }
}

# Macros, in columns with their pins on the channels
set placements [list \
  [lindex $weight_buffers 0] 0 $bottom_y MY \
  [lindex $weight_buffers 1] 0 $top_y MY \
  [lindex $hidden_buffers 0] $hidden01_x $bottom_y R0 \
  [lindex $hidden_buffers 1] $hidden01_x $top_y R0 \
  [lindex $hidden_buffers 2] $hidden23_x $bottom_y MY \
  [lindex $hidden_buffers 3] $hidden23_x $top_y MY \
  [lindex $dhidden_buffers 0] $dhidden01_x $bottom_y R0 \
  [lindex $dhidden_buffers 1] $dhidden01_x $top_y R0 \
  [lindex $dhidden_buffers 2] $dhidden2_x $bottom_y MY \
  [lindex $dhidden_buffers 3] $dhidden3_x $bottom_y R0]
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  puts [format "%-40s %-3s %9.3f %9.3f" [$inst getName] $orient [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if {[$box yMin] != round($bottom_y * $dbu) && [$box yMax] != round($core_top * $dbu)} {
    error "[$inst getName] is not flush with the core edge"
  }
}

# Row keep-outs around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
proc ports_matching {args} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc span {from to} {
  return [format "%.3f-%.3f" [expr {$from + $::halo}] [expr {$to - $::halo}]]
}

set hidden_low {}
set hidden_high {}
foreach name [ports_matching hidden_*] {
  if {[regexp {^hidden_tdata\[(\d+)\]$} $name -> bit] && $bit < 64} {
    lappend hidden_low $name
  } else {
    lappend hidden_high $name
  }
}
set channel_s_x [expr {$dhidden01_x + $wide_width}]

set_io_pin_constraint -pin_names [ports_matching weight_*] -region left:[span [expr {$bottom_y + $macro_height}] $top_y]
set_io_pin_constraint -pin_names $hidden_low -region bottom:[span $narrow_width $hidden01_x]
set_io_pin_constraint -pin_names $hidden_high -region bottom:[span [expr {$hidden23_x + $narrow_width}] $dhidden01_x]
set_io_pin_constraint -pin_names [ports_matching ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*] -region bottom:[span $channel_s_x $notch_x]
set_io_pin_constraint -pin_names [ports_matching grad_* loss_*] -region right:[span $bottom_y $notch_y]
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude right:$notch_y-$die_height

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
connect_supplies

# Figures that the floorplan check reads back
odb::dbDoubleProperty_create $block fce_notch_x $notch_x
odb::dbDoubleProperty_create $block fce_notch_y $notch_y
odb::dbDoubleProperty_create $block fce_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block fce_halo $halo

require_legal_macros
save_checkpoint floorplan
