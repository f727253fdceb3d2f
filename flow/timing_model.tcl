# Liberty model of the finished block at one corner
set corner_name $::env(VIEW_CORNER)
set ::corners [list [dict get {ss slow tt typical ff fast} $corner_name]]
set ::clock_tree_built 1
source flow/common.tcl
read_db $build/final.odb
apply_settings
read_spef $build/final.spef

# The port budgets count from the tree's mean arrival, so the parasitics go
# in before the constraints.
read_constraints $build/func_model.sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "clock [sta::get_name $clock] is not propagated"
  }
}
report_worst_slack -max
report_worst_slack -min

set liberty $build/views/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name -cell_name $design $liberty.tmp
file rename -force $liberty.tmp $liberty
