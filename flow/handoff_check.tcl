# Hand-off view check

set corners {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set kit build/kit
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set models [expr {[info exists ::env(HANDOFF_MODELS)] ? $::env(HANDOFF_MODELS) : $views}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/handoff_check"}]
set check_corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : [dict keys $corners]}]
foreach corner $check_corners {
    if {![dict exists $corners $corner]} {
        puts "handoff_check: FAIL: unknown corner $corner"
        exit 1
    }
}
if {![llength $check_corners]} {
    puts "handoff_check: FAIL: no corner to check"
    exit 1
}
source [file join [file dirname [info script]] pin_plan.tcl]

# Arcs compared between model and block: label, kind, port
set arcs {
    {clk to frm_valid} late frm_valid
    {clk to frm_valid} early frm_valid
    {setup of smp0_data[0]} setup smp0_data[0]
    {hold of smp0_data[0]} hold smp0_data[0]
    {setup of apb_pwdata[0]} setup apb_pwdata[0]
    {hold of apb_pwdata[0]} hold apb_pwdata[0]
    {apb_pclk to apb_prdata[0]} late apb_prdata[0]
    {apb_pclk to apb_prdata[0]} early apb_prdata[0]
}

# Tolerance: 10 ps
# The model's setup and hold times are the block's own figures, written to
# 10 fs. Its output tables are scaled to the block's arrival at the pin's
# own load, and the check loads the outputs with the constraints' 10 fF, so
# that it also tests the tables' slope. write_timing_model takes that slope
# from the output driver at zero input slew, 2.6 ps off at 10 fF on the
# routed database of run 016. Without the grade's 6 % the slow model's clk
# to frm_valid arc is 0.34 ns early there.
set tolerance 0.010

set failures 0
proc fail {text} {
    incr ::failures
    puts "handoff_check: FAIL: $text"
}
proc pass {text} {
    puts "handoff_check: ok: $text"
}
proc stop {text} {
    puts "handoff_check: FAIL: $text"
    exit 1
}
source [file join [file dirname [info script]] handoff_timing.tcl]

# Write the figures of every arc
proc write_figures {path} {
    set table [open $path w]
    foreach {label kind port} $::arcs {
        foreach edge {rise fall} {
            set name [expr {$kind in {late early} ? "$label $kind $edge" : "$label $edge"}]
            puts $table "$name\t[format %.5f [arc_figure $kind $port $edge]]"
        }
    }
    close $table
}

# Output load of the constraints
# The model constraints leave it out, and each session sets it before the
# first timing update, since the timer did not always take a later set_load
# on a port with parasitics.
foreach name {common model_common} {
    if {![file readable $views/biebrza_src_$name.sdc]} {
        stop "missing $views/biebrza_src_$name.sdc"
    }
}
if {![regexp {\nset_load\s+([0-9.]+)\s+\[all_outputs\]} [exec cat $views/biebrza_src_common.sdc] -> output_load]} {
    stop "no output load in $views/biebrza_src_common.sdc"
}
if {[regexp {set_load\s+[0-9.]+\s+\[all_outputs\]} [exec cat $views/biebrza_src_model_common.sdc]]} {
    stop "$views/biebrza_src_model_common.sdc sets an output load"
}

# Block session: the routed block at one corner
# The block is timed as its model was written: function mode, the corner's
# derates, the hand-off SPEF and the constraints without port drivers.
# Clock uncertainty is the chip's and is left out of both sides.
if {[info exists ::env(CHECK_BLOCK)]} {
    set corner $::env(CHECK_BLOCK)
    read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $kit/sram/${sram}_TT_1p8V_25C.lib
    read_db $::env(HANDOFF_ODB)
    read_spef $views/biebrza_src_$corner.spef
    set_load $output_load [all_outputs]
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get $corners $corner]
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    source $views/biebrza_src_model_func.sdc
    set_clock_uncertainty 0 [all_clocks]
    write_figures $work/block_$corner.tsv
    puts "handoff_check: block figures at $corner written"
    exit 0
}

