# Clock balancing: taps, then leaves
#
# The taps of the trunk (flow/htree.tcl) differ in load, and so in latency,
# and below a tap the local nets differ in length.
#
# This step measures the clock arrival at every sink (register and SRAM
# clock pins) with the timing that is loaded, latest over the corners, that
# is at the slow corner with its derates.
# - Taps: the latest sink of every tap is brought within `tolerance` of the
#   latest sink of the block by clkbuf_4 pad buffers in series at the tap's
#   input, one a round. A pad there takes 0.30 to 0.45 ns, since it sees the
#   quarter net's edge, so a tap is padded only where a whole pad fits.
# - Local buffers: each local buffer (clk_local_N) whose latest sink is
#   earlier than the block's latest by more than `leaf_tolerance` gets one
#   clkbuf_4 ahead of it, up to `local_rounds` rounds. One pad there serves
#   the 16 or so leaves below it, which would otherwise each take a pad of
#   their own (3,424 leaf pads in the first leaf round of the sixth clock
#   attempt, most of them in the dense register arrays).
# - Leaves: each leaf (a cell that drives only sinks, or a single sink on a
#   net that also feeds clock cells) whose latest sink is earlier than the
#   block's latest by more than `leaf_tolerance` gets one clkbuf_4 ahead of
#   it; up to `leaf_rounds` rounds.
# Nothing is made faster, so the insertion delay does not grow; the skew
# left is about leaf_tolerance and the spread inside a leaf.
#
# Sourced by flow/cts_post.tcl with the constraints read, the tree built and
# the parasitics estimated from placement.

namespace eval clock_balance {
    variable block [ord::get_db_block]
    variable pad_master_name sky130_fd_sc_hd__clkbuf_4
    variable tolerance 0.45
    variable rounds 12
    variable leaf_tolerance 0.35
    variable leaf_rounds 3
    variable local_rounds 3

    proc plain {name} {
        return [string map {\\ ""} $name]
    }

