# Synthesis of issime_fce to ASAP7 at the SS corner
yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs $::env(CELL_LIBS)
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x256.lib]

# Flops come from the first Vt, so the registers and the clock tree stay LVT.
set flop_lib [lindex [lsearch -all -inline $cell_libs *SEQ_LVT*] 0]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

# Cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -G LANES=$::env(LANES)]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers kept off the scan chains
yosys proc
setattr -set fce_no_scan 1 {fce_reset_sync*/t:$*dff*}
setattr -set fce_no_scan 1 {fce_sync*/w:meta} {%ci1:+$dff,$sdff,$dffe,$sdffe,$sdffce[Q]} {fce_sync*/t:$*dff*} %i

# Clock gates with equal inputs stay apart: each SRAM has its own copy of
# its region's gate, which the layout places beside the macro.
setattr -set keep 1 {fce_clock_gate/t:ICG*}

# Generic synthesis
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after its register bit, for equivalence
splitnets
yosys rename -wire t:*DFF*

# Flops, then logic for delay over the three Vt flavours
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args

proc count_cells {pattern} {
  return [llength [split [string trim [tee -q -s result.string select -list t:$pattern]] "\n"]]
}
set total [count_cells *_ASAP7_75t_*]
set out [open $build/reports/synth_vt.txt w]
foreach {flavour suffix} {LVT _L RVT _R SLVT _SL} {
  set count [count_cells *_ASAP7_75t$suffix]
  puts $out [format "%-5s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $out
log [exec cat $build/reports/synth_vt.txt]

set no_scan [split [string trim [tee -q -s result.string select -list a:fce_no_scan]] "\n"]
set out [open $build/synth_no_scan.txt w]
foreach cell [lsort $no_scan] {
  puts $out [string range $cell [string length $design/] end]
}
close $out

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
