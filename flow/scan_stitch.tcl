# Scan chain stitching

set block [ord::get_db_block]

# Count the chains from the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count < 2} {
    utl::error FLW 541 "the block has $chain_count scan_in ports, at least 2 expected"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        utl::error FLW 542 "scan_in\[$chain\] has no scan_out\[$chain\]"
    }
}

# Find the driver of a net, and buffers by their Liberty function
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc scan_buffer_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# Trace a clock pin back through buffers and clock gates to a clock port.
# Returns the port name, or the cell where the trace stopped.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_net_driver $net]
        if {$driver eq ""} {
            return "undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__sdlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_buffer $inst]} {
            set net [[lindex [scan_buffer_pins $inst] 0] getNet]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return "unconnected clock pin"
}

# Net that an input port reaches through its port buffers
proc scan_input_net {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![scan_is_buffer $inst]} {
            break
        }
        set output [lindex [scan_buffer_pins $inst] 1]
        if {[$output getNet] eq "NULL"} {
            break
        }
        set net [$output getNet]
    }
    return $net
}

# Remove a tie cell whose outputs load nothing any more
proc scan_remove_dead_tie {inst} {
    if {![regexp {__conb_} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    return 1
}

# Move a scan pin to a new net, and drop a tie that it leaves dead
proc scan_connect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return 0
    }
    set removed 0
    if {$old ne "NULL"} {
        $iterm disconnect
        set driver [scan_net_driver $old]
        if {$driver ne ""} {
            set removed [scan_remove_dead_tie [$driver getInst]]
        }
    }
    $iterm connect $net
    return $removed
}

# Find the scan flip-flops and the clock port of each
set core_flops {}
set apb_flops {}
set domain_of_net [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        if {[regexp {__e?df[a-z]+_\d+$} [$master getName]]} {
            lappend plain_flops [$inst getName]
        }
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        utl::error FLW 543 "scan flip-flop [$inst getName] has no CLK pin"
    }
    set net [$clock_pin getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {![dict exists $domain_of_net $key]} {
        dict set domain_of_net $key [scan_clock_root $clock_pin]
    }
    set root [dict get $domain_of_net $key]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -- $root {
        clk {
            lappend core_flops [list $inst $x $y]
        }
        apb_pclk {
            lappend apb_flops [list $inst $x $y]
        }
        default {
            utl::error FLW 544 "scan flip-flop [$inst getName] is clocked from $root, not from clk or apb_pclk"
        }
    }
}
if {[llength $plain_flops]} {
    utl::error FLW 545 "[llength $plain_flops] flip-flops have no scan pins, for example [lindex $plain_flops 0]"
}
if {![llength $core_flops] || ![llength $apb_flops]} {
    utl::error FLW 546 "[llength $core_flops] clk and [llength $apb_flops] apb_pclk scan flip-flops found"
}

# Order a group of flip-flops in columns, up one and down the next, starting
# from the column nearest the x of its scan_in pin. The column width is twice
# the mean flop spacing, so each column holds a short zigzag.
proc scan_serpentine {flops pin_x} {
    set core [[ord::get_db_block] getCoreArea]
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set x_min [lindex $xs 0]
    set x_max [lindex $xs end]
    set area [expr {double(max($x_max - $x_min, 1)) * ([$core yMax] - [$core yMin])}]
    set column_width [expr {2.0 * sqrt($area / [llength $flops])}]
    set from_east [expr {abs($pin_x - $x_max) < abs($pin_x - $x_min)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set offset [expr {$from_east ? $x_max - $x : $x - $x_min}]
        set column [expr {int($offset / $column_width)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $ordered {lindex $entry 2}]
}

proc scan_pin_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Split the core flops into equal slices along x, one chain each, and put
# the APB flops on the last chain
set core_chains [expr {$chain_count - 1}]
set chains {}
set sorted [lsort -integer -index 1 $core_flops]
set total [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [scan_serpentine [lrange $sorted $first $last] [scan_pin_x "scan_in\[$chain\]"]]
}
lappend chains [scan_serpentine $apb_flops [scan_pin_x "scan_in\[$core_chains\]"]]

# Keep the first stage of a synchronizer off the end of a chain, where it
# would drive scan_out straight from a crossing
proc scan_first_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    return [expr {[regexp {(^|/)u_sync_\w+/first\$} $name]
                  || [regexp {(^|/)u_rst_\w+/stage\[0\]\$} $name]}]
}

set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap >= 0 && [scan_first_stage [lindex $order $swap]]} {
        incr swap -1
    }
    if {$swap < 0} {
        utl::error FLW 547 "chain $chain holds only synchronizer first stages"
    }
    if {$swap != $last} {
        set end [lindex $order $last]
        lset order $last [lindex $order $swap]
        lset order $swap $end
        lset chains $chain $order
        incr moved
    }
}

# Connect every scan enable to scan_en
set scan_enable [scan_input_net [$block findBTerm scan_en]]
set removed_ties 0
foreach order $chains {
    foreach inst $order {
        incr removed_ties [scan_connect [$inst findITerm SCE] $scan_enable]
    }
}

# Stitch scan_in, the flops and scan_out of each chain
set inverted_count 0
set lines [list "# chain position instance inverted"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set net [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
    set position 0
    foreach inst $order {
        incr removed_ties [scan_connect [$inst findITerm SCD] $net]

        # Take Q where the cell has it, else Q_N
        set output [$inst findITerm Q]
        set inverted no
        if {$output eq "NULL"} {
            set output [$inst findITerm Q_N]
            set inverted yes
            incr inverted_count
        }
        if {$output eq "NULL"} {
            utl::error FLW 548 "scan flip-flop [$inst getName] has neither Q nor Q_N"
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${chain}_${position}"]
            $output connect $net
        }
        lappend lines "$chain $position [$inst getName] $inverted"
        incr position
    }

    # Replace the tie behind scan_out by the last flop, keeping port buffers
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied eq "NULL"} {
        $port connect $net
        continue
    }
    set driver [scan_net_driver $tied]
    while {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
        set tied [[lindex [scan_buffer_pins [$driver getInst]] 0] getNet]
        set driver [expr {$tied eq "NULL" ? "" : [scan_net_driver $tied]}]
    }
    if {$driver eq "" || ![regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 549 "scan_out\[$chain\] is driven by something other than a tie cell"
    }
    set tie [$driver getInst]
    $driver disconnect
    foreach load [$tied getITerms] {
        $load disconnect
        $load connect $net
    }
    foreach load [$tied getBTerms] {
        $load disconnect
        $load connect $net
    }
    odb::dbNet_destroy $tied
    incr removed_ties [scan_remove_dead_tie $tie]
}

# Write the chain list
set folder [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set file [open $folder/scan_chains.txt w]
puts $file [join $lines "\n"]
close $file

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set domain [expr {$chain < $core_chains ? "clk" : "apb_pclk"}]
    utl::info FLW 550 "scan chain $chain ($domain): [llength [lindex $chains $chain]] flip-flops"
}
utl::info FLW 551 "[expr {[llength $core_flops] + [llength $apb_flops]}] scan flip-flops in $chain_count chains,\
$inverted_count taken from Q_N, $moved synchronizer first stages moved off a chain end,\
$removed_ties tie cells removed, list in $folder/scan_chains.txt"
