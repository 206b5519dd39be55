# ECO on the routed database
#
# Two repair passes, in two sessions of this script (ECO_PHASE), with the
# clock trunk routed between them in a session of its own:
#  1. ECO_PHASE=repair: the clock tree's skew is trimmed by sizing down the
#     buffers above its earliest sinks (flow/clock_trim.tcl), transition,
#     capacitance and setup are repaired with the parasitics extracted
#     from 5_route.odb, and the new and resized cells are legalized. The
#     wiring of every signal net is removed, and the session writes
#     5_4_eco_repaired.odb and its counts (5_4_eco_state.tcl).
#  Between the two, flow/trunk_route.tcl routes the trunk-rule nets alone
#  on met3 and met4 (5_4_eco_trunk.odb), as before the route stage.
#  2. ECO_PHASE=route: the whole block is routed around the trunk wiring on
#     its global-route guides, with the antenna rounds of the route stage
#     after it. The routed result is extracted at each corner, repaired
#     again with those parasitics, so that the diodes of the antenna rounds
#     are in the repair's view, and the changes are routed in the same
#     session.
#
# Why the whole block is routed anew: routes started in a new session on a
# routed database rewrote trunk-rule nets that they ripped up with one-point
# paths and left them open (188 nets in the first route of run record 023's
# ECO stage, none in its 5_route.odb), and routes started from a database
# whose trunk-rule wiring had been held and put back began with some 1,540
# to 1,640 violations and did not converge (record 024). The route stage's
# own antenna rounds, routes in the session of the first route, left no
# trunk-rule net with a one-point path. So this stage routes as the route
# stage does: the trunk alone, then a route of the other nets without
# their wiring, then routes of the changes in the same session.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set kit $::env(KIT_DIR)
set started [clock seconds]
set phase $::env(ECO_PHASE)
if {$phase ni {repair route}} {
    utl::error FLW 746 "ECO_PHASE is $phase; repair or route expected"
}
source $::env(PROJECT_FLOW)/eco_report.tcl
source $::env(PROJECT_FLOW)/trunk_segments.tcl
source $::env(PROJECT_FLOW)/trunk_hold.tcl
source $::env(PROJECT_FLOW)/clock_trim.tcl

# Skew trim of the first pass (flow/clock_trim.tcl)
# The first pass trims the tree on 5_route.odb's parasitics, before the
# block is routed anew, so that the trimmed buffers' nets are routed with
# all the others; the second pass does not trim, since its routes are
# incremental and a resized clock buffer would reroute trunk-rule nets.
# The target leaves 0.07 ns of the 0.6 ns skew limit for the new route and
# for flow/check_clock.tcl's extraction: in run record 028 the skew was
# 0.599 ns on the kit's extraction of 5_route.odb and 0.615 ns in that
# check on the final database. The transition cap leaves 0.1 ns of the
# 0.5 ns clock transition limit.
set clock_trim_target 0.53
set clock_trim_slew 0.40

# Read the three corners and the routed block
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
read_db $results/[expr {$phase eq "repair" ? "5_route.odb" : "5_4_eco_trunk.odb"}]
set block [ord::get_db_block]

# Time func mode as sign-off does
# The test controls are held at 0 and every corner takes the slow corner's
# derate. The hold repair of the last pass therefore sees the capture clock
# 6% later at the typical and fast corners than sign-off does, which errs
# to more repair, and it does not see the shift mode's scan paths, whose
# hold sign-off times in the shift mode.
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

