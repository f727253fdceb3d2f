# Deliberately breaks a database with a clock tree for the port clock check:
# the register behind weight_tdata[0] gets its clock through eight buffers.
source flow/common.tcl
read_db $::env(SOURCE_DB)
apply_settings
set db [ord::get_db]
set block [ord::get_db_block]

# First register behind the port, through the port buffer
set net [[$block findBTerm {weight_tdata[0]}] getNet]
set register ""
while {$register eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$register eq "" && $next eq ""} {
    error "weight_tdata\[0\] reaches no register through buffers"
  }
  set net $next
}

# Delay chain ahead of its clock pin
set clock_pin [$register findITerm CLK]
set source [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master fault_clock_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block fault_clock_delay_net_$index]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $delayed
  set source $delayed
}
$clock_pin connect $source
connect_supplies
puts "delayed the clock of [$register getName] through 8 buffers"

# The new nets are in no extracted SPEF, so the copy gets estimated
# parasitics of its own.
estimate_parasitics -placement -spef_file $::env(BROKEN_SPEF)
write_db $::env(BROKEN_DB)

# Start of the failure line that the check must print. The timer prints names
# without the escapes that the database keeps.
set expected [open $::env(EXPECTED) w]
puts $expected "FAIL weight: [regsub -all {\\(.)} [$register getName] {\1}]/CLK (register)"
close $expected
