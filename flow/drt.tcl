# Detailed route on the global routes, signal layers M2 to M7 as set for
# every stage
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint hold_repair

if {![grt::have_routes]} {
  error "hold_repair.odb holds no global routes"
}

detailed_route -output_drc [report_file drt_drc.rpt] -droute_end_iter 64 -verbose 1

# A copy before any check, outside make's targets, so that a failing check
# below does not cost the two hours of routing.
write_db $build/drt_unchecked.odb

# ASAP7's technology LEF has no antenna rules, so this is a record only.
check_antennas -report_file [report_file drt_antennas.txt]

if {![design_is_routed]} {
  error "nets are left unrouted"
}

connect_supplies
save_checkpoint drt
