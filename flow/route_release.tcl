# After the detailed route stage: give the held trunk-rule nets their
# wiring back (flow/route_detail.tcl), and fail on a trunk-rule net left
# without wiring or with a one-point segment
source $::env(PROJECT_FLOW)/trunk_segments.tcl
trunk_hold::release
set block [ord::get_db_block]
set unwired 0
foreach net [trunk_hold::trunk_nets $block] {
    if {[$net getWire] eq "NULL"} {
        incr unwired
    }
}
set broken [trunk_segments::point_segments $block]
utl::info FLW 735 "route: $unwired trunk-rule nets without wiring, [llength $broken] with a one-point segment"
if {$unwired > 0 || [llength $broken] > 0} {
    utl::error FLW 736 "the route left $unwired trunk-rule nets without wiring and [llength $broken] with a one-point segment"
}
