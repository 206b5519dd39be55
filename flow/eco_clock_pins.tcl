# ECO on the routed database: clock pins that the clock tree left open
#
# The tree builder takes each clock gate copy of flow/htree.tcl as a sink at
# its unlegalized position. Two copies placed at the same point, the centres
# of two register clusters, count as one sink, and the second copy's CLK is
# left unconnected: its registers get no clock. This stage finds every
# register or clock gate whose clock pin has no net, connects it to the
# leaf net of the nearest clock gate copy on the same tap (the H-tree tap of
# its eighth of the strip), and routes the changed nets again, metal only.
#
# flow/htree.tcl now keeps the copies apart, so on a new clock tree the
# stage finds no open pin and changes nothing; it stays as a guard.
#
# It runs as the hook before metal fill (PRE_DENSITY_FILL_TCL, given by the
# Makefile's final stage) on the routed database 5_route.odb, so that fill,
# the final report and the GDS follow from the repaired wiring. With no open
# clock pin it changes nothing.

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [$core xMin]
set width [$core dx]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Open clock pins and the connected clock gate copies of each tap
set open {}
set gates_by_tap [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(s?dlclkp|s?df|s?edf|dfr|dfs|dfb)} $master]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        lappend open $clock_pin
    } elseif {[string match *clkp* $master] && [regexp {clk_tap_(\d)_out$} [$net getName] -> tap]} {
        dict lappend gates_by_tap $tap $inst
    }
}
utl::info FLW 631 "[llength $open] open clock pins"
if {[llength $open] > 20} {
    utl::error FLW 632 "[llength $open] open clock pins: more than a tree fault, not an ECO"
}
if {[llength $open] == 0} {
    utl::info FLW 633 "no open clock pin, no change"
    return
}

# Connect each to the nearest gate copy's clock net on its tap
global_route -start_incremental
set changed {}
foreach pin $open {
    set inst [$pin getInst]
    lassign [centre $inst] x y
    set tap [expr {min(7, max(0, int(8.0 * ($x - $x0) / $width)))}]
    if {![dict exists $gates_by_tap $tap]} {
        utl::error FLW 634 "no connected clock gate on tap $tap for [$inst getName]"
    }
    set best ""
    set best_distance 0
    foreach gate [dict get $gates_by_tap $tap] {
        lassign [centre $gate] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    set net [[$best findITerm CLK] getNet]
    $pin connect $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
    utl::info FLW 635 [format "%s/CLK joined to %s, the clock of %s on tap %d, %.1f um away" \
        [$inst getName] [$net getName] [$best getName] $tap [ord::dbu_to_microns $best_distance]]
}
global_route -end_incremental

# Route the changed nets; the rest of the wiring stays
# On this block the router stopped with DRT-1231 (a pin without an access
# point) on a reset pin that the ECO did not touch; removing that net's
# wiring and routing again made the router route the whole block anew
# (59,112 violations in its first pass). So the stage stops on a failed
# route: the cure is a clock tree without open pins (flow/htree.tcl).
set_propagated_clock [all_clocks]
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    utl::error FLW 640 "ECO route failed: $message; the log names the pins"
}
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 636 "[$net getName] has no wiring after the ECO route"
    }
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 637 "$violations routing violations after the ECO route"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
    utl::error FLW 638 "antenna violations after the ECO route"
}
utl::info FLW 639 "[llength $changed] nets routed again"
