# Hold in scan shift on the paths from the input ports
#
# The flow repairs under the functional constraints, which hold scan_in at 0
# and take no hold check from the reset ports. In shift, scan_in feeds the
# first SI pin of each chain, scan_mode = 1 lets core_rst_n and fabric_rst_n
# past their synchronizers, and both are timed for hold from a minimum input
# delay of 0 (r6 at sign-off: -83 ps at SS from scan_in[3], -37 ps at FF from
# core_rst_n). Functional hold repair never sees these paths, and a hold
# repair under the shift constraints would place its buffers near the
# endpoints, on nets that functional setup paths share. Delay is therefore
# added right behind each such port: in functional use scan_in is unused and
# the reset ports only meet their synchronizers under a 1 ns max delay, so a
# chain there costs no functional path anything.

proc shift_port_hold_ports {} {
  return [concat [get_ports {scan_in[*]}] [get_ports {core_rst_n fabric_rst_n}]]
}

# Worst hold slack from a port over the loaded corners, in the session's unit
# (ps, from the cell libraries), or "" if no
# path from it is checked
proc shift_port_hold_slack {port} {
  set worst ""
  foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swaps the functional constraints for the shift constraints. The shift
# file does not undo the functional case analysis on scan_in or the
# functional exceptions, so those are taken off first. scan_en is then left
# free: with it held at 1, OpenSTA passes no clock edge through a clock gate
# (an ICG whose SE is constant), which left the chains that start behind a
# gate (scan_in[6] and scan_in[7] in r6) untimed here, while sign-off times
# them. The SI checks carry no scan_en condition, so they are timed alike.
proc use_shift_constraints {} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
  unset_path_exceptions -hold -from [get_ports {core_rst_n fabric_rst_n}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  read_constraints constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
}

# Adds buffers behind each port whose shift hold slack is under the margin,
# one at a time, until the margin is met at every loaded corner or max_cells
# have been added to that port. The caller legalizes and routes them.
# Returns the cells added and writes a line per port to the report.
# estimate is the command that annotates the new nets after each buffer;
# the ECO passes none and times them unannotated on the extracted rest.
proc repair_shift_port_hold {margin report {max_cells 12} {cell BUFx2_ASAP7_75t_R} {estimate {estimate_parasitics -placement}}} {
  use_shift_constraints
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  set out [open $report a]
  puts $out [format "Shift-mode hold from the input ports, margin %.1f ps, cell %s" $margin $cell]
  foreach port [shift_port_hold_ports] {
    set name [get_name $port]
    set first [shift_port_hold_slack $port]
    if {$first eq ""} {
      error "no hold check in shift from $name"
    }
    set slack $first
    set count 0
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    while {$slack < $margin && $count < $max_cells} {
      set buffer [format "shift_hold_%s_%d" [regsub -all {[][]} $name _] $count]
      insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -location $location -buffer_name $buffer
      lappend added $buffer
      incr count
      {*}$estimate
      set slack [shift_port_hold_slack $port]
    }
    puts $out [format "  %-14s %8.1f -> %8.1f ps, %2d cells%s" $name $first $slack $count \
      [expr {$slack < $margin ? ", short of the margin" : ""}]]
  }
  close $out
  read_constraints $::func_sdc
  return $added
}
