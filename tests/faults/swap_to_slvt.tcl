# Deliberately breaks a finished database for the SLVT check: LVT and RVT
# cells swapped to their SLVT twins until SLVT is 40% of the cells.
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } else {
    lappend cells $inst
  }
}
set target [expr {int(0.40 * ($slvt + [llength $cells])) + 1}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  set twin [$db findMaster [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT, $slvt SLVT cells in all"
write_db $::env(BROKEN_DB)

# Start of the failure line that the check must print
set expected [open $::env(EXPECTED) w]
puts $expected "FAIL SLVT is"
close $expected
