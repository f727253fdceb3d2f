# Stand-alone SDC of one mode at one corner, with the port budgets turned
# into plain delays against the ideal clock edge

# One corner per session, because with several corners loaded a clock latency
# mixes them.
set corner_name $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set ::corners [list [dict get {ss slow tt typical ff fast} $corner_name]]
set ::clock_tree_built 1
source flow/common.tcl
set project_sdc constraints/$mode.sdc
set output $::env(VIEW_SDC)

# Design and parasitics
# The parasitics go in ahead of the constraints, because the project's SDC
# measures the clock arrival at the registers as it is read.
read_db $::env(ODB)
apply_settings
read_spef $::env(SPEF)

# Port delays as the project's SDC sets them
# Each set_input_delay and set_output_delay is recorded with the line of the
# SDC that made it, and the line is rewritten below.
namespace eval ::views {
  variable calls {}
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::views::plain_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source"} {
      lappend ::views::calls [list %1$s [dict get $frame file] [dict get $frame line] [dict get $frame cmd] $args]
    } else {
      lappend ::views::calls [list %1$s "" 0 "" $args]
    }
    ::views::plain_%1$s {*}$args
  } $command]
}
read_constraints $project_sdc
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::views::plain_$command ::$command
}

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "$project_sdc: clock [get_name $clock] is not propagated"
  }
}

# Early (min) or late (max) arrival in ps of the rising clock edge at a
# reference pin
proc reference_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] && $name eq $clock} {
      if {$mark ne "^"} {
        error "[get_full_name $pin] sees $clock inverted"
      }
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "[get_full_name $pin] has no $side arrival of $clock"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# The port delays set after the measurement drop the arrivals, so the
# timing is brought up to date before the reference pins are read.
sta::worst_slack_cmd max

# Replacement lines for each line with a reference pin
# An input delay counts from the reference pin's arrival on the side of its
# own path. An output delay's required time counts from the same arrival, so
# it loses the arrival instead.
set file_name [file normalize $project_sdc]
set rewrites [dict create]
set references [dict create]
foreach call $::views::calls {
  lassign $call command file line text arguments
  set reference [lsearch -exact $arguments -reference_pin]
  if {$reference < 0} {
    continue
  }
  if {[file normalize $file] ne $file_name || [dict exists $rewrites $line]} {
    error "$command with a reference pin outside a line of its own in $project_sdc: $text"
  }
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$\w+((?:\s+-(?:max|min|rise|fall))*)\s+(-?[0-9.]+)\s+(\S.*)$} \
      $text -> indent written flags budget objects]} {
    error "$project_sdc:$line: cannot rewrite '$text'"
  }
  set clock_index [lsearch -exact $arguments -clock]
  set known [list $clock_index [expr {$clock_index + 1}] $reference [expr {$reference + 1}]]
  foreach index [lsearch -all -regexp $arguments {^-}] {
    if {$index ni $known && [lindex $arguments $index] ni {-max -min -rise -fall}} {
      error "$project_sdc:$line: option [lindex $arguments $index] is not handled"
    }
  }
  if {$clock_index < 0 || [lindex $arguments end-1] != $budget} {
    error "$project_sdc:$line: the call does not match its line"
  }
  set clock [lindex $arguments $clock_index+1]
  set pin [lindex $arguments $reference+1]
  set pin_name [get_full_name $pin]
  set other_flags [lsearch -all -inline -not -regexp [regexp -all -inline {\S+} $flags] {^-(max|min)$}]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $flags} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set arrival [reference_arrival $pin $clock $side]
    dict set references $clock $pin_name $side $arrival
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend lines [join [list $indent$command -clock $clock {*}$other_flags -$side [format %.3f $delay] $objects] " "]
  }
  dict set rewrites $line $lines
}
if {![dict size $rewrites]} {
  error "$project_sdc: no port delay with a reference pin"
}

# Stand-alone text
set source_line {^\s*source\s+\S*/sdc\.tcl\s*$}
set arrival_line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$}
set header [list \
  "# Generated by scripts/write_sdc_views.tcl from $project_sdc; do not edit." \
  "# Corner [string toupper $corner_name], database $::env(ODB), parasitics $::env(SPEF)" \
  "# Reference registers and their clock arrival (ps, rising edge):"]
dict for {clock pins} $references {
  dict for {pin_name sides} $pins {
    lappend header [format "#   %-10s %s, early %.3f, late %.3f" $clock $pin_name [dict get $sides min] [dict get $sides max]]
  }
}
set body {}
set variables {}
set number 0
set input [open $project_sdc]
while {[gets $input text] >= 0} {
  incr number
  if {[dict exists $rewrites $number]} {
    lappend body {*}[dict get $rewrites $number]
  } elseif {[regexp $source_line $text]} {
    lappend body \
      "# Port budgets from the mean clock arrival" \
      "# Each port delay below is its budget moved from the clock arrival at the" \
      "# register nearest the mean over all registers of its clock to the ideal" \
      "# clock edge: an input delay adds the reference register's arrival, an" \
      "# output delay subtracts it, early or late as the timer takes it for that" \
      "# check. The delays hold for this corner only." \
      "set_propagated_clock \[all_clocks\]"
  } elseif {[regexp $arrival_line $text -> variable]} {
    lappend variables $variable
  } elseif {[regexp {^\s*#.*mean clock arrival} $text]} {
    # The view writes its own label at the source line.
  } else {
    lappend body $text
  }
}
close $input

# Nothing of sdc.tcl may be left
set faults {}
set number 0
foreach text $body {
  incr number
  set code [regsub {#.*$} $text {}]
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|sdc\.tcl|\{\*\}} $code]} {
    lappend faults "line $number: $text"
  }
  foreach variable $variables {
    if {[regexp "\\\$$variable\\M" $code]} {
      lappend faults "line $number uses \$$variable: $text"
    }
  }
}
if {[llength $faults]} {
  error "$output: [join $faults {; }]"
}

set channel [open $output.tmp w]
puts $channel [join [concat $header $body] "\n"]
close $channel
file rename -force $output.tmp $output
puts "$output: [dict size $rewrites] lines with a reference pin rewritten, [llength $variables] reference lines dropped"
