# Clock wiring report and trunk check

set trunk_layers {met3 met4}
set trunk_rule_name [expr {[info exists ::env(TRUNK_RULE)] ? $::env(TRUNK_RULE) : "clock_trunk"}]
set trunk_drivers [expr {[info exists ::env(TRUNK_DRIVERS)] ? $::env(TRUNK_DRIVERS) : ""}]
set pin_access_um [expr {[info exists ::env(PIN_ACCESS_UM)] ? $::env(PIN_ACCESS_UM) : 10.0}]
set sdc_path [expr {[info exists ::env(WIRING_SDC)] ? $::env(WIRING_SDC) : "constraints/func.sdc"}]

set sram sky130_sram_2kbyte_1rw1r_32x512_8
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/sky130hd/biebrza_src/base"}]

# Write every line to the report file too, where one is named
set report ""
if {[info exists ::env(WIRING_REPORT)]} {
    file mkdir [file dirname $::env(WIRING_REPORT)]
    set report [open $::env(WIRING_REPORT) w]
}
proc say {text} {
    puts "clock_wiring: $text"
    if {$::report ne ""} {
        puts $::report $text
    }
}

set failures 0
proc fail {text} {
    incr ::failures
    say "FAIL: $text"
}
proc pass {text} {
    say "ok: $text"
}
proc note {text} {
    say $text
}
proc finish {} {
    if {$::failures} {
        say "FAILED with $::failures misses"
        exit 1
    }
    say "PASSED"
    exit 0
}
proc stop {text} {
    fail $text
    finish
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Read the libraries and the layout
# A DEF is read with the kit's LEFs, an ODB as it is.
set inputs [list $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $kit/sram/${sram}_TT_1p8V_25C.lib $sdc_path]
if {[info exists ::env(WIRING_DEF)]} {
    set lefs [list $kit/sky130hd/lef/sky130_fd_sc_hd.tlef $kit/sky130hd/lef/sky130_fd_sc_hd_merged.lef $kit/sram/$sram.lef]
    set layout $::env(WIRING_DEF)
    lappend inputs {*}$lefs $layout
} else {
    set layout [expr {[info exists ::env(WIRING_ODB)] ? $::env(WIRING_ODB) : "$results/6_final.odb"}]
    lappend inputs $layout
}
foreach path $inputs {
    if {![file readable $path]} {
        stop "missing input $path"
    }
}
if {[catch {
    read_liberty [lindex $inputs 0]
    read_liberty [lindex $inputs 1]
    if {[info exists ::env(WIRING_DEF)]} {
        foreach lef $lefs {
            read_lef $lef
        }
        read_def $layout
    } else {
        read_db $layout
    }
} message]} {
    stop "cannot read $layout: $message"
}
note "layout $layout, clocks from $sdc_path"
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
    stop "cannot read $sdc_path: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![grt::have_detailed_route $block]} {
    stop "$layout holds no detailed routing"
}

# Check the trunk rule
# It must ask for twice the default width and spacing on each trunk layer.
set trunk_rule [$block findNonDefaultRule $trunk_rule_name]
if {$trunk_rule eq "NULL"} {
    if {$trunk_drivers eq ""} {
        stop "no rule $trunk_rule_name in the layout, and no TRUNK_DRIVERS pattern"
    }
    note "no rule $trunk_rule_name, trunk nets found by their drivers $trunk_drivers"
} else {
    foreach name $trunk_layers {
        set layer [$tech findLayer $name]
        set layer_rule [$trunk_rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            fail "rule $trunk_rule_name gives no width or spacing on $name"
            continue
        }
        set width [um [$layer_rule getWidth]]
        set spacing [um [$layer_rule getSpacing]]
        set default_width [um [$layer getWidth]]
        set default_spacing [um [$layer getSpacing]]
        set text [format "rule %s on %s: width %.3f um, spacing %.3f um, against defaults %.3f and %.3f um" \
            $trunk_rule_name $name $width $spacing $default_width $default_spacing]
        if {$width < 2 * $default_width - 1e-6 || $spacing < 2 * $default_spacing - 1e-6} {
            fail "$text, not twice the defaults"
        } else {
            pass $text
        }
    }
}

