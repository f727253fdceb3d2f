# Timing ECO on the routed database: repair on extracted parasitics, then
# route only the nets that changed
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint drt

set block [ord::get_db_block]
foreach corner $::corners {
  read_spef -corner $corner $build/drt.spef
}

set timing [report_file eco_timing.txt]
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing

# Cells and their masters before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup is mended by sizing and Vt swaps alone. Rebuffering builds its trees
# from global routes, which a routed database loaded from disk lacks
# (RSZ-0074 on r3).
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_utilization 78
repair_timing -hold -hold_margin 3 -max_utilization 80 -max_buffer_percent 20

# Unchanged cells stay where they are, so that only new and resized cells
# move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] cells added or resized"

# The wires of every net on a changed cell are routed again.
set nets {}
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
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

if {[llength $changed]} {
  detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -verbose 1
}
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}

estimate_parasitics -global_routing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing
puts [exec cat $timing]

connect_supplies
save_checkpoint eco
