# Netlist of a stage's database, for the pre-route power estimate
# (make power-estimate). The cells are the stage's own, clock tree included.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
if {![file readable $::env(ESTIMATE_ODB)]} {
  error "database '$::env(ESTIMATE_ODB)' is missing"
}
read_db $::env(ESTIMATE_ODB)
write_verilog $::env(ESTIMATE_NETLIST)
