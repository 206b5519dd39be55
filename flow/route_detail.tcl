# Detailed route of the block around the clock trunk wiring
#
# The flow's detailed route stage as the flow's own script runs it, on
# 5_1_trunk.odb instead of 5_1_grt.odb: flow/trunk_route.tcl has routed the
# trunk-rule nets alone on met3 and met4 in a session of its own, and this
# route reads that wiring from disk and routes every other net around it.
# The flow's script loads 5_1_grt.odb only where no design is loaded yet,
# so the design loaded here is the one it routes; it writes 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_trunk.odb 5_1_grt.sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