    # Cells that the clock passes through on its way from a tap to a sink
    proc is_clock_cell {master_name} {
        return [regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp|clkdlybuf)\w*_[0-9]+$} $master_name]
    }

    # The sinks below each tap, as "instance/pin" names; leaf_sinks gets
    # the sinks of each cell that drives sinks directly
    variable leaf_sinks
    proc tap_sinks {} {
        variable block
        variable leaf_sinks
        set leaf_sinks [dict create]
        set result [dict create]
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp {^clk_tap_\d+$} [$inst getName]]} {
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 660 "clock balance: no tap buffers clk_tap_N"
        }
        for {set tap 0} {$tap < $count} {incr tap} {
            set net [$block findNet clk_tap_${tap}_out]
            if {$net eq "NULL"} {
                utl::error FLW 661 "clock balance: no net clk_tap_${tap}_out"
            }
            set sinks {}
            set queue [list $net]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                # A net that feeds clock cells as well as sinks is no leaf:
                # a buffer ahead of its driver would delay the cells too
                set mixed 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal] && [is_clock_cell [[[$iterm getInst] getMaster] getName]]} {
                        set mixed 1
                    }
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[is_clock_cell $master]} {
                        lappend queue {*}[clock_output $inst]
                    } elseif {![regexp {__diode_} $master]} {
                        set name [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
                        lappend sinks $name
                        if {$mixed} {
                            # A sink beside clock cells is a leaf of its own
                            dict lappend ::clock_balance::leaf_sinks $iterm $name
                        } else {
                            foreach driver [$net getITerms] {
                                if {[$driver isOutputSignal]} {
                                    dict lappend ::clock_balance::leaf_sinks [$driver getInst] $name
                                }
                            }
                        }
                    }
                }
            }
            dict set result $tap $sinks
        }
        return $result
    }

    # The output net of a clock cell, as a list of none or one
    proc clock_output {inst} {
        foreach out {X Y GCLK} {
            set output [$inst findITerm $out]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                return [list [$output getNet]]
            }
        }
        return {}
    }

    # The sinks below each local buffer, as "instance/pin" names
    proc local_sinks {} {
        variable block
        set result [dict create]
        foreach local [$block getInsts] {
            if {![regexp {^clk_local_\d+$} [$local getName]]} {
                continue
            }
            set sinks {}
            set queue [list [[$local findITerm X] getNet]]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[$iterm isOutputSignal] || [regexp {__diode_} $master]} {
                        continue
                    } elseif {[is_clock_cell $master]} {
                        lappend queue {*}[clock_output $inst]
                    } else {
                        lappend sinks [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
                    }
                }
            }
            if {[llength $sinks]} {
                dict set result $local $sinks
            }
        }
        if {![dict size $result]} {
            utl::error FLW 667 "clock balance: no local buffers clk_local_N with sinks"
        }
        return $result
    }

    # Latest and earliest rising arrival at each tap's sinks
    proc measure {sinks_by_tap pins_by_name} {
        set result [dict create]
        dict for {tap sinks} $sinks_by_tap {
            set arrivals {}
            foreach name $sinks {
                if {![dict exists $pins_by_name $name]} {
                    continue
                }
                set arrival [get_property [dict get $pins_by_name $name] arrival_max_rise]
                if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                    lappend arrivals $arrival
                }
            }
            if {![llength $arrivals]} {
                utl::error FLW 662 "clock balance: no clock arrival at the sinks of tap $tap"
            }
            dict set result $tap [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
        }
        return $result
    }

    proc latest {names pins_by_name} {
        set result ""
        foreach name $names {
            if {![dict exists $pins_by_name $name]} {
                continue
            }
            set arrival [get_property [dict get $pins_by_name $name] arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                if {$result eq "" || $arrival > $result} {
                    set result $arrival
                }
            }
        }
        return $result
    }

    # The latest arrival of each key's sinks, and the latest of all
    proc latest_each {sinks_by_key pins_by_name} {
        set arrivals [dict create]
        set high ""
        dict for {key names} $sinks_by_key {
            set arrival [latest $names $pins_by_name]
            if {$arrival ne ""} {
                dict set arrivals $key $arrival
                if {$high eq "" || $arrival > $high} {
                    set high $arrival
                }
            }
        }
        return [list $arrivals $high]
    }

    # A pad buffer named name ahead of an input pin
    proc pad_input {input name} {
        variable block
        variable pad_master_name
        set master [[ord::get_db] findMaster $pad_master_name]
        set net [$input getNet]
        lassign [[$input getInst] getLocation] x y
        set pad [odb::dbInst_create $block $master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_out]
        $out setSigType CLOCK
        $input disconnect
        $input connect $out
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $out
    }

    # One more buffer ahead of a leaf: the clock input of a cell that drives
    # sinks, or a single sink pin beside clock cells
    proc pad_leaf {leaf index} {
        if {[string match *dbITerm* $leaf]} {
            set input $leaf
        } else {
            set input "NULL"
            foreach name {A CLK} {
                set input [$leaf findITerm $name]
                if {$input ne "NULL"} {
                    break
                }
            }
        }
        pad_input $input clk_leaf_pad_$index
    }

    # One more buffer ahead of a tap buffer. The pad drives only the tap's
    # input: at the tap's output a clkbuf_4 would drive the tap's whole load.
    proc pad_tap {tap index} {
        variable block
        pad_input [[$block findInst clk_tap_$tap] findITerm A] clk_tap_${tap}_pad_$index
    }

    # One pad ahead of each key (a local buffer or a leaf) whose latest sink
    # is early by more than leaf_tolerance, for up to rounds rounds
    proc pad_early {sinks_by_key pins_by_name rounds id label pad_command} {
        variable leaf_tolerance
        set pads 0
        for {set round 0} {$round < $rounds} {incr round} {
            set padded 0
            lassign [latest_each $sinks_by_key $pins_by_name] arrivals high
            dict for {key arrival} $arrivals {
                if {$high - $arrival > $leaf_tolerance} {
                    $pad_command $key $pads
                    incr pads
                    incr padded
                }
            }
            utl::info FLW $id "clock balance $label, round $round: $padded of [dict size $arrivals] padded, latest [format %.3f $high] ns"
            if {!$padded} {
                break
            }
            estimate_parasitics -placement
        }
        return $pads
    }

    proc pad_local {local index} {
        pad_input [$local findITerm A] clk_local_pad_$index
    }

    proc report {label latencies} {
        set text {}
        dict for {tap range} $latencies {
            lassign $range low high count
            lappend text [format "tap %d %.3f to %.3f" $tap $low $high]
        }
        utl::info FLW 663 "clock balance $label: [join $text {, }] ns"
    }

    proc run {} {
        variable tolerance
        variable rounds
        set pins_by_name [dict create]
        foreach pin [get_pins -hierarchical *] {
            dict set pins_by_name [plain [get_full_name $pin]] $pin
        }
        variable leaf_sinks
        variable leaf_tolerance
        variable leaf_rounds
        set sinks_by_tap [tap_sinks]
        set pads [dict create]
        set target ""
        for {set round 0} {$round <= $rounds} {incr round} {
            set latencies [measure $sinks_by_tap $pins_by_name]
            report "round $round" $latencies
            if {$target eq ""} {
                set target [tcl::mathfunc::max {*}[lmap {tap range} $latencies {lindex $range 1}]]
            }
            set padded 0
            dict for {tap range} $latencies {
                set short [expr {$target - [lindex $range 1]}]
                if {$short > $tolerance && $round < $rounds} {
                    dict incr pads $tap
                    pad_tap $tap [dict get $pads $tap]
                    incr padded
                }
            }
            if {!$padded} {
                break
            }
            estimate_parasitics -placement
        }
        set low [tcl::mathfunc::min {*}[lmap {tap range} $latencies {lindex $range 0}]]
        set high [tcl::mathfunc::max {*}[lmap {tap range} $latencies {lindex $range 1}]]
        utl::info FLW 664 [format "clock balance: %d tap pad buffers (%s), sinks %.3f to %.3f ns" \
            [::tcl::mathop::+ 0 {*}[dict values $pads]] $pads $low $high]

        # Local buffers: one pad ahead of each local buffer whose latest
        # sink is early by more than leaf_tolerance
        variable local_rounds
        pad_early [local_sinks] $pins_by_name $local_rounds 668 "local buffers" pad_local

        # Leaves: each cell that drives sinks directly and whose latest sink
        # is early by more than leaf_tolerance gets one buffer ahead of it
        set leaf_pads [pad_early $leaf_sinks $pins_by_name $leaf_rounds 665 leaves pad_leaf]
        set latencies [measure $sinks_by_tap $pins_by_name]
        report "after the leaves" $latencies
        set low [tcl::mathfunc::min {*}[lmap {tap range} $latencies {lindex $range 0}]]
        set high [tcl::mathfunc::max {*}[lmap {tap range} $latencies {lindex $range 1}]]
        utl::info FLW 666 [format "clock balance: %d leaf pad buffers, sinks %.3f to %.3f ns" $leaf_pads $low $high]
    }
}

clock_balance::run
