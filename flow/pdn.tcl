# Power grid: M1/M2 rails, M5/M6 straps, M7/M8 top straps, macro grid at M5
source flow/common.tcl
load_checkpoint tapcell
require_constrained
require_legal_macros

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the block's supply pins on its M8 straps
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts its cuts 34 nm apart, where the rule deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# SRAM grid, from the M5 straps to the M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x256} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The platform gives M8 no resistance, which stops drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3

save_checkpoint pdn
