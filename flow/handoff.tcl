# Hand-off views of the routed block

set corners {
    ss_100C_1v60 {role slow rules max}
    tt_025C_1v80 {role typical rules nom}
    ff_n40C_1v95 {role fast rules min}
}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit build/kit
set out [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "build/handoff_work"}]

proc fail {text} {
    puts "handoff: FAIL: $text"
    exit 1
}

if {![info exists ::env(HANDOFF_ODB)]} {
    fail "HANDOFF_ODB names no database"
}
set odb_path $::env(HANDOFF_ODB)
set stem [file rootname $odb_path]

proc read_text {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Driver: layout views here, each timing model in its own session
if {![info exists ::env(HANDOFF_CORNER)]} {
    set started [clock seconds]
    foreach path [list $odb_path $stem.gds $stem.v] {
        if {![file readable $path]} {
            fail "missing input $path"
        }
    }
    puts "handoff: database $odb_path"
    file delete -force $out $work
    file mkdir $out $work
    file copy $stem.gds $out/biebrza_src.gds
    file copy $stem.v $out/biebrza_src.v

    # Copy the mode constraints
    # The mode files source the common file from beside them.
    file copy constraints/biebrza_src.sdc $out/biebrza_src_common.sdc
    set common_source "source constraints/biebrza_src.sdc"
    foreach mode {func shift} {
        set text [read_text constraints/$mode.sdc]
        if {[string first $common_source $text] < 0} {
            fail "constraints/$mode.sdc does not source constraints/biebrza_src.sdc"
        }
        write_text $out/biebrza_src_$mode.sdc [string map [list $common_source \
            "source \[file join \[file dirname \[info script\]\] biebrza_src_common.sdc\]"] $text]
    }

    # Write the model constraints without port drivers and output loads
    # write_timing_model counts the driving cell of the clock port into every
    # arc, and its output tables count the load from the pin's own
    # capacitance up, so a load in the constraints would be counted twice.
    # The chip's netlist brings both.
    set kept {}
    set dropped {}
    foreach line [split [read_text constraints/biebrza_src.sdc] \n] {
        if {[regexp {^\s*set_driving_cell\s|^\s*set_load\s.*\[all_outputs\]} $line]} {
            lappend dropped [string trim $line]
            continue
        }
        lappend kept $line
    }
    if {[llength $dropped] != 2} {
        fail "a driving cell and an output load expected in constraints/biebrza_src.sdc, found: $dropped"
    }
    write_text $out/biebrza_src_model_common.sdc [join $kept \n]
    write_text $out/biebrza_src_model_func.sdc [string map [list $common_source \
        "source \[file join \[file dirname \[info script\]\] biebrza_src_model_common.sdc\]"] \
        [read_text constraints/func.sdc]]

    # Write the abstract
    # The obstruction on met5 is dropped, so that the chip's straps can run
    # over the block and join its supply pins there.
    read_db $odb_path
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
    set lef {}
    set in_obstruction 0
    set skip 0
    set met5_rects 0
    foreach line [split [read_text $work/abstract.lef] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip [expr {$layer eq "met5"}]
        }
        if {$skip && $in_obstruction} {
            if {[regexp {^\s*RECT\s} $line]} {
                incr met5_rects
            }
            continue
        }
        lappend lef $line
    }
    if {$met5_rects == 0} {
        puts "handoff: the abstract has no obstruction on met5"
    }
    write_text $out/biebrza_src.lef [join $lef \n]
    puts "handoff: abstract $out/biebrza_src.lef, $met5_rects obstruction rectangles on met5 removed"

    # Write the pin order
    source [file join [file dirname [info script]] pin_plan.tcl]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set entries {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [expr {[$box xCenter] - [$die xMin]}]]
        set y [ord::dbu_to_microns [expr {[$box yCenter] - [$die yMin]}]]
        set edge [touched_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
        if {$edge eq "inside"} {
            fail "pin [$bterm getName] does not touch the die edge"
        }
        set position [expr {$edge in {west east} ? -$y : $x}]
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        lappend entries [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
            [join [lsort -unique $layers] +] $x $y]
    }
    set lines [list \
        "# biebrza_src pin order, written by flow/handoff.tcl from $odb_path" \
        "# Die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um; x and y are pin centres in um from the die's south-west corner." \
        "# West and east edges run from north to south, south and north edges from west to east." \
        "# Position 1 is the northmost pin of a west or east edge and the westmost of a south or north edge." \
        "# edge position name direction layer x y"]
    set counts {}
    foreach edge {west east south north} {
        set index 0
        foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $entries $edge]] {
            lassign $entry - - name direction layer x y
            lappend lines [format "%s %d %s %s %s %.3f %.3f" $edge [incr index] $name $direction $layer $x $y]
        }
        lappend counts "$index $edge"
    }
    write_text $out/biebrza_src.pinorder "[join $lines \n]\n"
    if {[llength $entries] == 0} {
        fail "no signal pins in $odb_path"
    }
    puts "handoff: pin order $out/biebrza_src.pinorder: [join $counts {, }]"

    # Write the timing models and parasitics, one session a corner
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set script [file normalize [info script]]
    foreach corner [dict keys $corners] {
        set ::env(HANDOFF_CORNER) $corner
        set log $work/model_$corner.log
        set begun [clock seconds]
        if {[catch {exec $openroad -no_splash -exit -threads 4 $script > $log 2>@1} message]} {
            fail "timing model at $corner: [lindex [split $message \n] end], log $log"
        }
        if {![regexp {handoff: [^\n]* model written} [read_text $log]]} {
            fail "timing model at $corner did not finish, log $log"
        }
        foreach line [lsearch -all -inline -regexp [split [read_text $log] \n] {^handoff: }] {
            puts $line
        }
        puts "handoff: $corner: [expr {[clock seconds] - $begun}] s"
    }
    foreach view [glob $out/*] {
        if {[file size $view] == 0} {
            fail "$view is empty"
        }
    }
    puts "handoff: views written to $out in [expr {([clock seconds] - $started + 30) / 60}] min"
    exit 0
}

# One corner's parasitics and timing model
set corner $::env(HANDOFF_CORNER)
set role [dict get $corners $corner role]
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sram/${sram}_TT_1p8V_25C.lib
read_db $odb_path

# Extract the corner's parasitics
# The kit's technology LEF gives the cuts no resistance, so they are taken
# from the library's nominal one at every corner, as the block is signed off.
set spef $out/biebrza_src_$corner.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
    set spef $::env(HANDOFF_SPEF)
} else {
    set tech [ord::get_db_tech]
    set layer ""
    foreach line [split [read_text $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            continue
        }
        if {[regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [[$tech findLayer $layer] getType] eq "CUT"} {
            [$tech findLayer $layer] setResistance $ohms
            puts "handoff: $corner: $layer $ohms ohm a cut"
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corners $corner rules].calibre
    write_spef $spef
}
read_spef $spef

# Load the function mode as sign-off does, with the corner's derates
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $out/biebrza_src_model_func.sdc
if {[info exists ::env(HANDOFF_MODEL_TCL)]} {
    puts "handoff: $corner: sourcing $::env(HANDOFF_MODEL_TCL)"
    source $::env(HANDOFF_MODEL_TCL)
}
if {[llength [all_clocks]] != 2} {
    fail "$corner: [llength [all_clocks]] clocks defined, 2 expected"
}

# Record the derates in effect
write_sdc -no_timestamp $work/model_$corner.sdc
set derates [lsearch -all -inline -regexp [split [read_text $work/model_$corner.sdc] \n] {^set_timing_derate}]
if {![llength $derates]} {
    fail "$corner: no derate in effect"
}
foreach line $derates {
    puts "handoff: $corner: $line"
}

# Write the arcs without uncertainty, which is the chip's to add
set_clock_uncertainty 0 [all_clocks]
write_timing_model -library_name biebrza_src_$corner $work/model_$corner.lib

# Derate the arcs
# write_timing_model ignores set_timing_derate. Each arc therefore gets the
# block's derated figure: setup and hold times as the block's timing gives
# them, clock tree latencies over the registers, and two arcs for each
# output, late and early, whose tables are scaled to the block's arrival
# at the pin's own load. The two output arcs differ only in sdf_cond, so
# that OpenSTA keeps both and takes the late one for setup and the early one
# for hold. A reader that merges them keeps the first, the late one.
source [file join [file dirname [info script]] handoff_timing.tcl]

# Update timing, late and early
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Look up a one-dimensional table as the timer does
proc table_value {index values load} {
    set last [expr {[llength $index] - 1}]
    for {set i 1} {$i < $last && $load > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Earliest or latest clock arrival over the registers
proc clock_latency {clock side edge} {
    set edge_time [expr {1e9 * [[sta::find_clock $clock] time $edge]}]
    set latency ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
        if {$path eq "NULL"} {
            continue
        }
        set time [expr {1e9 * [$path arrival] - $edge_time}]
        if {$latency eq "" || ($side eq "min" ? $time < $latency : $time > $latency)} {
            set latency $time
        }
    }
    if {$latency eq ""} {
        fail "$::corner: no register clock pin of $clock"
    }
    return $latency
}

# Replace the values of the table groups named in figures
# figures maps a group name (cell_rise, fall_constraint) to a value, or to
# a factor with scale set.
proc set_values {lines figures {scale 0}} {
    set result {}
    set group ""
    foreach line $lines {
        regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> group
        if {[dict exists $figures $group] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set figure [dict get $figures $group]
            set numbers [lmap value [split [string map {" " ""} $numbers] ,] {
                format %.5f [expr {$scale ? $value * $figure : $figure}]
            }]
            set line "$head[join $numbers ,]$tail"
            dict unset figures $group
        }
        lappend result $line
    }
    if {[dict size $figures]} {
        fail "$::corner: no table [dict keys $figures] to set"
    }
    return $result
}

# Index and values of one table group
proc table_of {lines name} {
    set index ""
    set values ""
    set group ""
    foreach line $lines {
        regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> group
        if {$group ne $name} {
            continue
        }
        regexp {index_1\("([^"]*)"\)} $line -> index
        regexp {values\("([^"]*)"\)} $line -> values
    }
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

# Derated copy of one timing group
proc derate_group {lines pin capacitance} {
    set related ""
    set type ""
    foreach line $lines {
        regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
        regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
    }
    set present {}
    foreach line $lines {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> group]} {
            lappend present $group
        }
    }
    switch $type {
        setup_rising - hold_rising {
            set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
            set figures {}
            foreach group $present edge [lmap group $present {string map {_constraint ""} $group}] {
                dict set figures $group [arc_figure $kind $pin $edge $related]
            }
            incr ::derated(checks) [dict size $figures]
            return [set_values $lines $figures]
        }
        rising_edge {
            set result {}
            foreach kind {late early} {
                set factors {}
                foreach group $present {
                    lassign [table_of $lines $group] index values
                    set model [table_value $index $values $capacitance]
                    set block [arc_figure $kind $pin [string map {cell_ ""} $group] $related]
                    dict set factors $group [expr {$block / $model}]
                }
                set derated [set_values $lines $factors 1]
                set at [lsearch -regexp $derated {timing_type\s*:}]
                lappend result {*}[linsert $derated [expr {$at + 1}] "        sdf_cond : \"$kind\";"]
                incr ::derated(outputs) [dict size $factors]
            }
            return $result
        }
        min_clock_tree_path - max_clock_tree_path {
            set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
            set figures {}
            foreach group $present {
                dict set figures $group [clock_latency $pin $side [string map {cell_ ""} $group]]
            }
            incr ::derated(latencies) [dict size $figures]
            return [set_values $lines $figures]
        }
        default {
            fail "$::corner: timing type $type on $pin is not derated"
        }
    }
}

# Rewrite the model
# The transition limits of the grade go on every pin, the outline's area on
# the cell, and the derates in the library's comment. The supply pins are
# left to the abstract.
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
array set derated {checks 0 outputs 0 latencies 0}
set raw [split [read_text $work/model_$corner.lib] \n]
set lines {}
set pin ""
set capacitance 0.0
set limits 0
for {set i 0} {$i < [llength $raw]} {incr i} {
    set line [lindex $raw $i]
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin] && $pin in $supplies} {
        while {[lindex $raw $i] ne "$indent\}"} {
            incr i
        }
        continue
    }
    regexp {^\s*bus\("([^"]+)"\)} $line -> pin
    regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> capacitance
    if {[regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
        set group {}
        while {[lindex $raw $i] ne "$indent\}"} {
            lappend group [lindex $raw $i]
            incr i
        }
        lappend group [lindex $raw $i]
        if {[catch {derate_group $group $pin $capacitance} derated_group]} {
            fail "$corner: $pin: $derated_group"
        }
        lappend lines {*}$derated_group
        continue
    }
    if {[regexp {^\s*comment\s*:} $line]} {
        set line "  comment : \"biebrza_src, func mode, $corner, SIGNOFF_ROLE $role, arcs derated: [join $derates {; }]\";"
    }
    regsub {^(\s*area\s*:\s*)[0-9.]+} $line "\\1[format %.3f $area]" line
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*(input|output|inout)\s*;} $line -> indent]} {
        lappend lines "${indent}max_transition : [expr {$pin in $clock_ports ? 0.5 : 1.0}];"
        incr limits
    }
}
write_text $out/biebrza_src_$corner.lib [join $lines \n]
puts "handoff: $corner: derated $derated(checks) setup and hold times, $derated(outputs) output tables, $derated(latencies) clock latencies"
puts "handoff: $corner: max_transition on $limits pins and buses, 0.5 ns on [join $clock_ports {, }], area [format %.1f $area] um2, supply pins [join $supplies {, }] left out"
puts "handoff: $corner model written"
