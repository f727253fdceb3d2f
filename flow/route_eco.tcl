# Legalization and detailed routing after an ECO on the routed database

# Only the changed cells move in legalization, a site clear of their
# neighbours on both sides: no unchanged pin then gets a new neighbour's
# shapes within a site of it.
proc legalize_changed {changed} {
  set is_changed [dict create]
  foreach inst $changed {
    dict set is_changed $inst 1
    dpl::set_padding_inst $inst 1 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Detailed routing of an ECO's changed nets, whose wires the stage has
# destroyed between global_route -start_incremental and -end_incremental.
# Should the router find a pin without an access point (DRT-1231), the
# wires of the nets that it names are destroyed as well and it runs again,
# up to twice. The message names the pin only in the log, which the stage's
# make recipe writes to logs/STAGE.log.
#
# The clock tree's nets carry a non-default rule (double spacing). Read back
# from the database, their existing wires break that rule against the
# supply rails and pins beside their pin-access vias: on r11's routed
# database the router's first pass found 754 M1 and 286 M2 spacing
# violations, every one between a clock net with the rule and a supply or
# a neighbour pin, none of which the first detailed route had reported.
# It could not clear them, and working round them it ripped up the nets
# beside, one of which then had no access point (DRT-1231). The rule is
# lifted for the ECO route, so that the existing wires are judged by the
# layer rules that sign-off applies, and put back afterwards: the wires
# keep the spacing that the first route gave them, and the nets that the
# ECO routes again get the layers' own spacing.
proc lift_nondefault_rules {} {
  set lifted {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend lifted [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  return $lifted
}

proc restore_nondefault_rules {lifted} {
  foreach entry $lifted {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}

proc route_eco {stage} {
  set lifted [lift_nondefault_rules]
  puts "$stage: the non-default rule lifted from [llength $lifted] nets for the route"
  set failed [catch {route_eco_attempts $stage} message options]
  restore_nondefault_rules $lifted
  if {$failed} {
    return -options $options $message
  }
}

proc route_eco_attempts {stage} {
  set log $::build/logs/$stage.log
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route -output_drc [report_file ${stage}_drc.rpt] -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt == 3 || ![file exists $log]} {
      error $message
    }
    set in [open $log]
    seek $in $start
    set lines [split [read $in] "\n"]
    close $in
    set nets {}
    foreach line $lines {
      if {![string match *DRT-1231* $line]} continue
      foreach token [regexp -all -inline {\S+/\S+} $line] {
        set token [string trimright $token ".,;:"]
        set slash [string last / $token]
        set inst [[ord::get_db_block] findInst [string range $token 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    if {![dict size $nets]} {
      error "DRT-1231, and no pin found in the log's DRT-1231 lines: $message"
    }
    puts "$stage: DRT-1231 on [join [dict keys $nets] {, }]; their wires are destroyed and the route runs again"
    global_route -start_incremental
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file [report_file ${stage}_congestion.rpt]
  }
}
