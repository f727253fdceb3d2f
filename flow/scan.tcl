# Scan flops in place of the functional DFFHQN flops
source flow/common.tcl
load_checkpoint pdn
require_constrained
require_legal_macros

set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers and synchronizer first stages stay plain flops.
set kept {}
set list_file [open $build/synth_no_scan.txt]
foreach name [split [string trim [read $list_file]] "\n"] {
  dict set kept [string map {\\ {}} $name] 1
}
close $list_file
if {![dict size $kept]} {
  error "synthesis marked no reset synchronizer or synchronizer first stage"
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name with the same connections.
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $kept [string map {\\ {}} $name]]} {
    incr left
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched after global placement, each SI takes the
  # flop's own QN, so that the pin is driven and the net adds no wire.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

set unmatched [expr {[dict size $kept] - $left}]
if {$unmatched} {
  error "$unmatched registers kept off the chains are not in the netlist"
}
puts "scan flops: $swapped, plain flops kept off the chains: $left"
set out [open [report_file scan_swap.txt] w]
puts $out "scan flops $swapped"
puts $out "plain flops $left"
close $out

connect_supplies
save_checkpoint scan
