# Clock arrival at a clock pin, shared by the port clock check and the
# flow's clock ECO

# A flip-flop or macro is active on the edge that launches its output. A
# clock gate has no such arc and opens on the rising edge.
proc clock_role {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set role [list rise "clock gate"]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set kind [expr {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory] ? "macro" : "register"}]
      set role [list [[lindex [$edge timing_arcs] 0] from_edge_name] $kind]
      break
    }
  }
  $edges finish
  return $role
}

# {clock ps}: latency of the active edge at a clock pin, midway between its
# early and late arrival. With several corners loaded, scene names the one
# to read; a path's tag starts with its index and its scene.
proc arrivals {pin {scene ""}} {
  set vertex [lindex [$pin vertices] 0]
  set edge [lindex [clock_role $pin] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> path_scene clock mark kind]} {
        continue
      }
      if {$scene ne "" && $path_scene ne $scene} {
        continue
      }
      # The arrival of an ideal clock still holds the network delay, which
      # the timer drops only at the check. The constraints give no ideal
      # latency, so it arrives with its edge.
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {$kind eq "ideal" ? 0.0 : 1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
      if {$side eq "min"} {
        dict set early $clock [expr {[dict exists $early $clock] ? min($time, [dict get $early $clock]) : $time}]
      } else {
        dict set late $clock [expr {[dict exists $late $clock] ? max($time, [dict get $late $clock]) : $time}]
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock time} $early {
    if {[dict exists $late $clock]} {
      dict set found $clock [expr {($time + [dict get $late $clock]) / 2.0}]
    }
  }
  return $found
}
