# Global placement, timing-driven and routability-driven
source flow/common.tcl
load_checkpoint scan
require_constrained

# Synthesis buffers go, so that repair sizes the nets on placed wires.
remove_buffers

# The timing-driven passes weight nets by a virtual repair. Keeping that
# repair's buffers cost about 20 minutes a pass at 80,000 cells, and the
# place stage repairs the nets anyway.
# Routability mode is off. On r3 and r4 it inflated under 0.4% of the cell
# area, never reached its congestion target and reverted its inflation, and
# on r4 the placement diverged after that revert (HPWL from 0.55 to 19 m).
# Global routing takes congestion through its layer adjustments.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

connect_supplies
save_checkpoint global_place
