# ECO on the routed database

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set kit $::env(KIT_DIR)
set started [clock seconds]
source $::env(PROJECT_FLOW)/eco_report.tcl
source $::env(PROJECT_FLOW)/eco_hold.tcl

# Read the three corners and the routed block
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
read_db $results/5_route.odb
set block [ord::get_db_block]

# Time func mode as sign-off does
# The test controls are held at 0 and every corner takes the slow corner's
# derate. The ECO repairs no hold, so the flow's free scan_en is not needed.
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# No buffers of drive 1 or 2 in the repair
# The repair's wire buffers drive routed wires of several hundred um, which
# its estimate sees shorter than they come out: in run record 023 eleven of
# the 15 nets over the transition limit after the stage were driven by the
# clkbuf_1 that it had added (up to 2.858 ns). Without the drive-1 cells it
# took clkbuf_2 for the same wires.
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2}

# Read the extracted parasitics of each corner
# Nets that the repair changes keep no parasitics until they are routed
# and extracted again (EST-0027), so the repair aims 20% inside the limits.
foreach corner $corners {
    set spef $::env(ECO_SPEF_DIR)/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
report_parasitic_annotation
eco_report before $corners
foreach corner $corners {
    eco_causes before $corner
}

# Take out the filler cells and record every net's pins
remove_fillers

proc net_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lassign [$inst getLocation] x y
        lappend terms "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    return [lsort $terms]
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [net_terms $net]
    }
    return $pins
}

proc inst_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set pins_before [net_pins $block]
set masters_before [inst_masters $block]
utl::info FLW 711 "[dict size $pins_before] signal nets and [dict size $masters_before] cells before the repair"

# Set up global routing as the flow's global route stage did
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Repair transition, capacitance and setup
global_route -start_incremental

# Buffer SRAM read data over the SRAM Liberty's load limit
# repair_design leaves a macro's output alone, so each such net gets a
# buffer 3 um outside the SRAM edge nearest the pin, and the loads and
# diodes move behind it.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set sram_buffers {}
dict for {name load} [eco_violators max_capacitance ss_100C_1v60] {
    set pin [eco_iterm $block $name]
    if {$pin eq "NULL" || ![[[$pin getInst] getMaster] isBlock]} {
        continue
    }
    set net [$pin getNet]
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set gaps [dict create south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
        south { set y [expr {[$box yMin] - 3000}] }
        north { set y [expr {[$box yMax] + 3000}] }
        west { set x [expr {[$box xMin] - 3000}] }
        east { set x [expr {[$box xMax] + 3000}] }
    }
    set tag [regsub -all {[][/\\]} $name _]
    set buffer [odb::dbInst_create $block $buffer_master eco_sram_buffer_$tag]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block eco_sram_net_$tag]
    foreach term [$net getITerms] {
        if {$term ne $pin} {
            $term disconnect
            $term connect $out
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lappend sram_buffers $name
}
utl::info FLW 722 "SRAM read data buffered on [llength $sram_buffers] nets: [join $sram_buffers {, }]"

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
eco_report repaired $corners

# Legalize only new and resized cells
# Every other placed cell is locked, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(PROJECT_FLOW)/padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count the new, resized and removed cells
set masters_after [inst_masters $block]
set added 0
set resized 0
set new_masters [dict create]
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        incr added
        dict incr new_masters $master
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    }
}
dict for {master count} $new_masters {
    utl::info FLW 721 "added $count $master"
}
set removed 0
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        incr removed
    }
}
utl::info FLW 712 "$added cells added, $resized resized, $removed removed, [llength $locked] locked while legalizing"

# Remove the wiring of every net whose pins changed or moved
# A net that the router could not reach in an earlier run of this stage
# (DRT-1231, listed in eco_access_nets.txt) is routed again as well.
set pins_after [net_pins $block]
set changed {}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
    }
}
set access_file $results/eco_access_nets.txt
if {[file exists $access_file]} {
    set stream [open $access_file]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name ne "" && $name ni $changed && [$block findNet $name] ne "NULL"} {
            lappend changed $name
        }
    }
    close $stream
}
set unwired 0
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
utl::info FLW 713 "[llength $changed] nets changed, wiring removed from $unwired"
global_route -end_incremental

# Route the changed nets with the flow's settings
# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231). The stage then lists that net in
# eco_access_nets.txt and stops; its next run removes that net's wiring
# too. Routing again in the same session routed the whole block anew.
set_propagated_clock [all_clocks]
set route_round 0

# Trunk-rule nets are held while the router runs (flow/eco_hold.tcl)
# A trunk-rule net whose pins changed since the last route, such as one that
# the antenna repair gave a diode, loses its wiring and is routed anew
# instead. routed_pins holds each trunk-rule net's pins as last routed.
set routed_pins [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set routed_pins [$net getName] [net_terms $net]
    }
}

# Trunk-rule nets to route anew in the next route that holds the others
set trunks_anew {}
set trunks_last_anew {}