# Model session: the corner's model in a wrapper
# The clocks start at 0 at their ports and the inputs arrive at the edge.
if {[info exists ::env(CHECK_MODEL)]} {
    set corner $::env(CHECK_MODEL)
    read_lef $kit/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $views/biebrza_src.lef
    read_liberty $models/biebrza_src_$corner.lib
    read_verilog $work/wrapper.v
    link_design handoff_top
    create_clock -name clk -period 20.0 [get_ports clk]
    create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
    set_propagated_clock [all_clocks]
    set_input_delay 0.0 -clock clk [get_ports {smp0_data[0]}]
    set_input_delay 0.0 -clock apb_pclk [get_ports {apb_pwdata[0]}]
    set_output_delay 0.0 -clock clk [get_ports frm_valid]
    set_output_delay 0.0 -clock apb_pclk [get_ports {apb_prdata[0]}]
    set_load $output_load [all_outputs]
    write_figures $work/model_$corner.tsv
    puts "handoff_check: model figures at $corner written"
    exit 0
}

file mkdir $work
puts "handoff_check: views $views, models $models"
foreach path [list $views/biebrza_src.lef $views/biebrza_src_model_func.sdc rtl/biebrza_src.sv $kit/sky130hd/lef/sky130_fd_sc_hd.tlef] {
    if {![file readable $path]} {
        stop "missing $path"
    }
}
foreach corner $check_corners {
    foreach path [list $models/biebrza_src_$corner.lib $views/biebrza_src_$corner.spef] {
        if {![file readable $path]} {
            stop "missing $path"
        }
    }
}

# Read the abstract
read_lef $kit/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $views/biebrza_src.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster biebrza_src]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    stop "$views/biebrza_src.lef holds no macro biebrza_src"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set outline [list 0 0 [$master getWidth] [$master getHeight]]

# Collect the LEF's signal pins: direction, edge, layers, centre
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend boxes $box
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $name [lsort -unique $layers]
        continue
    }
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, one expected"
        continue
    }
    set box [lindex $boxes 0]
    set edge [touched_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] $outline]
    dict set lef_pins $name [list $edge [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [lindex $layers 0] [string tolower [$mterm getIoType]]]
}
puts "handoff_check: LEF macro biebrza_src, [format %.2f $width] x [format %.2f $height] um, [dict size $lef_pins] signal pins"

