# Shift-mode hold behind the input ports on the ECO's routed database,
# judged at FF alone
#
# The port budgets count from the register nearest the mean clock arrival.
# The shift constraints hold scan_en at 1 before they measure that mean, and
# with SE held at 1 the kit's ICG passes no clock edge in OpenSTA, so the
# flow's mean covered only the 306 ungated registers of core_clk (270.5 ps
# at FF on r11's ECO database) where sign-off, whose ICG arcs carry no such
# condition, takes all 11,519 (250.4 ps). The flow's reference register
# clocked 20 ps late at FF, and its shift hold from the ports read that much
# too well: the ECO saw scan_in[3] at +7.6 ps after its repair, and the
# sign-off run found -13.1 ps at FF and -6.1 ps at TT (scan_in[5] and
# scan_in[6] short at FF too). This stage reads the shift constraints with
# scan_en left free from the start, so that the mean is sign-off's, and the
# ECO's extraction with the fast corner alone, as sign-off times FF. It adds
# buffers right behind each port short of the margin and routes them. FF
# binds: on r11 every port's shift hold slack at TT lay between its FF and
# its SS figures. The new nets are timed unannotated (no wire), which
# understates the delay they add.
set ::corners {fast}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint eco
read_spef $build/eco.spef
source flow/shift_hold.tcl
source flow/route_eco.tcl

# scan_en = 1 from the shift constraints is dropped while they are read;
# every other case analysis, and scan_en = 0 from the functional ones,
# stands.
rename ::set_case_analysis ::shift_eco_set_case_analysis
proc ::set_case_analysis {value objects} {
  set kept {}
  foreach object $objects {
    if {$value ne "1" || [get_full_name $object] ne "scan_en"} {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    ::shift_eco_set_case_analysis $value $kept
  }
}

set margin 5.0
set report [report_file shift_eco.txt]
file delete $report

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
set added [repair_shift_port_hold $margin $report 12 BUFx2_ASAP7_75t_R {}]

if {![llength $added]} {
  global_route -end_incremental
  set out [open $report a]
  puts $out "every port meets the margin at FF: nothing added, nothing routed"
  close $out
  puts [exec cat $report]
  connect_supplies
  save_checkpoint shift_eco
  exit
}

# insert_buffer appends a number to each name that it is given, so the new
# cells are found by name against the cells before.
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend changed $inst
  }
}
if {[llength $changed] != [llength $added]} {
  error "shift_eco: [llength $added] buffers inserted but [llength $changed] new cells found"
}
legalize_changed $changed
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [report_file shift_eco_congestion.rpt]
route_eco shift_eco
if {![design_is_routed]} {
  error "nets are left unrouted after the shift hold ECO"
}

set out [open $report a]
puts $out "[llength $added] buffers added and legalized, [dict size $nets] nets routed again"
close $out
puts [exec cat $report]

connect_supplies
save_checkpoint shift_eco
