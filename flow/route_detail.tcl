# Detailed route of the block around the held clock trunk wiring
#
# The flow's detailed route stage as the flow's own script runs it, on
# 5_1_trunk.odb instead of 5_1_grt.odb: flow/trunk_route.tcl has routed the
# trunk-rule nets alone on met3 and met4 in a session of their own. Their
# wiring is held as fixed shapes (flow/trunk_hold.tcl) while the router
# and the antenna rounds route every other net, and is given back to the
# nets afterwards (flow/route_release.tcl, as the stage's post-route
# script). The flow's script loads 5_1_grt.odb only where no design is
# loaded yet, so the design loaded here is the one it routes; it writes
# 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_trunk.odb 5_1_grt.sdc
source $::env(PROJECT_FLOW)/trunk_hold.tcl
trunk_hold::hold [trunk_hold::trunk_nets [ord::get_db_block]]
set ::env(POST_DETAIL_ROUTE_TCL) $::env(PROJECT_FLOW)/route_release.tcl
source $::env(SCRIPTS_DIR)/detail_route.tcl