proc hold_trunks {} {
    global block routed_pins trunks_anew
    set nets {}
    set anew {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {$name in $trunks_anew || ![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_terms $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend anew $name
        } elseif {[$net getWire] ne "NULL"} {
            lappend nets $net
        } else {
            lappend anew $name
        }
    }
    utl::info FLW 735 "[llength $anew] trunk-rule nets routed anew: [join $anew {, }]"
    set trunks_anew {}
    set ::trunks_last_anew $anew
    eco_hold::hold $nets
}

# The antenna repair holds the trunk-rule nets too, but for those routed
# anew in the last route: the others have not changed since the detailed
# route, whose antenna check they passed. In the stage's first run without
# this, the repair gave diodes to three held trunk nets that only came
# within its 30% margin, and one more trunk net reached the next route
# without wiring and with guides that the router refused (DRT-0218).
proc repair_antennas_held {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"
                && [$net getName] ni $::trunks_last_anew} {
            lappend nets $net
        }
    }
    eco_hold::hold $nets
    set failed [catch {repair_antennas -ratio_margin 30} message]
    eco_hold::release
    if {$failed} {
        utl::error FLW 737 "antenna repair failed: $message"
    }
}

proc release_trunks {} {
    global block routed_pins
    eco_hold::release
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set routed_pins [$net getName] [net_terms $net]
        }
    }
}

# A route holds the trunk-rule nets (mode hold) or leaves them free (mode
# free); release_trunks records the pins of every trunk-rule net after it.
proc route_eco {{mode hold}} {
    global results reports route_round access_file block
    incr route_round
    set log $reports/5_4_eco_route_$route_round.log
    # Each route needed 7 to 8 iterations in run records 018 and 023; one
    # that is stuck at a held net stops after 16, and the next route takes
    # that net up again.
    set route [list detailed_route -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/eco_maze.log \
        -droute_end_iter 16 -verbose 1 -drc_report_iter_step 5]
    if {$mode eq "hold"} {
        hold_trunks
    } else {
        utl::info FLW 738 "route $route_round with the trunk-rule nets free"
        set ::trunks_last_anew {}
    }
    set failed [catch {tee -file $log $route} message]
    release_trunks
    if {!$failed} {
        return
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [eco_iterm $block $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    if {[llength $nets]} {
        set stream [open $access_file a]
        puts $stream [join $nets \n]
        close $stream
        utl::error FLW 714 "ECO route $route_round stopped without access to [llength $nets] pins,\
            on nets [join $nets {, }]; they are listed in $access_file, and the next run routes them again"
    }
    utl::error FLW 715 "ECO route $route_round failed: $message"
}

route_eco
utl::info FLW 716 "route $route_round: [detailed_route_num_drvs] router violations"

# Save each route, so that a stopped stage leaves its last routed database
write_db $results/5_4_eco_route_$route_round.odb

# Repair antennas on the rerouted nets, and route again
# Diodes for only the ratio found let the next route, which rips up and
# lays again nets near the repaired ones, break the rule elsewhere: on run
# 016's database the rounds went 10, 1 and 1 (record 018). The 30% margin
# is the one of the global-route stage's repair (flow/route_post.tcl).
# A route that ends with router violations is followed by one with the
# trunk-rule nets free, as the router cannot mend a violation with a held
# net. A route with held nets that starts from a violation with one of them
# stopped at once (DRT-0053, "updateGCWorker cannot find frNet"), so only a
# route without violations left is followed by a route with held nets. A
# route with the trunk-rule nets free can write a trunk-rule net with a
# one-point path again: such nets lose their wiring and are routed anew in
# a route that holds the others.
set antennas [check_antennas -report_file $reports/5_4_eco_antennas_$route_round.log]
set violations [detailed_route_num_drvs]
set broken [eco_hold::point_segments $block]
while {($antennas > 0 || $violations > 0 || [llength $broken] > 0) && $route_round < 6} {
    if {[llength $broken] > 0 && $violations == 0} {
        utl::info FLW 739 "route $route_round: [llength $broken] trunk-rule nets with a one-point path,\
            routed anew with the others held: [join $broken {, }]"
        set trunks_anew $broken
        route_eco hold
    } else {
        if {$violations > 0} {
            utl::info FLW 736 "route $route_round: $violations router violations, next route with the trunk-rule nets free"
        }
        if {$antennas > 0} {
            utl::info FLW 717 "route $route_round: $antennas antenna violations, repair and route again"
            repair_antennas_held
        }
        route_eco free
    }
    utl::info FLW 716 "route $route_round: [detailed_route_num_drvs] router violations"
    write_db $results/5_4_eco_route_$route_round.odb
    set antennas [check_antennas -report_file $reports/5_4_eco_antennas_$route_round.log]
    set violations [detailed_route_num_drvs]
    set broken [eco_hold::point_segments $block]
}

# Put the filler cells back
filler_placement $::env(FILL_CELLS)
check_placement

# Count what is left
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_4_eco_antennas.log]
set unrouted 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set broken [eco_hold::point_segments $block]
if {[llength $broken]} {
    utl::warn FLW 734 "[llength $broken] trunk-rule nets with a wide segment written as one point: [join [lrange $broken 0 9] {, }]"
}
set minutes [expr {([clock seconds] - $started) / 60.0}]
utl::info FLW 718 [format "ECO: %d router violations, %d antenna violations, %d changed nets without wiring, %d trunk-rule nets with a one-point segment, after %d routes and %.1f min" \
    $violations $antennas $unrouted [llength $broken] $route_round $minutes]
if {$violations > 0 || $antennas > 0 || $unrouted > 0 || [llength $broken] > 0} {
    write_db $results/5_4_eco-failed.odb
    utl::error FLW 719 "ECO left $violations router violations, $antennas antenna violations, $unrouted unrouted nets and [llength $broken] trunk-rule nets with a one-point segment; see 5_4_eco-failed.odb"
}
write_db $results/5_4_eco.odb
utl::info FLW 720 "5_4_eco.odb written: $added cells added, $resized resized, $removed removed"
