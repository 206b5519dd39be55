# Clock wiring report and trunk check

set trunk_layers {met3 met4}
set trunk_rule_name [expr {[info exists ::env(TRUNK_RULE)] ? $::env(TRUNK_RULE) : "clock_trunk"}]
set trunk_drivers [expr {[info exists ::env(TRUNK_DRIVERS)] ? $::env(TRUNK_DRIVERS) : "clk_trunk_* clk_tap_*"}]
set access_tracks [expr {[info exists ::env(PIN_ACCESS_TRACKS)] ? $::env(PIN_ACCESS_TRACKS) : 3}]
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
proc add {name key value} {
    upvar $name table
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0) + $value}]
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
    note "no rule $trunk_rule_name in the layout"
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

# Set the pin access limits of each routing layer
# A stub may be access_tracks tracks of its own layer long. It may lie as far
# from the pin as access_tracks tracks of every layer from li1 up to its own,
# because the stubs of one via stack can offset each other.
set stub_limit [dict create]
set reach_limit [dict create]
set reach 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set stub [expr {round($access_tracks * [$layer getPitch])}]
    incr reach $stub
    dict set stub_limit [$layer getName] $stub
    dict set reach_limit [$layer getName] $reach
    note [format "pin access on %s: a stub of at most %.2f um (%s tracks of %.3f um) within %.2f um of a pin" \
        [$layer getName] [um $stub] $access_tracks [um [$layer getPitch]] [um $reach]]
}

# Find the clock nets
set clock_nets [sta::find_all_clk_nets]
if {![llength $clock_nets]} {
    stop "no clock net found"
}

# Classify the clock nets
# A trunk net drives only buffers and inverters, the tree builder's dummy
# loads included, and a leaf net drives a register, a macro or a clock gate.
# Antenna diodes count as neither. Nets driven by the H-tree's cells
# (trunk_drivers) and nets that carry the trunk rule are trunk nets as well.
# flow/route_pre.tcl gives the rule by the same load test.
set load_kinds [dict create]
proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {![dict exists $::load_kinds $name]} {
        set cell [sta::find_liberty_cell $name]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set kind diode
        } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set kind buffer
        } else {
            set kind sink
        }
        dict set ::load_kinds $name $kind
    }
    return [dict get $::load_kinds $name]
}

set kinds [dict create]
set drivers [dict create]
set reasons [dict create]
foreach net $clock_nets {
    set driver [expr {[$net getBTermCount] ? "port [[lindex [$net getBTerms] 0] getName]" : ""}]
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            continue
        }
        switch [load_kind $iterm] {
            buffer { incr buffers }
            sink { incr sinks }
        }
    }
    set kind leaf
    if {$buffers && !$sinks} {
        set kind trunk
        add reasons loads 1
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule_name && $kind ne "trunk"} {
        set kind trunk
        add reasons rule 1
    }
    foreach pattern $trunk_drivers {
        if {[string match $pattern $driver] && $kind ne "trunk"} {
            set kind trunk
            add reasons "driver name" 1
        }
    }
    dict set kinds $net $kind
    dict set drivers $net $driver
}
set trunk_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict keys [dict filter $kinds value trunk]]]
set leaf_count [expr {[llength $clock_nets] - [llength $trunk_nets]}]
set reason_text [join [lmap {reason count} $reasons { string cat $count " by " $reason }] ", "]
note "[llength $clock_nets] clock nets: [llength $trunk_nets] trunk ($reason_text), $leaf_count leaf"

# Count the H-tree's nets by their driver names
set htree_nets {}
foreach net $trunk_nets {
    foreach pattern $trunk_drivers {
        if {[string match $pattern [dict get $drivers $net]]} {
            lappend htree_nets $net
            break
        }
    }
}
note "[llength $htree_nets] trunk nets driven by the H-tree's cells ($trunk_drivers)"

