# Port registers of issime_fce: the cells with a clock pin on a port path,
# shared by the port clock check and the flow's tree_fix stage.

# Sequential cells
# A cell with a clock pin ends a port path: flip-flops, clock gates and
# macros alike.
array set clock_port_of {}
proc clock_port {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  set name [$cell name]
  if {![info exists ::clock_port_of($name)]} {
    set ::clock_port_of($name) ""
    foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $inst]] {
      if {[get_property $port is_clock]} {
        set ::clock_port_of($name) [get_name $port]
        break
      }
    }
  }
  return $::clock_port_of($name)
}

proc port_net {port} {
  return [[[[sta::top_instance] find_pin [get_name $port]] term] net]
}

# Registers on a port path, through combinational cells only: the first ones
# behind an input net, or the last ones ahead of an output net
proc port_registers {net direction} {
  lassign [dict get {input {input output} output {output input}} $direction] reached onward
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==$reached"] {
      set inst [$pin instance]
      set clock [clock_port $inst]
      if {$clock ne ""} {
        lappend found [$inst find_pin $clock]
        continue
      }
      foreach next [get_pins -quiet -of_objects $inst -filter "direction==$onward"] {
        if {[$next net] ne "NULL"} {
          lappend pending [$next net]
        }
      }
    }
  }
  return $found
}