# Read the RTL's ports
set rtl_ports {}
set text [exec cat rtl/biebrza_src.sv]
if {![regexp {module\s+biebrza_src\s*#\s*\(.*?\)\s*\((.*?)\n\);} $text -> header]} {
    stop "no port list of module biebrza_src in rtl/biebrza_src.sv"
}
foreach line [split $header \n] {
    if {[regexp {^\s*$|^\s*//|^\s*/\*.*\*/\s*$} $line]} {
        continue
    }
    if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line -> direction high low name]} {
        stop "unparsed port line in rtl/biebrza_src.sv: [string trim $line]"
    }
    if {$high eq ""} {
        dict set rtl_ports $name $direction
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
            dict set rtl_ports "$name\[$bit\]" $direction
        }
    }
}
puts "handoff_check: RTL module biebrza_src, [dict size $rtl_ports] port bits"

# Check LEF pins against the RTL's ports
set port_misses 0
dict for {name direction} $rtl_ports {
    if {![dict exists $lef_pins $name]} {
        fail "RTL port $name has no pin in the LEF"
        incr port_misses
    } elseif {[lindex [dict get $lef_pins $name] 4] ne $direction} {
        fail "pin $name is [lindex [dict get $lef_pins $name] 4] in the LEF and $direction in the RTL"
        incr port_misses
    }
}
dict for {name pin} $lef_pins {
    if {![dict exists $rtl_ports $name]} {
        fail "LEF pin $name is no port of the RTL"
        incr port_misses
    }
}
if {$port_misses == 0} {
    pass "[dict size $lef_pins] LEF pins match the RTL's ports by name and direction"
}

# Check edges and layers against the pin plan
set place_misses 0
set south_x {}
set counts {west 0 east 0 south 0 north 0}
dict for {name pin} $lef_pins {
    lassign $pin edge x y layer
    set expected [planned_edge $name]
    if {$edge ne $expected} {
        fail "pin $name is on the $edge edge, $expected expected"
        incr place_misses
        continue
    }
    dict incr counts $edge
    if {$layer ne [dict get $edge_layers $edge]} {
        fail "pin $name is on $layer, [dict get $edge_layers $edge] expected on the $edge edge"
        incr place_misses
    }
    if {$edge eq "south"} {
        lappend south_x $x
    }
}
if {$place_misses == 0} {
    pass "pins on their edges and layers: [dict get $counts west] west on met3, [dict get $counts east] east on met3, [dict get $counts south] south on met2, [dict get $counts north] north"
}
foreach miss [list [east_order_miss $lef_pins] [stream_order_miss $lef_pins]] {
    if {$miss ne ""} {
        fail $miss
    }
}
if {[east_order_miss $lef_pins] eq ""} {
    pass "east edge in the MAC's order"
}
if {[stream_order_miss $lef_pins] eq ""} {
    pass "sample streams 0, 1, 2 from north to south on the west edge"
}

# Check the pin order file against the LEF
# West and east edges run from north to south, south and north edges from
# west to east.
set listed {}
set order_path $views/biebrza_src.pinorder
if {![file readable $order_path]} {
    fail "missing $order_path"
} else {
    foreach line [split [exec cat $order_path] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(west|east|south|north) (\d+) (\S+) (input|output|inout) (\S+) ([0-9.]+) ([0-9.]+)$} $line -> edge position name]} {
            fail "unparsed line in $order_path: $line"
            continue
        }
        dict lappend listed $edge $name
    }
    set order_misses 0
    foreach edge {west east south north} {
        set entries {}
        dict for {name pin} $lef_pins {
            lassign $pin pin_edge x y
            if {$pin_edge eq $edge} {
                lappend entries [list [expr {$edge in {west east} ? -$y : $x}] $name]
            }
        }
        set expected [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
        set found [expr {[dict exists $listed $edge] ? [dict get $listed $edge] : {}}]
        if {$found ne $expected} {
            fail "pin order file lists [llength $found] pins on the $edge edge where the LEF has [llength $expected] in another order"
            incr order_misses
        }
    }
    if {$order_misses == 0} {
        pass "pin order file lists the LEF's pins edge by edge in the LEF's order"
    }
}

# Check the south pins in the middle third of the edge
if {![llength $south_x]} {
    fail "no pins on the south edge"
} else {
    set west_most [tcl::mathfunc::min {*}$south_x]
    set east_most [tcl::mathfunc::max {*}$south_x]
    set text [format "south pins from x %.1f to %.1f um on a %.1f um edge" $west_most $east_most $width]
    if {$west_most < $width / 3.0 || $east_most > 2.0 * $width / 3.0} {
        fail "$text, outside its middle third"
    } else {
        pass "$text, within its middle third"
    }
}

