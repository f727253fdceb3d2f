# Setup, hold and clock-to-output of a model from write_timing_model, redone
# with the session's timing derates

proc model_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# {clock {setup|hold {rise|fall ps}}}: the worst margin of each check from a
# transition at an input, counted from the port as write_timing_model counts
# it. The port's own arrival is taken off, so its budget does not matter.
proc model_input_margins {port} {
  set margins {}
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay] || [$end is_unconstrained]} {
        continue
      }
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        continue
      }
      set start [[$end path] start_path]
      set data [expr {[model_ps [$end data_arrival_time]] - [model_ps [$start arrival]]}]
      set latency [model_ps [$end target_clk_delay]]
      set margin [model_ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set check setup
        set value [expr {$data - $latency + $margin}]
      } else {
        set check hold
        set value [expr {$latency - $data + $margin}]
      }
      set key [list [sta::get_name $clock] $check $transition]
      if {![dict exists $margins {*}$key] || $value > [dict get $margins {*}$key]} {
        dict set margins {*}$key $value
      }
    }
  }
  return $margins
}

# {rise ps fall ps}: the latest (max) or earliest (min) arrival at an output
# from a clock edge at 0. The arrivals are read at the port, as
# write_timing_model reads them, which covers the ports that a false path
# leaves unconstrained.
proc model_output_arrivals {port side} {
  set arrivals {}
  foreach transition {rise fall} {
    set found ""
    foreach vertex [[sta::get_port_pin [get_ports $port]] vertices] {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set arrival [model_ps [[$paths next] arrival]]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
          set found $arrival
        }
      }
      $paths finish
    }
    if {$found eq ""} {
      error "$port has no $side arrival of a $transition"
    }
    dict set arrivals $transition $found
  }
  return $arrivals
}

proc model_values {numbers} {
  return "values(\"[join [lmap value $numbers {format %.5f $value}] ,]\");"
}

proc model_interpolate {index values load} {
  foreach x0 [lrange $index 0 end-1] x1 [lrange $index 1 end] y0 [lrange $values 0 end-1] y1 [lrange $values 1 end] {
    if {$x0 <= $load && $load <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }
  }
  error "load $load is outside the table index $index"
}

# Rewrite of the model: each check takes the derated margin, and each
# clock-to-output table is scaled to give the derated arrival at the
# constraints' output load. A chip that reads the model adds the output pin's
# own capacitance to that load, so the table is matched there. A scale keeps
# the table's slope derated as well, as a chip-level late derate would scale
# it. The late model takes the latest
# arrival and goes to max analysis. The early model, for min analysis, is the
# same but for the earliest arrival in its clock-to-output tables and its
# library name. Its hold checks are the late model's, against the late
# capture clock.
proc derate_timing_model {input output early_output load} {
  set channel [open $input]
  set lines [split [read $channel] "\n"]
  close $channel

  # Arcs of the model
  set pin ""
  set arcs {}
  set pin_loads {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
      dict set pin_loads $pin $capacitance
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$type in {setup_rising hold_rising rising_edge}} {
        dict set arcs $pin $type $related
      } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
        error "$input: $pin has a $type arc, which the derating does not handle"
      }
    }
  }

  # Derated figures, outputs first while the arrivals are those of a full
  # timing
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set figures {}
  set early {}
  dict for {pin types} $arcs {
    if {[dict exists $types rising_edge]} {
      dict set figures $pin [model_output_arrivals $pin max]
      dict set early $pin [model_output_arrivals $pin min]
    }
  }
  dict for {pin types} $arcs {
    if {![dict exists $types rising_edge]} {
      dict set figures $pin [model_input_margins $pin]
    }
  }

  set result {}
  set early_result {}
  set pin ""
  set type ""
  set table ""
  set changed 0
  set used {}
  foreach line $lines {
    set early_line ""
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head name tail]} {
      set early_line "$head${name}_min$tail"
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> index]} {
      set index [split [string map {" " ""} $index] ,]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
      set numbers [split [string map {" " ""} $numbers] ,]
      set edge [string map {_constraint "" cell_ ""} $table]
      if {$type in {setup_rising hold_rising}} {
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        if {![dict exists $figures $pin $related $check $edge]} {
          error "$input: the session finds no $check check of $pin against $related through a $edge"
        }
        set line "$indent[model_values [list [dict get $figures $pin $related $check $edge]]]"
        dict set used $pin $related $check $edge 1
        incr changed
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set modelled [model_interpolate $index $numbers [expr {$load + [dict get $pin_loads $pin]}]]
        set scale [expr {[dict get $figures $pin $edge] / $modelled}]
        set early_scale [expr {[dict get $early $pin $edge] / $modelled}]
        set line "$indent[model_values [lmap value $numbers {expr {$value * $scale}}]]"
        set early_line "$indent[model_values [lmap value $numbers {expr {$value * $early_scale}}]]"
        incr changed
      }
    } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      set line "${indent}comment : \"Generated by write_timing_model in flow/timing_model.tcl, with setup, hold and clock-to-output derated by scripts/derate_timing_model.tcl\";"
      set early_line "${indent}comment : \"Generated by write_timing_model in flow/timing_model.tcl, with setup, hold and the earliest clock-to-output derated by scripts/derate_timing_model.tcl, for min analysis\";"
    }
    lappend result $line
    lappend early_result [expr {$early_line eq "" ? $line : $early_line}]
  }
  if {!$changed} {
    error "$input: no arc was derated"
  }
  if {[lsearch -regexp $early_result {^\s*library\s*\([^)]+_min\)}] < 0} {
    error "$input: no library name to give the early model"
  }
  dict for {pin margins} $figures {
    if {[dict exists $arcs $pin rising_edge]} {
      continue
    }
    dict for {clock checks} $margins {
      dict for {check edges} $checks {
        foreach edge [dict keys $edges] {
          if {![dict exists $used $pin $clock $check $edge]} {
            error "$input: $pin has no $check arc against $clock through a $edge, which the session finds"
          }
        }
      }
    }
  }

  foreach {path lines} [list $output $result $early_output $early_result] {
    set channel [open $path w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
  }
  return $changed
}
