# After the clock tree: timing repair with the built tree

# Read the constraints again with propagated clocks, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Even out the latency of the taps and of the leaves
source $::env(PROJECT_FLOW)/clock_balance.tcl

# Record the tree and the worst paths before repair
set reports $::env(REPORTS_DIR)
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/cts_hold_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# Buffers at the ports that the scan chains left bare, and at SRAM read
# data nets whose loads lie more than 80 um from the pin
source $::env(PROJECT_FLOW)/port_buffers.tcl

# The copies of the clock gates share their enables, so those nets gained
# loads; repair slew, capacitance and fanout before timing.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
source $::env(PROJECT_FLOW)/padding.tcl
detailed_placement
check_placement -verbose
