# Floorplan and scan check

set failures 0
proc fail {text} {
    incr ::failures
    puts "check_floorplan: FAIL: $text"
}
proc pass {text} {
    puts "check_floorplan: ok: $text"
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Targets of the floorplan
set utilization_band {43.0 47.0}
set aspect_target 4.0
set columns {u_hist0 0 u_hist1 1 u_coef_even 2 u_frame0 3
             u_hist2 0 u_hist3 1 u_coef_odd 2 u_frame1 3}
set north_row {u_hist0 u_hist1 u_coef_even u_frame0}
source [file join [file dirname [info script]] pin_plan.tcl]

# Read the databases
set floorplan_path [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
set placed_path [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
foreach path [list $floorplan_path $placed_path] {
    if {![file readable $path]} {
        puts "check_floorplan: FAIL: missing database $path"
        exit 1
    }
}
foreach name {MACRO_PLACE_HALO MAX_ROUTING_LAYER FLOORPLAN_UTILIZATION FLOORPLAN_EDGE_BAND FLOORPLAN_WEST_MARGIN FLOORPLAN_EAST_MARGIN} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: FAIL: the flow setting $name is not set"
        exit 1
    }
}
puts "check_floorplan: floorplan $floorplan_path"
puts "check_floorplan: placed design $placed_path"

read_db $placed_path
set block [ord::get_db_block]

# Measure utilization at the floorplan
# Standard cells, taps and SRAMs count, over the core area.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization at the floorplan %.1f%%, outside %.0f to %.0f%%" $utilization $low $high]
} else {
    pass [format "utilization at the floorplan %.1f%% (band %.0f to %.0f%%)" $utilization $low $high]
}
if {abs(100.0 * $::env(FLOORPLAN_UTILIZATION) - 45.0) > 1e-6} {
    fail "the flow sizes the core for $::env(FLOORPLAN_UTILIZATION), not 0.45"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Check the outline's aspect ratio
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - $aspect_target) > 0.02} {
    fail "$outline, $aspect_target expected"
} else {
    pass $outline
}

# Check SRAM places and orientations
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] SRAMs placed, 8 expected"
}
set column_x {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^(u_[a-z_0-9]+?)[./]} $name -> wrapper] || ![dict exists $columns $wrapper]} {
        fail "SRAM $name is not in the floorplan table"
        continue
    }
    set box [$inst getBBox]
    set column [dict get $columns $wrapper]
    dict lappend column_x $column [um [$box xMin]]
    set x [expr {[um [$box xMin]] - $core_x}]
    set top [um [$box yMax]]
    set orientation [$inst getOrient]
    set expected [expr {$wrapper in $north_row ? "R0" : "MX"}]
    set problems {}
    if {$column == 0 && abs($x - $::env(FLOORPLAN_WEST_MARGIN)) > 0.5} {
        lappend problems [format "x %.2f um, the west margin of %s expected" $x $::env(FLOORPLAN_WEST_MARGIN)]
    }
    set east_gap [expr {[um [$core xMax]] - [um [$box xMax]]}]
    if {$column == 3 && abs($east_gap - $::env(FLOORPLAN_EAST_MARGIN)) > 0.5} {
        lappend problems [format "east edge %.2f um from the core's, the east margin of %s expected" $east_gap $::env(FLOORPLAN_EAST_MARGIN)]
    }
    if {$orientation ne $expected} {
        lappend problems "orientation $orientation, $expected expected"
    }
    set offset [expr {fmod($top, 6.9)}]
    if {$offset > 6.89} {
        set offset [expr {$offset - 6.9}]
    }
    set grid_offset [expr {$wrapper in $north_row ? 0.8 : 0.0}]
    if {abs($offset - $grid_offset) > 0.01} {
        lappend problems [format "top edge %.3f um is %.3f above the 6.9 um grid, %.2f expected" $top $offset $grid_offset]
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {$wrapper in $north_row} {
        set band [expr {[um [$core yMax]] - $top}]
    } else {
        set band [expr {[um [$box yMin]] - [um [$core yMin]]}]
    }
    if {abs($band - $::env(FLOORPLAN_EDGE_BAND)) > 6.9} {
        lappend problems [format "edge band %.2f um, %s expected" $band $::env(FLOORPLAN_EDGE_BAND)]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "placement status [$inst getPlacementStatus]"
    }
    if {[llength $problems]} {
        fail "$name: [join $problems {, }]"
    } else {
        pass [format "%s at x %.2f, top %.2f, %s" $name $x $top $orientation]
    }
}

