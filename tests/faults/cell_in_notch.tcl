# Deliberately breaks a finished database for the utilization check: one
# standard cell moved into the notch.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round([[odb::dbDoubleProperty_find $block fce_notch_x] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbDoubleProperty_find $block fce_notch_y] getValue] * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] && ![$inst isFixed]} {
    break
  }
}
set x [expr {($notch_x + [$die xMax]) / 2}]
set y [expr {($notch_y + [$die yMax]) / 2}]
$inst setLocation $x $y
puts [format "moved %s to %.3f %.3f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
write_db $::env(BROKEN_DB)

# Start of the failure line that the check must print
set expected [open $::env(EXPECTED) w]
puts $expected "FAIL [$inst getName] ([[$inst getMaster] getName]) at"
close $expected
