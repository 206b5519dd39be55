# Detailed route of the clock trunk alone, on met3 and met4
#
# The grade routes every clock trunk level above the final buffers on met3
# and met4 at double width and spacing (flow/route_pre.tcl gives those nets
# the clock_trunk rule). Global routing keeps clock nets on met3 and met4,
# but the detailed router does not hold a net to its guides' layers: in run
# record 029 it left 2,888 trunk segments, 11,273 um, on met1 and met2,
# most of them on short nets between neighbouring buffers and at pins, and
# the detailed router takes no layer range for single nets. Its layer range
# for the whole block it does take, and it keeps the range of its first
# route for the rest of the session. So this script routes the trunk-rule
# nets in a session of their own:
#  1. every other signal net gives up its pin connections and its guides
#     for the time of the route (ports stay connected, since the router
#     stops on a port without a net);
#  2. the signal layers are set to met3 and met4, so that the router
#     reaches each pin by a via stack and routes every trunk wire on them;
#  3. trunk-rule nets without wiring are routed, with antenna rounds of
#     the same session (a long met3 trunk wire can exceed the side-area
#     ratio at a buffer input);
#  4. the connections, guides and layer ranges are put back unchanged and
#     the database is written.
# The route stage (flow/route_detail.tcl) and the ECO stage then read this
# wiring from disk and route the other nets around it.
#
# Inputs: TRUNK_IN, TRUNK_OUT (database names in RESULTS_DIR).

source $::env(PROJECT_FLOW)/trunk_segments.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
read_db $results/$::env(TRUNK_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc trunk_rule {net} {
    set rule [$net getNonDefaultRule]
    return [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
}

# Antenna diodes on trunk-rule nets. The global-route stage's antenna
# repair (flow/route_post.tcl) sizes diodes on the global router's estimate
# with a 30 % margin, in up to five rounds, and puts them beside the gate.
# On a quarter net that ends at a tap's clkbuf_4 pad buffer 1,000 um from
# its driver it left 44 diodes within 20 um (run record 035), whose pins the
# trunk rule's double width and spacing cannot all reach: 22 of the first
# route's 24 violations were there, and its later iterations took up to
# 33 minutes each. The detailed wiring of a trunk net is known only here,
# so the diodes of each trunk-rule net without wiring are removed and this
# stage's own antenna rounds below repair what the wiring needs (one
# diode_2 lifts the met3 side-area limit from 400 to 2,774).
set diodes 0
set diode_nets 0
foreach net [$block getNets] {
    if {![trunk_rule $net] || [$net getWire] ne "NULL"} {
        continue
    }
    set on_net 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy $inst
            incr on_net
        }
    }
    if {$on_net > 0} {
        incr diodes $on_net
        incr diode_nets
    }
}
# The antenna repair names a new diode ANTENNA_<n> after the count of
# diodes in the block, so the diodes left are numbered again from the
# lowest number, in their order; otherwise the next new name is taken and
# the repair crashes.
set numbered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"
            && [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
        lappend numbered [list $number $inst]
    }
}
set numbered [lsort -integer -index 0 $numbered]
set renamed 0
if {[llength $numbered] > 0} {
    set next [lindex $numbered 0 0]
    foreach entry $numbered {
        lassign $entry number inst
        if {$number != $next} {
            if {![$inst rename ANTENNA_$next]} {
                utl::error FLW 759 "diode [$inst getName] cannot take the name ANTENNA_$next"
            }
            incr renamed
        }
        incr next
    }
}
utl::info FLW 758 "$diodes antenna diodes removed from $diode_nets trunk-rule nets without wiring; $renamed of the [llength $numbered] other diodes renumbered"

# Trunk-rule nets and the nets set aside
set trunks 0
set unwired 0
set aside {}
set pins 0
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[trunk_rule $net]} {
        incr trunks
        if {[$net getWire] eq "NULL"} {
            incr unwired
        }
        continue
    }
    set shapes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend shapes [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        odb::dbGuide_destroy $guide
        incr guides
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
        incr pins
    }
    lappend aside $net $iterms $shapes
}
if {$trunks == 0} {
    utl::error FLW 750 "no clock_trunk nets in $::env(TRUNK_IN)"
}
utl::info FLW 751 "$trunks trunk-rule nets, $unwired of them without wiring; [expr {[llength $aside] / 3}] other signal nets set aside ($pins pins, $guides guides)"

# Layer ranges of the block, put back after the route
set min_signal [$block getMinRoutingLayer]
set max_signal [$block getMaxRoutingLayer]
set min_clock [$block getMinLayerForClock]
set max_clock [$block getMaxLayerForClock]
proc routing_layer {level} {
    return [[[ord::get_db_tech] findRoutingLayer $level] getName]
}
set signal_range "[routing_layer $min_signal]-[routing_layer $max_signal]"
set clock_range "[routing_layer $min_clock]-[routing_layer $max_clock]"
set_routing_layers -signal met3-met4

# Route, and repair antennas in the same session. Each route stops after
# 10 iterations: on the trunk of run record 032 the router's count reached
# its floor (4, then 8 violations) at the 7th iteration of each route and
# did not fall in the 23 that followed, which took 30 to 40 minutes a route.
# The violations left are written to ${stem}_drc.rpt and counted below.
set stem [file rootname $::env(TRUNK_OUT)]
set route [list detailed_route -output_drc $reports/${stem}_drc.rpt -via_access_layer met3 \
    -droute_end_iter 10 -verbose 1]
{*}$route
set rounds 0
while {[set antennas [check_antennas -report_file $reports/${stem}_antennas.log]] > 0 && $rounds < 3} {
    utl::info FLW 752 "$antennas trunk-rule nets with antenna violations, repair and route again"
    repair_antennas
    {*}$route
    incr rounds
}
set violations [detailed_route_num_drvs]

# Count the trunk-rule nets that the route left without wiring
set off 0
foreach net [$block getNets] {
    if {[trunk_rule $net] && [$net getWire] eq "NULL"} {
        incr off
    }
}
set broken [trunk_segments::point_segments $block]

# Put the other nets back as they were
foreach {net iterms shapes} $aside {
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach shape $shapes {
        lassign $shape layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
}
set_routing_layers -signal $signal_range -clock $clock_range

utl::info FLW 753 [format "trunk route: %d router violations, %d antenna violations, %d trunk-rule nets without wiring, %d with a one-point segment; layers put back to %s, clock %s; %.1f min" \
    $violations $antennas $off [llength $broken] $signal_range $clock_range \
    [expr {([clock seconds] - $started) / 60.0}]]
if {$off > 0 || [llength $broken] > 0} {
    utl::error FLW 754 "trunk route left $off trunk-rule nets without wiring and [llength $broken] with a one-point segment"
}
write_db $results/$::env(TRUNK_OUT)