# Check the columns, north above south, west to east
set previous ""
foreach column {0 1 2 3} {
    if {![dict exists $column_x $column]} {
        continue
    }
    set xs [dict get $column_x $column]
    if {[llength $xs] != 2 || abs([lindex $xs 0] - [lindex $xs 1]) > 0.01} {
        fail "column $column holds SRAMs at x [join $xs {, }] um, two at one x expected"
    } elseif {$previous ne "" && [lindex $xs 0] <= $previous} {
        fail "column $column lies west of column [expr {$column - 1}]"
    } else {
        pass [format "column %d at x %.2f um" $column [lindex $xs 0]]
    }
    set previous [lindex $xs 0]
}

# Check SRAM spacing
foreach inst $macros {
    foreach other $macros {
        if {$inst eq $other} {
            continue
        }
        set box [$inst getBBox]
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {max($gap_x, $gap_y) < [ord::microns_to_dbu 60.0]} {
            fail "[$inst getName] and [$other getName] are less than 60 um apart"
        }
    }
}

# Check the keep-outs around the SRAMs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - [ord::microns_to_dbu $halo_x]
            && [$box xMin] < [$keep_out xMax] + [ord::microns_to_dbu $halo_x]
            && [$box yMax] > [$keep_out yMin] - [ord::microns_to_dbu $halo_y]
            && [$box yMin] < [$keep_out yMax] + [ord::microns_to_dbu $halo_y]} {
            incr intruders
            if {$intruders <= 10} {
                fail "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $halo_x x $halo_y um of an SRAM"
} else {
    fail "$intruders cells within the SRAM halos"
}

# Find the side of each pin
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [touched_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getRoutingLevel]
        }
    }
    dict set pins $name [list $side [um [$box xCenter]] [um [$box yCenter]] [lsort -unique $layers]]
}

# Check pin sides
# South pins lie in the gap between u_hist3 and u_coef_odd.
set gap_west 0.0
set gap_east 0.0
foreach inst $macros {
    if {[string match u_hist3* [$inst getName]]} {
        set gap_west [um [[$inst getBBox] xMax]]
    }
    if {[string match u_coef_odd* [$inst getName]]} {
        set gap_east [um [[$inst getBBox] xMin]]
    }
}
set apb_x {}
set max_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set side_misses 0
dict for {name pin} $pins {
    lassign $pin side x y levels
    set expected [planned_edge $name]
    if {$side ne $expected} {
        fail "pin $name is on the $side edge, $expected expected"
        incr side_misses
    }
    if {$expected eq "south" && ($x < $gap_west || $x > $gap_east)} {
        fail [format "pin %s at x %.1f um lies outside the south gap between the SRAMs" $name [expr {$x - $core_x}]]
        incr side_misses
    }
    if {[string match apb_* $name]} {
        lappend apb_x $x
    }
    if {[llength $levels] != 1 || [lindex $levels 0] < 1 || [lindex $levels 0] > $max_level} {
        fail "pin $name is on routing levels $levels, above $::env(MAX_ROUTING_LAYER) or on several"
        incr side_misses
    }
}
if {$side_misses == 0} {
    pass "[dict size $pins] pins on their edges and layers, none north"
}
if {![llength $apb_x]} {
    fail "no APB pins found"
} else {
    set apb_centre [expr {([tcl::mathfunc::min {*}$apb_x] + [tcl::mathfunc::max {*}$apb_x]) / 2.0}]
    set apb_centre_target [expr {[um [$die dx]] / 2.0}]
    if {abs($apb_centre - $apb_centre_target) > 3.0} {
        fail [format "APB group centred at x %.1f um, %.1f expected" $apb_centre $apb_centre_target]
    } else {
        pass [format "APB group centred at x %.1f um" $apb_centre]
    }
}

