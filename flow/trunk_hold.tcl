# Hold the trunk-rule nets' wiring while the other nets are routed
#
# flow/trunk_route.tcl routes the trunk-rule nets alone on met3 and met4.
# A detailed route that reads that wiring as ordinary net wiring treats it
# as a start and rewires it with the whole block's layer range: in run
# record 030 the route after the trunk route rewired at least 667 of the
# 964 trunk-rule nets and left 3,935 trunk segments on met1 and met2. So
# the route stages hold the trunk: trunk_hold::hold turns each trunk-rule
# net into a special net whose shapes are those of its wiring, and sets
# aside the wiring itself and the net's guides; the router sees the shapes
# as fixed, routes around them and leaves the net alone.
# trunk_hold::release takes the shapes away, clears the special flag and
# attaches the unchanged wiring and guides again. (The procedures are those
# of the ECO stage's hold in run record 024.)

namespace eval trunk_hold {
    variable held {}
}

# The rectangles and vias of a net's wiring, as {layer x1 y1 x2 y2} and
# {via name x y}
proc trunk_hold::wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set width 0
    set rule 0
    set ndr [[$wire getNet] getNonDefaultRule]
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set rule 0
                set last {}
                if {$op != $odb::dbWireDecoder_PATH} {
                    set last [lrange [$decoder getPoint] 0 1]
                    lappend last [expr {$width / 2}]
                }
            } \
            $odb::dbWireDecoder_RULE {
                set rule 1
                set width [[$decoder getRule] getWidth]
                if {$last ne ""} {
                    lset last 2 [expr {$width / 2}]
                }
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set layer [$decoder getLayer]
                lassign [$decoder getPoint] x y
                set ext [expr {$width / 2}]
                if {$op == $odb::dbWireDecoder_POINT_EXT} {
                    set ext [lindex [$decoder getPoint_ext] 2]
                }
                if {$last ne ""} {
                    lassign $last x0 y0 ext0
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        if {$x0 <= $x} {
                            lappend shapes [list $layer [expr {$x0 - $ext0}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]]
                        } else {
                            lappend shapes [list $layer [expr {$x - $ext}] [expr {$y - $half}] [expr {$x0 + $ext0}] [expr {$y + $half}]]
                        }
                    } elseif {$x0 == $x} {
                        if {$y0 <= $y} {
                            lappend shapes [list $layer [expr {$x - $half}] [expr {$y0 - $ext0}] [expr {$x + $half}] [expr {$y + $ext}]]
                        } else {
                            lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $half}] [expr {$y0 + $ext0}]]
                        }
                    } else {
                        error "trunk_hold: diagonal segment on [[$wire getNet] getName] at $x0 $y0 to $x $y"
                    }
                }
                set last [list $x $y $ext]
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                lassign [$decoder getPoint] x y
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend shapes [list via $via $x $y]
                set width [via_width [$decoder getLayer] $rule $ndr]
                set last [list $x $y [expr {$width / 2}]]
            } \
            $odb::dbWireDecoder_RECT {
                # The decoder's getRect takes references, which Tcl cannot
                # pass: the four offsets follow the opcode in the wire.
                set id [$decoder getJunctionId]
                lassign [lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }] dx1 dy1 dx2 dy2
                lassign $last x y
                lappend shapes [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
    }
    return $shapes
}

# The width of a path's wire after a via: the rule's width on the new
# layer where the path has one, else the layer's own
proc trunk_hold::via_width {layer rule ndr} {
    if {$rule && $ndr ne "NULL" && [set layer_rule [$ndr getLayerRule $layer]] ne "NULL"} {
        return [$layer_rule getWidth]
    }
    return [$layer getWidth]
}

# Hold the wiring of the given nets
proc trunk_hold::hold {nets} {
    variable held
    set boxes 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set shapes [wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
            incr boxes
        }
        # The router stops on the guides of a special net (DRT-0218), so
        # they are kept aside too.
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        # The router's pin access replaces the access points of every pin
        # but leaves a special net's pins pointing at the old ones, on which
        # the next global-route step (repair_antennas) crashed. The held
        # pins give theirs up.
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire $guides]
    }
    utl::info FLW 731 "held the wiring of [llength $held] trunk-rule nets as $boxes fixed shapes"
}

# Give the held nets their own wiring back
proc trunk_hold::release {} {
    variable held
    set count 0
    foreach entry $held {
        lassign $entry net wire swire guides
        odb::dbSWire_destroy $swire
        $net clearSpecial
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
            set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $made setIsJumper $jumper
            $made setIsConnectedToTerm $term
        }
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 732 "held net [$net getName] was given wiring while held"
        }
        $wire attach $net
        incr count
    }
    set held {}
    utl::info FLW 733 "released the wiring of $count trunk-rule nets"
}

# The trunk-rule nets of a block
proc trunk_hold::trunk_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            lappend nets $net
        }
    }
    return $nets
}
