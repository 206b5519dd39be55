# Hand-off views of the routed block
#
# Writes to HANDOFF_DIR (default build/handoff):
#   biebrza_src.gds          the routed layout with fill (copy of 6_final.gds)
#   biebrza_src.lef          abstract: pins, obstructions on the used layers
#   biebrza_src.v            netlist without physical-only cells
#   biebrza_src.spef         parasitics of the routed wiring (OpenRCX)
#   biebrza_src_CORNER.lib   timing model in the func mode, one for each corner
#   biebrza_src_func.sdc, biebrza_src_shift.sdc
#                            the mode constraints as sign-off reads them, with
#                            biebrza_src_common.sdc, which both source
#   biebrza_src.pinorder     pin order: name, direction, layer, edge, x and y in um
#
# Each timing model is written in a session of its own, with one corner's
# Liberty loaded, so that its arcs carry that corner's delays and the SDC's
# derates follow the corner's role. The models are written from a copy of
# the constraints without set_driving_cell, so that the input arcs do not
# count a driver that the chip's own netlist brings.

set corners {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit build/kit
set results build/flow/results/sky130hd/biebrza_src/base
set out [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set odb_path $results/6_final.odb

proc fail {text} {
    puts "handoff: FAIL: $text"
    exit 1
}

# The driver: the layout views here, each timing model in its own session
if {![info exists ::env(HANDOFF_CORNER)]} {
    foreach path [list $odb_path $results/6_final.gds $results/6_final.v $results/6_final.spef] {
        if {![file readable $path]} {
            fail "missing input $path"
        }
    }
    file delete -force $out
    file mkdir $out
    file copy $results/6_final.gds $out/biebrza_src.gds
    file copy $results/6_final.v $out/biebrza_src.v
    file copy $results/6_final.spef $out/biebrza_src.spef

    # Constraints: as sign-off reads them, and a copy for the timing models
    # The mode files source the common file beside them
    file copy constraints/biebrza_src.sdc $out/biebrza_src_common.sdc
    foreach name {func.sdc shift.sdc} {
        set source [open constraints/$name r]
        set text [read $source]
        close $source
        set text [string map {"source constraints/biebrza_src.sdc" \
            "source \[file join \[file dirname \[info script\]\] biebrza_src_common.sdc\]"} $text]
        if {[string first "info script" $text] < 0} {
            fail "constraints/$name does not source constraints/biebrza_src.sdc"
        }
        set copy [open $out/biebrza_src_$name w]
        puts -nonewline $copy $text
        close $copy
    }
    set source [open constraints/biebrza_src.sdc r]
    set text [read $source]
    close $source
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped != 1} {
        fail "expected one set_driving_cell line in constraints/biebrza_src.sdc, found $dropped"
    }
    set model_sdc [open $out/model_constraints.sdc w]
    puts $model_sdc [join $kept \n]
    close $model_sdc

    # Abstract and pin order
    read_db $odb_path
    write_abstract_lef -bloat_occupied_layers $out/biebrza_src.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins [open $out/biebrza_src.pinorder w]
    puts $pins "name,direction,layer,edge,x_um,y_um"
    set count 0
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
                set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
                puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                incr count
            }
        }
    }
    close $pins
    if {$count == 0} {
        fail "no signal pins in $odb_path"
    }
    puts "handoff: $count signal pin shapes in $out/biebrza_src.pinorder"

    # Timing models, one session a corner
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set script [file normalize [info script]]
    foreach corner [dict keys $corners] {
        set ::env(HANDOFF_CORNER) $corner
        set log $out/model_$corner.log
        if {[catch {exec $openroad -no_splash -exit -threads 4 $script > $log 2>@1} message]} {
            fail "timing model at $corner: [lindex [split $message \n] end], log $log"
        }
        if {![file exists $out/biebrza_src_$corner.lib] || [file size $out/biebrza_src_$corner.lib] == 0} {
            fail "no timing model written at $corner, log $log"
        }
        puts "handoff: timing model $out/biebrza_src_$corner.lib"
    }
    foreach view {biebrza_src.gds biebrza_src.lef biebrza_src.v biebrza_src.spef} {
        if {[file size $out/$view] == 0} {
            fail "$out/$view is empty"
        }
    }
    puts "handoff: views written to $out"
    exit 0
}

# One corner's timing model
set corner $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_ROLE) [dict get $corners $corner]
read_liberty $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sram/${sram}_TT_1p8V_25C.lib
read_db $odb_path
read_spef $results/6_final.spef
set ::clock_tree_built 1
set mode func
set core_period 13.333
set apb_period 20.0
set_case_analysis 0 [get_ports {scan_en scan_mode}]
source $out/model_constraints.sdc
set unconstrained [llength [get_clocks *]]
if {$unconstrained != 2} {
    fail "$corner: $unconstrained clocks defined, 2 expected"
}
write_timing_model -library_name biebrza_src_$corner $out/biebrza_src_$corner.lib
puts "handoff: $corner model written"
