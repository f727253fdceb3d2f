# Tap and end cells
source flow/common.tcl
load_checkpoint floorplan
require_constrained
require_legal_macros

set block [ord::get_db_block]
set halo [[odb::dbDoubleProperty_find $block fce_halo] getValue]

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Taps stand in every other row and bias the wells that they share with the
# rows beside them. Every point of a row must have a tap within the sign-off
# distance on its upper and on its lower well.
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set step [expr {[$block getDbUnitsPerMicron]}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc nearest_tap {x ys} {
  set best ""
  foreach y $ys {
    if {![dict exists $::taps $y]} {
      continue
    }
    foreach tap [dict get $::taps $y] {
      set distance [expr {abs($tap - $x)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [$box dy]
  set upper [list [$box yMin] [expr {[$box yMin] + $height}]]
  set lower [list [$box yMin] [expr {[$box yMin] - $height}]]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set up [nearest_tap $x $upper]
    set down [nearest_tap $x $lower]
    if {$up eq "" || $down eq "" || $up > $reach || $down > $reach} {
      puts "row [$row getName] has no tap within 30 um of x = [expr {double($x) / $step}] um"
      incr untapped
      break
    }
  }
}
if {$untapped} {
  error "$untapped rows have untapped stretches"
}
puts "[llength [$block getRows]] rows, tapped within 30 um on both wells"

connect_supplies
save_checkpoint tapcell
