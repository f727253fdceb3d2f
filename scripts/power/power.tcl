# Power of the final database at TT, for the activity of each window of a batch of scenarios

set pre_tree_stages {synth floorplan tapcell pdn scan global_place stitch place place_repair}
set out $::env(POWER_OUT)
set batch $::env(POWER_BATCH)
set facts [list "session $batch"]

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what '$path' is missing"
  }
}

# Libraries
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) {
  require_file $lib "Liberty file"
  read_liberty $lib
}

# Database and clocks
require_file $::env(POWER_ODB) "database"
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block fce_stage]
if {$property eq "NULL"} {
  error "$::env(POWER_ODB) has no fce_stage property"
}
set stage [$property getValue]
set tree_built [expr {$stage ni $pre_tree_stages}]
lappend facts "stage $stage"

# The port budgets of the constraints follow the tree once it exists, as in
# the flow, so the flag is set before they are read.
set ::clock_tree_built $tree_built
require_file $::env(POWER_SDC) "constraints"
read_sdc $::env(POWER_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
  lappend facts "clocks propagated"
} else {
  lappend facts "clocks ideal"
}

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
  require_file $::env(POWER_SPEF) "SPEF"
  read_spef $::env(POWER_SPEF)
  lappend facts "parasitics spef"
} elseif {$::env(POWER_ESTIMATE) eq "1"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  lappend facts "parasitics estimate"
} else {
  error "no SPEF given, and estimates are not allowed (POWER_ESTIMATE=1 allows them for development)"
}

# Windows
# Every VCD annotates the same pins, so each read replaces the last one's
# activities completely, also across the scenarios of a batch. Window names
# hold no underscore, so a scenario's own windows are the files named after
# it and one more word. half must not read half_55's. Each scenario has a
# session file of its own, which lists the windows as they are done.
foreach scenario $::env(POWER_SCENARIOS) {
  set vcds {}
  foreach vcd [lsort [glob -nocomplain $::env(POWER_ACTIVITY)/${scenario}_*.vcd]] {
    if {[regexp "^${scenario}_\[a-z0-9\]+\$" [file rootname [file tail $vcd]]]} {
      lappend vcds $vcd
    }
  }
  if {![llength $vcds]} {
    error "no window VCD of $scenario in $::env(POWER_ACTIVITY)"
  }

  set session [open $out/$scenario.session w]
  puts $session [join $facts "\n"]
  flush $session
  foreach vcd $vcds {
    set name [file rootname [file tail $vcd]]
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    report_activity_annotation > $out/$name.annotation
    report_power -format json -digits 6 > $out/$name.json
    puts $session "window $name"
    flush $session
  }
  close $session
}