# Read the extracted parasitics of each corner from a folder
# Nets that the repair changes keep no parasitics until they are routed
# and extracted again (EST-0027), so the repair aims 20% inside the limits.
proc read_corner_spefs {dir} {
    foreach corner $::corners {
        set spef $dir/$corner.spef
        if {![file exists $spef]} {
            utl::error FLW 741 "no parasitics for $corner: $spef is missing"
        }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
    report_parasitic_annotation
}

# The repair phase reads 5_route.odb's parasitics and takes out the
# filler cells, which the route phase puts back
if {$phase eq "repair"} {
    read_corner_spefs $::env(ECO_SPEF_DIR)
    eco_report before $corners
    foreach corner $corners {
        eco_causes before $corner
    }
    remove_fillers
}

# Every net's pins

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

# Set up global routing as the flow's global route stage did
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Buffer SRAM read data over the SRAM Liberty's load limit
# repair_design leaves a macro's output alone, so each such net gets a
# buffer 3 um outside the SRAM edge nearest the pin, and the loads and
# diodes move behind it.
proc buffer_sram_outputs {label} {
    global block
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
        set tag $label[regsub -all {[][/\\]} $name _]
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
    utl::info FLW 722 "$label: SRAM read data buffered on [llength $sram_buffers] nets: [join $sram_buffers {, }]"
}

# Put a buffer half way along each data net still over the transition
# limit at the slow corner after repair_design
# repair_design buffers a net by its own estimate of the wire, which can
# see a routed net shorter than extraction does: in run record 025 it left
# u_scale/net10761 (a clkbuf_8 about 540 um from its one load) and
# u_steer/net10590 (a buf_12 about 950 um from its 14 loads, 7 of them
# antenna diodes) over the limit. The buffer goes at the mid point between
# the driver and the centre of the loads, and drives every load, diodes
# included. Clock nets are left alone, since a buffer on one would move
# its taps' arrival.
proc wire_buffers {label} {
    global block
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set nets [dict create]
    dict for {name figures} [eco_violators max_slew ss_100C_1v60] {
        set pin [eco_iterm $block $name]
        if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} {
            continue
        }
        if {![dict exists $clock_nets [$net getName]]} {
            dict set nets [$net getName] $net
        }
    }
    set buffered {}
    dict for {name net} $nets {
        set driver ""
        set loads {}
        set sx 0
        set sy 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                continue
            }
            lassign [$term getAvgXY] found x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend loads $term
        }
        if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
            utl::warn FLW 724 "$label: $name is over the transition limit but has no cell driver or no load; left alone"
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set x [expr {($dx + $sx / [llength $loads]) / 2}]
        set y [expr {($dy + $sy / [llength $loads]) / 2}]
        set pins {}
        foreach term $loads {
            lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
        set tag [regsub -all {[][/\\]} $name _]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] -load_pins $pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_wire_buffer_$tag -net_name eco_wire_net_$tag
        lappend buffered [format "%s (%d loads, buffer at %.1f %.1f um)" $name [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    utl::info FLW 723 "$label: wire buffers on [llength $buffered] nets: [join $buffered {, }]"
}

# Hold figures at each corner
proc hold_report {label corners} {
    foreach corner $corners {
        set worst [sta::worst_slack -min -corner $corner]
        set failing 0
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -slack_max 0] {
            incr failing
        }
        utl::info FLW 725 [format "%s: %s: hold worst slack %.3f ns, %d endpoints below zero" \
            $label $corner $worst $failing]
    }
}

# One repair pass: repair, legalize the new and resized cells, and update
# the global routes of the nets whose pins changed or moved. Returns those
# nets. The last pass also buffers the data nets still over the transition
# limit and repairs hold.
proc repair_pass {label {last 0}} {
    global block corners
    set pins_before [net_pins $block]
    set masters_before [inst_masters $block]
    utl::info FLW 711 "$label: [dict size $pins_before] signal nets and [dict size $masters_before] cells before the repair"

    global_route -start_incremental
    if {$label eq "repair"} {
        clock_trim::run clk $::clock_trim_target $::clock_trim_slew
    }
    buffer_sram_outputs $label
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
    if {$last} {
        wire_buffers $label
        hold_report $label $corners
        repair_timing -hold -hold_margin 0.05 -verbose
        hold_report $label $corners
    }
    eco_report $label $corners

    # Legalize only new and resized cells
    # Every other placed cell is locked, so that no cell that kept its
    # master moves.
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
        utl::info FLW 721 "$label: added $count $master"
    }
    set removed 0
    dict for {name master} $masters_before {
        if {![dict exists $masters_after $name]} {
            incr removed
        }
    }
    utl::info FLW 712 "$label: $added cells added, $resized resized, $removed removed, [llength $locked] locked while legalizing"
    dict incr ::cell_counts added $added
    dict incr ::cell_counts resized $resized
    dict incr ::cell_counts removed $removed

    set pins_after [net_pins $block]
    set changed {}
    dict for {name terms} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
            lappend changed $name
        }
    }
    utl::info FLW 713 "$label: [llength $changed] nets changed"
    global_route -end_incremental
    return $changed
}

