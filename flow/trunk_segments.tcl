# Trunk-rule nets whose wiring holds a segment written as one point
#
# A detailed route started in a new session on a routed database rewrote
# trunk-rule nets that it ripped up with wide segments written as a single
# point, which leaves the net open: run record 023, where the ECO stage's
# first route left 188 trunk-rule nets with such segments and its final
# database 176, against none in 5_route.odb. The ECO stage fails on any
# such net (FLW-0734).

namespace eval trunk_segments {}

# Count the nets whose wiring holds a wide segment written as one point
proc trunk_segments::point_segments {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points 0
        set found 0
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                if {$points == 1} {
                    set found 1
                }
                set points [expr {$op == $odb::dbWireDecoder_PATH ? 0 : 1}]
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                incr points
            } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]} {
                incr points 2
            }
        }
        if {$found || $points == 1} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