# Check obstructions: met1 to met4 covered, met5 free
set obstruction_area {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set obstruction_area $layer [expr {([dict exists $obstruction_area $layer] ? [dict get $obstruction_area $layer] : 0.0)
        + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
foreach layer {met1 met2 met3 met4} {
    set share [expr {[dict exists $obstruction_area $layer] ? [dict get $obstruction_area $layer] / ($width * $height) : 0.0}]
    if {$share < 0.99} {
        fail [format "obstruction on %s covers %.2f %% of the outline, at least 99 %% expected" $layer [expr {100 * $share}]]
    } else {
        pass [format "obstruction on %s covers %.2f %% of the outline" $layer [expr {100 * $share}]]
    }
}
if {[dict exists $obstruction_area met5]} {
    fail [format "obstruction on met5 of %.0f um2, met5 must stay free for the chip's straps" [dict get $obstruction_area met5]]
} else {
    pass "no obstruction on met5"
}
dict for {name layers} $supply_layers {
    if {$layers ne "met5"} {
        fail "supply pin $name on $layers, met5 expected"
    } else {
        pass "supply pin $name on met5"
    }
}

# Read the timing models
foreach corner $check_corners {
    read_liberty $models/biebrza_src_$corner.lib
}
foreach corner $check_corners {
    set library [sta::find_liberty biebrza_src_$corner]
    if {$library eq "NULL" || $library eq ""} {
        stop "$models/biebrza_src_$corner.lib holds no library biebrza_src_$corner"
    }
    set cell [$library find_liberty_cell biebrza_src]
    if {$cell eq "NULL" || $cell eq ""} {
        stop "$models/biebrza_src_$corner.lib holds no cell biebrza_src"
    }
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $ports finish
    set names [lsort $names]
    set area [get_property [get_lib_cells biebrza_src_$corner/biebrza_src] area]
    if {$names ne [lsort [dict keys $lef_pins]]} {
        fail "$corner: the model's [llength $names] pins differ from the LEF's [dict size $lef_pins]"
    } elseif {abs($area - $width * $height) > 1.0} {
        fail [format "%s: the model's area is %.1f um2, the LEF's outline %.1f um2" $corner $area [expr {$width * $height}]]
    } else {
        pass [format "%s: model with %d pins, as the LEF, and an area of %.1f um2, the LEF's %.2f x %.2f um" \
            $corner [llength $names] $area $width $height]
    }
}

# Write a wrapper that instantiates the model
set buses {}
dict for {name pin} $lef_pins {
    set direction [lindex $pin 4]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
        dict set buses $base [list $direction $high]
    } else {
        dict set buses $name [list $direction ""]
    }
}
set declarations {}
set connections {}
dict for {name bus} $buses {
    lassign $bus direction high
    lappend declarations "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper [open $work/wrapper.v w]
puts $wrapper "module handoff_top ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  biebrza_src u_block (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper

# Time block and model at each corner, one session each
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set script [file normalize [info script]]
set ::env(CHECK_WORK) $work
set figures {}
foreach corner $check_corners {
    foreach side {block model} {
        set variable CHECK_[string toupper $side]
        set ::env($variable) $corner
        set log $work/${side}_$corner.log
        set table $work/${side}_$corner.tsv
        set begun [clock seconds]
        file delete $table
        if {[catch {exec $openroad -no_splash -exit -threads 4 $script > $log 2>@1}] || ![file exists $table]} {
            stop "$side timing at $corner failed, log $log"
        }
        unset ::env($variable)
        foreach line [split [string trim [exec cat $table]] \n] {
            lassign [split $line \t] name value
            dict set figures $corner $name $side $value
        }
        puts "handoff_check: $side timed at $corner ([expr {[clock seconds] - $begun}] s)"
    }
}

# Compare model and block
puts "handoff_check: outputs loaded with [format %.0f [expr {1000 * $output_load}]] fF, clock uncertainty left out"
puts [format "handoff_check: %-13s %-46s %9s %9s %9s %8s" corner arc model block "model-block" allowed]
foreach corner $check_corners {
    dict for {name pair} [dict get $figures $corner] {
        if {![dict exists $pair model] || ![dict exists $pair block]} {
            fail "$corner: $name: a figure is missing"
            continue
        }
        set model [dict get $pair model]
        set block [dict get $pair block]
        set difference [expr {$model - $block}]
        set allowed $tolerance
        set line [format "%-13s %-46s %9.4f %9.4f %+9.4f %8.4f" $corner $name $model $block $difference $allowed]
        if {abs($difference) > $allowed} {
            puts "handoff_check: $line FAIL"
            fail "$corner: $name: model [format %.4f $model] ns, block [format %.4f $block] ns, [format %+.4f $difference] ns apart, [format %.4f $allowed] allowed"
        } else {
            puts "handoff_check: $line"
        }
    }
}

if {$failures} {
    puts "handoff_check: FAILED with $failures misses"
    exit 1
}
puts "handoff_check: PASSED"
