# Power of each window of one scenario at one corner, with the instances' power when asked

set pre_tree_stages {synth floorplan tapcell pdn scan global_place stitch place place_repair}
set corner $::env(POWER_CORNER)
set scenario $::env(POWER_SCENARIO)
set out $::env(POWER_OUT)
set session [open $out/${scenario}_$corner.session w]

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what '$path' is missing"
  }
}

# Libraries of the corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) {
  require_file $lib "Liberty file"
  read_liberty $lib
}
puts $session "corner $corner"

# Database, clocks and parasitics
require_file $::env(POWER_ODB) "database"
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block fce_stage]
if {$property eq "NULL"} {
  error "$::env(POWER_ODB) has no fce_stage property"
}
set stage [$property getValue]
set tree_built [expr {$stage ni $pre_tree_stages}]
puts $session "stage $stage"

set ::clock_tree_built $tree_built
require_file $::env(POWER_SDC) "constraints"
read_sdc $::env(POWER_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts $session "clocks propagated"
} else {
  puts $session "clocks ideal"
}

if {$::env(POWER_SPEF) ne ""} {
  require_file $::env(POWER_SPEF) "SPEF"
  read_spef $::env(POWER_SPEF)
  puts $session "parasitics spef"
} elseif {[info exists ::env(POWER_ESTIMATE)] && $::env(POWER_ESTIMATE) eq "1"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts $session "parasitics estimate"
} else {
  error "no SPEF given, and estimates are not allowed (POWER_ESTIMATE=1 allows them for development)"
}
flush $session

# Instances with power
# Fillers carry no power and are nine tenths of the instances, so they are
# left out of the instance lists.
set cells [get_cells * -filter {ref_name !~ FILLER*}]
set scene [sta::cmd_scene]

# Windows
# Window names hold no underscore, so the scenario's own windows are the
# files named after it and one more word. half must not read half_55's.
set vcds {}
foreach vcd [lsort [glob -nocomplain $::env(POWER_ACTIVITY)/${scenario}_*.vcd]] {
  if {[regexp "^${scenario}_\[a-z0-9\]+\$" [file rootname [file tail $vcd]]]} {
    lappend vcds $vcd
  }
}
if {![llength $vcds]} {
  error "no window VCD of $scenario in $::env(POWER_ACTIVITY)"
}
foreach vcd $vcds {
  set name [file rootname [file tail $vcd]]
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $out/${name}_$corner.annotation
  report_power -format json -digits 6 > $out/${name}_$corner.json
  if {$::env(POWER_INSTANCES) eq "1"} {
    set list [open $out/${name}_$corner.instances w]
    foreach inst $cells {
      puts $list "[get_full_name $inst]\t[get_property $inst ref_name]\t[sta::instance_power $inst $scene]"
    }
    close $list
  }
  puts $session "window $name"
  flush $session
}
close $session
