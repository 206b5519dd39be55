# Power grid: free the channel's east-west wiring at the SRAM column ends
#
# All east-west wiring between the column groups runs in the channel between
# the two SRAM rows, and it fans out where a column ends. A met4 strap that
# crosses the channel near an SRAM's east or west edge drops a met1 to met4 via
# stack on every rail of its net there, and each stack blocks a met2 and a met3
# track. In run record 022 the global route overflowed in the column of routing
# cells at the coefficient SRAMs' east edge, where a VSS strap crosses the
# channel 3.1 um inside that edge; with that strap's stacks removed in the
# channel, 1 cell there overflowed instead of 9.
#
# So in the channel, within strap_clear of an SRAM's east or west edge, the
# met4 straps keep their met5 vias but drop their stacks to met1. The rails
# there are fed by the neighbouring straps, one strap pitch (54.28 um) away.

set strap_clear 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    utl::error FLW 521 "pdn_channel: expected 8 SRAMs, found [llength $macros]"
}

# The channel lies between the south row's top and the north row's bottom
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    } else {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
}
if {$channel_top <= $channel_bottom} {
    utl::error FLW 522 "pdn_channel: no channel between the SRAM rows"
}

# Windows on both sides of each SRAM's east and west edges
set clear [expr {round($strap_clear * $dbu)}]
set windows {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMax] - $clear}] [expr {[$box xMax] + $clear}]]
    lappend windows [list [expr {[$box xMin] - $clear}] [expr {[$box xMin] + $clear}]]
}

# First the vias of each stack, then the met2 and met3 pads between them,
# which stand at the same x
set removed 0
set stacks {}
set stack_x {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
        utl::error FLW 523 "pdn_channel: no supply net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via == "NULL"} {
                set bottom [[$box getTechVia] getBottomLayer]
            } else {
                set bottom [$via getBottomLayer]
            }
            if {[$bottom getName] ni {met1 met2 met3}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y <= $channel_bottom || $y >= $channel_top} {
                continue
            }
            foreach window $windows {
                if {$x > [lindex $window 0] && $x < [lindex $window 1]} {
                    set key [format "%s x %.2f" $net_name [expr {double($x) / $dbu}]]
                    dict incr stacks $key
                    dict set stack_x $net_name $x 1
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
set pads 0
foreach net_name {VDD VSS} {
    if {![dict exists $stack_x $net_name]} {
        continue
    }
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {met2 met3}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y <= $channel_bottom || $y >= $channel_top || ![dict exists $stack_x $net_name $x]} {
                continue
            }
            odb::dbSBox_destroy $box
            incr pads
        }
    }
}
foreach key [lsort [dict keys $stacks]] {
    utl::info FLW 524 "pdn_channel: $key um, [dict get $stacks $key] vias removed in the channel"
}
utl::info FLW 525 "pdn_channel: $removed vias and $pads met2 and met3 pads removed at [dict size $stacks] strap positions"
