# Clock tree, without the SRAMs
set ::corners {slow fast}
source flow/common.tcl
load_checkpoint place_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts every SRAM on a macro tree of its own, clocked well
# ahead of the registers. Each SRAM's own clock gate and its clock pin come
# off the tree while it is built and are hung on the register tree
# afterwards.
set macro_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set root [$iterm getNet]
    set gate [[$root getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$root getITerms]] != 2} {
      error "[$inst getName]: its clock pin is not driven by a gate of its own"
    }
    dict set macro_roots [$inst getName] [$root getName]
    $iterm disconnect
    [$gate findITerm CLK] disconnect
  }
}

# Tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# The SRAM clock pins are left open here and hung on the tree by the next
# stage. Their roots are kept on each macro.
dict for {macro root} $macro_roots {
  set inst [$block findInst $macro]
  odb::dbStringProperty_create $inst fce_clock_root $root
}

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

set timing [report_file cts_timing.txt]
report_clock_skew > $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $timing
puts [exec head -n 12 $timing]

connect_supplies
save_checkpoint cts
