# Fill, the final views and timing on extracted parasitics
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint $::env(ROUTED_STAGE)

# Fill keeps the taps. Only plain fillers go in after routing, because a
# decap's M1 could break spacing to the signal wires there. Each flavour
# fills beside its own implant.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
save_checkpoint final
write_def $build/final.def
write_verilog $build/final.v

# One set of extraction rules serves every corner of ASAP7.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef.tmp
file rename -force $build/final.spef.tmp $build/final.spef

# Each corner reads the SPEF, or the fast corner keeps estimated wires.
foreach corner $::corners {
  read_spef -corner $corner $build/final.spef
}

set timing [report_file final_timing.txt]
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_clock_skew >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end >> $timing
report_checks -path_delay min -group_path_count 30 -sort_by_slack -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -n 6 $timing]