# Check the east edge order, north to south
set miss [east_order_miss $pins]
if {$miss ne ""} {
    fail $miss
} else {
    pass "east edge in the MAC's order, [llength [lsearch -all -index 0 [dict values $pins] east]] pins"
}

# Check that stream 0 is northmost on the west edge
set miss [stream_order_miss $pins]
if {$miss ne ""} {
    fail $miss
} else {
    pass "sample streams 0, 1, 2 from north to south"
}

# Check the routing layers of the flow
if {$::env(MAX_ROUTING_LAYER) ne "met4"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), met4 expected"
} else {
    pass "signals routed on met1 to met4"
}

# Check scan flip-flops, clock gates and scan ports
set flops 0
set plain {}
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
        incr flops
        if {![regexp {__s(e)?df} $master]} {
            lappend plain "[$inst getName] ($master)"
        }
    }
    if {[regexp {__sdlclkp} $master]} {
        incr gates
    }
    if {[regexp {__dlclkp} $master]} {
        fail "[$inst getName] is a clock gate without a test enable"
    }
}
if {$flops == 0} {
    fail "no flip-flops found"
} elseif {[llength $plain]} {
    fail "[llength $plain] of $flops flip-flops are not scan flip-flops, such as [lrange $plain 0 2]"
} else {
    pass "all $flops flip-flops are scan flip-flops"
}
if {$gates == 0} {
    fail "no clock gate with a test enable"
} else {
    pass "$gates clock gates with a test enable"
}
foreach port $scan_ports {
    set found 0
    dict for {name pin} $pins {
        if {[regexp "^${port}(\\\[\\d+\\\])?\$" $name]} {
            incr found
        }
    }
    if {$found == 0} {
        fail "scan port $port is missing"
    }
}

# Check the scan chains by tracing them from scan_in to scan_out
# Each chain runs from scan_in[i] through SCD and Q (buffers passed) to
# scan_out[i]. Chains 0 to 7 must be equal to within one flip-flop, and
# every scan flip-flop must lie on exactly one chain with SCE on scan_en.
proc scan_next_loads {net} {
    # Scan data loads of a net, passing through buffers
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__s(e)?df} $master] && $pin eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_next_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}
proc scan_reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [scan_reaches_port [$out getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set failures_before_chains $failures
set lengths {}
set on_chain 0
for {set chain 0} {$chain < 9} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended 0
    while {1} {
        if {[scan_reaches_port $net "scan_out\[$chain\]"] && $length > 0} {
            set ended 1
            break
        }
        set next [scan_next_loads $net]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flip-flops: [llength $next] scan loads follow"
            break
        }
        set flop [lindex $next 0]
        incr length
        set q [$flop findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            fail "chain $chain ends at [$flop getName], whose Q is unconnected"
            break
        }
        set net [$q getNet]
        if {$length > 20000} {
            fail "chain $chain loops"
            break
        }
    }
    lappend lengths $length
    if {$ended} {
        incr on_chain $length
    }
}
set core_lengths [lrange $lengths 0 7]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chains are not balanced: $core_lengths"
}
if {$on_chain != $flops} {
    fail "$on_chain flip-flops on the chains, $flops scan flip-flops in the design"
}
set sce_misses 0
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
        continue
    }
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [$sce getNet] eq "NULL"} {
        incr sce_misses
    }
}
if {$sce_misses} {
    fail "$sce_misses scan flip-flops have no scan enable"
}
if {$failures == $failures_before_chains} {
    pass "9 chains of $lengths flip-flops, all $flops on a chain, every scan enable connected"
}

if {$failures} {
    puts "check_floorplan: FAILED with $failures misses"
    exit 1
}
puts "check_floorplan: PASSED"