# Walk the wires
# A wire's width is its extent across the path, and its length the distance
# between its end points. Via shapes and patches of no length belong to the
# via stack.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set totals [dict create]
set via_totals [dict create]
set unrouted {}
set misses {}
set without_rule {}
foreach net [concat $trunk_nets [dict keys [dict filter $kinds value leaf]]] {
    set name [$net getName]
    set kind [dict get $kinds $net]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    if {$kind eq "trunk" && $rule_name ne $trunk_rule_name} {
        lappend without_rule $name
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted $name
        }
        continue
    }

    # Collect the pin boxes of the net
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Sum wire lengths by layer, width and place, and count vias
    set lengths [dict create]
    set vias [dict create]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            set end_x [$point getX]
            set end_y [$point getY]
            set dx [expr {abs($end_x - $x)}]
            set dy [expr {abs($end_y - $y)}]
            set start [list $x $y]
            set x $end_x
            set y $end_y
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                dict incr vias [$via getName]
                continue
            }
            if {$dx == 0 && $dy == 0} {
                dict incr vias "patch"
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set width [expr {$dx > 0 ? $y1 - $y0 : $x1 - $x0}]
            set length [expr {$dx + $dy}]

            # Pin access: a short stub that lies near one of the net's pins
            set near 0
            set reach [dict get $reach_limit $layer]
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
                    set near 1
                    break
                }
            }
            set place [expr {$near && $length <= [dict get $stub_limit $layer] ? "access" : "routing"}]
            add lengths [list $layer [format %.3f [um $width]] $place] $length
            add totals [list $kind $layer [format %.3f [um $width]] $place] $length

            # Judge a trunk segment outside pin access
            if {$kind eq "trunk" && $place eq "routing"} {
                set double_width [expr {2 * [[$tech findLayer $layer] getWidth]}]
                if {$layer ni $trunk_layers || $width < $double_width} {
                    lappend misses [list $name $layer $length $near [format \
                        "%s: %.2f um on %s at %.3f um wide, from (%.2f, %.2f) to (%.2f, %.2f)%s" \
                        $name [um $length] $layer [um $width] [um [lindex $start 0]] [um [lindex $start 1]] [um $x] [um $y] \
                        [expr {$near ? ", near a pin" : ""}]]]
                }
            }
        }
    }
    dict for {via count} $vias {
        add via_totals [list $kind $via] $count
    }

    # Report each trunk net
    if {$kind eq "trunk"} {
        set parts {}
        foreach key [lsort [dict keys $lengths]] {
            lassign $key layer width place
            lappend parts [format "%s %s %.1f%s" $layer $width [um [dict get $lengths $key]] \
                [expr {$place eq "access" ? " (pin access)" : ""}]]
        }
        set via_parts [lmap via [lsort [dict keys $vias]] { string cat $via " " [dict get $vias $via] }]
        note "trunk $name, driver [dict get $drivers $net], rule $rule_name: [join $parts {, }] um; vias [join $via_parts {, }]"
    }
}

# Report totals by kind, layer and width
note "total wire length by kind, layer and width (um):"
note [format "  %-6s %-5s %10s %12s %12s" kind layer width routing "pin access"]
set rows [lsort -unique [lmap key [dict keys $totals] { lrange $key 0 2 }]]
foreach row [lsort -index 0 -decreasing [lsort -index 1 $rows]] {
    lassign $row kind layer width
    set routing [expr {[dict exists $totals [list {*}$row routing]] ? [dict get $totals [list {*}$row routing]] : 0}]
    set access [expr {[dict exists $totals [list {*}$row access]] ? [dict get $totals [list {*}$row access]] : 0}]
    note [format "  %-6s %-5s %10s %12.1f %12.1f" $kind $layer $width [um $routing] [um $access]]
}
foreach kind {trunk leaf} {
    set via_parts {}
    dict for {key count} $via_totals {
        if {[lindex $key 0] eq $kind} {
            lappend via_parts "[lindex $key 1] $count"
        }
    }
    note "vias on $kind nets: [join [lsort $via_parts] {, }]"
}

# Report trunk nets without the rule
if {[llength $without_rule]} {
    note "[llength $without_rule] trunk nets without rule $trunk_rule_name, such as [lrange $without_rule 0 9]"
}

# Judge the trunks
if {![llength $trunk_nets]} {
    fail "no trunk net found (loads, rule $trunk_rule_name, drivers '$trunk_drivers')"
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] clock nets have no wire, such as [lrange $unrouted 0 2]"
}
set miss_length 0
set near_count 0
set by_layer [dict create]
set by_net [dict create]
foreach miss $misses {
    lassign $miss name layer length near text
    fail "trunk segment $text"
    incr miss_length $length
    incr near_count $near
    add by_layer $layer 1
    add by_net $name 1
}
if {[llength $misses]} {
    set layer_parts [lmap {layer count} $by_layer { string cat $layer " " $count }]
    note [format "%d trunk segments off %s at double width, %.1f um, on %d nets; by layer: %s" \
        [llength $misses] [join $trunk_layers " and "] [um $miss_length] [dict size $by_net] [join $layer_parts {, }]]
    note "$near_count of these segments lie near a pin but are longer than a stub of $access_tracks tracks"
    set htree_names [lmap net $htree_nets { $net getName }]
    set net_parts {}
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_net] {
        lappend net_parts "$name $count[expr {$name in $htree_names ? " (H-tree)" : ""}]"
    }
    note "segments off by net: [join $net_parts {, }]"
} elseif {[llength $trunk_nets]} {
    pass "every trunk segment outside pin access is on [join $trunk_layers { or }] at twice the default width"
}

finish
