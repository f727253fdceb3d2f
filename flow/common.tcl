# ASAP7 views, settings and checkpoints shared by the OpenROAD stages

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set func_sdc constraints/func.sdc
set_thread_count $::env(THREADS)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Setup is timed at SS. The stages from the clock tree on load FF as well,
# for hold. The cell libraries go first, so that the session's units are ps
# and fF. The macros have one view, which both corners share.
if {![info exists ::corners]} {
  set ::corners {slow}
}
define_corners {*}$::corners
source $platform/liberty_suppressions.tcl
foreach corner $::corners {
  foreach lib $::env([dict get {slow CELL_LIBS fast FAST_CELL_LIBS typical TYPICAL_CELL_LIBS} $corner]) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set max_signal_layer M7

proc apply_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
  source $::platform/setRC.tcl
  # The tree is routed on M4 and M5 mostly, where a wire has 19 ohm/um
  # against the platform's estimate of 51.
  set_wire_rc -clock -layer M5
}

# The router's layer range needs the tracks of a floorplan.
proc apply_layer_settings {} {
  set_routing_layers -signal M2-$::max_signal_layer -clock M4-$::max_signal_layer
}

proc load_checkpoint {stage} {
  read_db $::build/$stage.odb
  apply_settings
  apply_layer_settings
  read_constraints $::func_sdc
}

proc save_checkpoint {stage} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block fce_stage]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block fce_stage $stage
  } else {
    $property setValue $stage
  }
  write_db $::build/$stage.odb.tmp
  file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
}

# Every STA warning while the constraints are read is an error, so that a
# pattern that matches nothing stops the stage.
proc read_constraints {file} {
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {source $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$file: $result"
  }
  if {[llength $::constraint_warnings]} {
    error "$file: [join $::constraint_warnings {; }]"
  }
}

proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked parts of the design"
  }
}

# Macros inside the core, fixed, on the manufacturing grid and apart. The
# standard cells are unplaced until global placement, so check_placement
# cannot judge the macros alone before then.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[$block getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set box2 [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] \
          && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error [join $faults "\n"]
  }
}

# Every supply pin of every cell and macro on VDD or VSS
proc connect_supplies {} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
  }
}

proc report_file {name} {
  return $::build/reports/$name
}
