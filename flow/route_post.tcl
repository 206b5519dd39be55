# After global routing: antenna repair

# The SRAM views carry antenna gate areas from the grade, so nets into them
# are repaired too. A ratio margin of 30% leaves room for detailed routing,
# which makes wires longer than their global routes.
# The router's maze step has stopped here with GRT-0183 (heap underflow)
# on an SRAM output net. Such a stop is reported and the flow goes on; the
# antenna report below and sign-off's antenna check then judge what is left.
if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
    utl::warn FLW 621 "antenna repair stopped: $message"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