# Find the clock nets
set clock_nets [sta::find_all_clk_nets]
if {![llength $clock_nets]} {
    stop "no clock net found"
}

# Classify each wire shape of a net
# A segment counts as pin access where it lies within pin_access_um of one of
# the net's pins. Its width is the short side of its rectangle, and its length
# the long side less the width, which removes the end extensions.
set access [ord::microns_to_dbu $pin_access_um]
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
proc near_pin {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 >= $px0 - $::access && $y0 >= $py0 - $::access && $x1 <= $px1 + $::access && $y1 <= $py1 + $::access} {
            return 1
        }
    }
    return 0
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set totals [dict create]
set trunk_count 0
set leaf_count 0
set unrouted {}
set misses {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_nets] {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set kind leaf
    if {$rule_name eq $trunk_rule_name} {
        set kind trunk
    }
    if {$trunk_drivers ne ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match $trunk_drivers [[$iterm getInst] getName]]} {
                set kind trunk
            }
        }
    }
    if {$kind eq "trunk"} {
        incr trunk_count
    } else {
        incr leaf_count
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted $name
        }
        continue
    }

    # Sum segment lengths by layer and width, and count vias by name
    set boxes [pin_boxes $net]
    set lengths [dict create]
    set vias [dict create]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                dict incr vias [$via getName]
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            set length [expr {max($x1 - $x0, $y1 - $y0) - $width}]
            set place [expr {[near_pin $boxes $x0 $y0 $x1 $y1] ? "pin access" : "routing"}]
            set key [list $layer [format %.3f [um $width]] $place]
            dict set lengths $key [expr {([dict exists $lengths $key] ? [dict get $lengths $key] : 0) + $length}]
            set total_key [list $kind {*}$key]
            dict set totals $total_key [expr {([dict exists $totals $total_key] ? [dict get $totals $total_key] : 0) + $length}]
            if {$kind eq "trunk" && $place eq "routing"} {
                set default_width [[$tech findLayer $layer] getWidth]
                if {$layer ni $trunk_layers} {
                    lappend misses [format "%s: %.2f um on %s from (%.2f, %.2f) to (%.2f, %.2f)" \
                        $name [um $length] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
                } elseif {$width < 2 * $default_width} {
                    lappend misses [format "%s: %.2f um on %s at %.3f um wide, %.3f expected, from (%.2f, %.2f) to (%.2f, %.2f)" \
                        $name [um $length] $layer [um $width] [um [expr {2 * $default_width}]] [um $x0] [um $y0] [um $x1] [um $y1]]
                }
            }
        }
    }

    # Report the net
    set parts {}
    foreach key [lsort -index 0 [dict keys $lengths]] {
        lassign $key layer width place
        set part [format "%s %s %.1f" $layer $width [um [dict get $lengths $key]]]
        if {$place eq "pin access"} {
            append part " (pin access)"
        }
        lappend parts $part
    }
    set via_parts {}
    foreach layer [lsort [dict keys $vias]] {
        lappend via_parts "$layer [dict get $vias $layer]"
    }
    note "$kind $name, rule $rule_name: [join $parts {, }] um; vias [join $via_parts {, }]"
}

# Report totals by kind, layer and width
foreach key [lsort [dict keys $totals]] {
    lassign $key kind layer width place
    note [format "total %s %s %s um wide%s: %.1f um" $kind $layer $width \
        [expr {$place eq "pin access" ? " (pin access)" : ""}] [um [dict get $totals $key]]]
}
note "[llength $clock_nets] clock nets: $trunk_count trunk, $leaf_count leaf; pin access within $pin_access_um um of a pin"

# Judge the trunks
if {$trunk_count == 0} {
    fail "no trunk net found (rule $trunk_rule_name, drivers '$trunk_drivers')"
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] clock nets have no wire, such as [lrange $unrouted 0 2]"
}
foreach miss [lrange $misses 0 49] {
    fail "trunk segment $miss"
}
if {[llength $misses] > 50} {
    fail "[expr {[llength $misses] - 50}] more trunk segments off met3 and met4 at double width"
}
if {$trunk_count && ![llength $misses]} {
    pass "every trunk segment outside pin access is on [join $trunk_layers { or }] at twice the default width"
}

finish
