# Parasitics of a routed checkpoint, in a session of their own, because
# extraction drops the router's patches from the database it runs on
source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef.tmp
file rename -force $build/$stage.spef.tmp $build/$stage.spef