# Route with the route stage's settings; each route's database is saved,
# so that a stopped stage leaves its last routed database
set route_round 0
proc route_block {} {
    global results reports route_round
    incr route_round
    set log $reports/5_4_eco_route_$route_round.log
    set route [list detailed_route -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/eco_maze.log \
        -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
    # The trunk-rule nets' wiring is held while the router runs
    # (flow/trunk_hold.tcl)
    trunk_hold::hold [trunk_hold::trunk_nets [ord::get_db_block]]
    if {[catch {tee -file $log $route} message]} {
        utl::error FLW 715 "ECO route $route_round failed: $message"
    }
    trunk_hold::release
    utl::info FLW 716 "route $route_round: [detailed_route_num_drvs] router violations"
    write_db $results/5_4_eco_route_$route_round.odb
}

# Antenna rounds after a route, as in the route stage: repair and route
# again while violations are left, up to three times
proc antenna_rounds {} {
    global reports route_round
    set rounds 0
    while {[set antennas [check_antennas -report_file $reports/5_4_eco_antennas_$route_round.log]] > 0 && $rounds < 3} {
        utl::info FLW 717 "route $route_round: $antennas antenna violations, repair and route again"
        trunk_hold::hold [trunk_hold::trunk_nets [ord::get_db_block]]
        repair_antennas
        trunk_hold::release
        route_block
        incr rounds
    }
}

# Extract the routed block at each corner with the kit's rules, as the
# makefile does before the stage (flow/eco.mk), into a folder
proc extract_block {odb dir} {
    file mkdir $dir
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    foreach {corner model} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
        set ::env(EXTRACT_ODB) $odb
        set ::env(EXTRACT_SPEF) $dir/$corner.spef
        set ::env(EXTRACT_RULES) $::env(ECO_RULES_DIR)/rules.openrcx.sky130A.$model.calibre
        file delete $dir/$corner.spef
        if {[catch {exec $openroad -no_splash -exit -threads $threads $::env(PROJECT_FLOW)/eco_extract.tcl >& $dir/$corner.log} message]
                || ![file exists $dir/$corner.spef]} {
            utl::error FLW 742 "extraction of $corner failed, see $dir/$corner.log: $message"
        }
        utl::info FLW 743 "$corner extracted into $dir/$corner.spef"
    }
}

set cell_counts [dict create added 0 resized 0 removed 0]
set_propagated_clock [all_clocks]
set state $results/5_4_eco_state.tcl

# Pass 1: repair with 5_route.odb's parasitics and remove the wiring
if {$phase eq "repair"} {
    set changed [repair_pass repair]
    set unwired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    utl::info FLW 744 "wiring removed from all $unwired routed signal nets; the trunk and then the block are routed anew on their guides"
    set file [open $state w]
    puts $file [list set started $started]
    puts $file [list set cell_counts $cell_counts]
    puts $file [list set changed $changed]
    close $file
    write_db $results/5_4_eco_repaired.odb
    utl::info FLW 745 "5_4_eco_repaired.odb and [file tail $state] written"
} else {

    # Route the block around the trunk wiring
    source $state
    route_block
    antenna_rounds

    # Pass 2: repair with the routed result's parasitics, diodes included
    extract_block $results/5_4_eco_route_$route_round.odb $::env(ECO_ROUTED_DIR)
    read_corner_spefs $::env(ECO_ROUTED_DIR)
    eco_report routed $corners
    foreach corner $corners {
        eco_causes routed $corner
    }
    set changed [concat $changed [repair_pass rerepair 1]]
    route_block
    antenna_rounds

    # Put the filler cells back
    filler_placement $::env(FILL_CELLS)
    check_placement

    # Count what is left
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/5_4_eco_antennas.log]
    set unrouted 0
    foreach name [lsort -unique $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    set broken [trunk_segments::point_segments $block]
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
    utl::info FLW 720 "5_4_eco.odb written: [dict get $cell_counts added] cells added, [dict get $cell_counts resized] resized, [dict get $cell_counts removed] removed"
}
