# Threshold-voltage flavours of the standard cells of an issime_fce database
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_limit 35.0
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Standard cells by flavour
# Taps, fill and decap are left out, and so are the macros.
set flavours {L LVT R RVT SL SLVT}
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set unparsed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {BLOCK CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    fail "[$inst getName] is a [$master getName] of class $type, which this check does not count"
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    if {$unparsed < 20} {
      fail "[$inst getName] is a [$master getName], which has no ASAP7 flavour suffix"
    } else {
      incr failures
    }
    incr unparsed
    continue
  }
  set flavour [dict get $flavours $suffix]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total_count [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {!$total_count} {
  error "the database holds no standard cell"
}
puts [format "%-6s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach flavour {LVT RVT SLVT} {
  puts [format "%-6s %8d %7.1f%% %12.1f %7.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total_count}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts [format "%-6s %8d %8s %12.1f" total $total_count "" $total_area]

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total_count}]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT is %.1f%% of the cells, above %.0f%%" $slvt_share $slvt_limit]
}

puts ""
if {$failures} {
  puts [format "check_vt: FAIL, %d failures, SLVT %.1f%% of %d cells in %s" $failures $slvt_share $total_count $::env(ODB)]
  exit 1
}
puts [format "check_vt: PASS, SLVT %.1f%% of %d cells (at most %.0f%%) in %s" $slvt_share $total_count $slvt_limit $::env(ODB)]
