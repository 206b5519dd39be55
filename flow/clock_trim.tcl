# Skew trim of the clock tree on extracted parasitics
#
# The tree builder balances each tap's local tree on placement estimates,
# and the routed tree comes out with a few leaf drivers early: in run
# record 028, clk_leaf_29 (six u_input flip-flops under tap 2) and clk_leaf_1
# (the u_hist2 SRAM's clk0) set the early end of a 0.615 ns skew, 0.08 ns
# before every other sink. This step sizes down the clock buffers above the
# earliest sinks, one drive step at a time (clkbuf_16 to clkbuf_8, clkbuf_8
# to clkbuf_4), and keeps a step only where the slow corner's skew falls,
# the latest arrival does not rise and the buffer's loads stay inside the
# transition cap. Sizing down keeps the cell's origin, and the smaller cell
# lies inside the old one's footprint.
#
# Sinks and latency are those of flow/check_clock.tcl: the clock pins of
# the flip-flops of the clock and the SRAMs' clk0, and the late arrival of
# the rising edge with the derates of the constraints in force. The caller
# has read the constraints, the libraries and the parasitics.

namespace eval clock_trim {
    variable smaller [dict create \
        sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4]
    variable sram_master sky130_sram_2kbyte_1rw1r_32x512_8
}

proc clock_trim::plain {name} {
    return [string map {\\ ""} $name]
}

# The clock's sinks as timing pins
proc clock_trim::sinks {clock_name} {
    variable sram_master
    set block [ord::get_db_block]
    set sram_names [dict create]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            dict set sram_names [plain [$inst getName]] 1
            lappend pins [get_pins [$inst getName]/clk0]
        }
    }
    if {[llength $pins] != 8} {
        utl::error FLW 751 "clock trim: [llength $pins] SRAM clock pins found, 8 expected"
    }
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set name [plain [get_full_name $pin]]
        if {![dict exists $sram_names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Late rising arrival of each sink: a list of {arrival pin}, sorted
proc clock_trim::arrivals {sinks} {
    set items {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            utl::error FLW 752 "clock trim: sink [get_full_name $pin] has no clock arrival"
        }
        lappend items [list $arrival $pin]
    }
    return [lsort -real -index 0 $items]
}

proc clock_trim::spread {items} {
    return [expr {[lindex $items end 0] - [lindex $items 0 0]}]
}

# The clock buffers on a sink's path, the nearest first, up to the tap of the
# H-tree (net clk_tap_N_out), through clock gates and inverters
proc clock_trim::buffers_above {pin} {
    variable smaller
    variable insts
    if {![info exists insts]} {
        set insts [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set insts [plain [$inst getName]] $inst
        }
    }
    set name [plain [get_full_name $pin]]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    if {![dict exists $insts $inst_name]} {
        utl::error FLW 757 "clock trim: no instance $inst_name for sink $name"
    }
    set inst [dict get $insts $inst_name]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set buffers {}
    set depth 0
    while {$iterm ne "NULL" && [incr depth] < 30} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [regexp {^clk_tap_\d+_out$} [$net getName]]} {
            break
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[string match sky130_fd_sc_hd__clkbuf_* [[$cell getMaster] getName]]} {
            lappend buffers [$cell getName]
        }
        set iterm "NULL"
        foreach input {A CLK} {
            set candidate [$cell findITerm $input]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
    }
    return $buffers
}

# Worst late transition at the loads of a buffer's output
proc clock_trim::load_slew {inst_name} {
    set worst 0.0
    set net [[[ord::get_db_block] findInst $inst_name] findITerm X]
    foreach term [[$net getNet] getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Size down buffers above the earliest sinks until the skew is at most
# target (ns), each load's transition at most slew_cap (ns)
proc clock_trim::run {clock_name target slew_cap {rounds 6}} {
    variable smaller
    set block [ord::get_db_block]
    set sinks [sinks $clock_name]
    set items [arrivals $sinks]
    set start_skew [spread $items]
    utl::info FLW 753 [format "clock trim: %d sinks, latency %.3f to %.3f ns, skew %.3f ns, target %.3f ns" \
        [llength $items] [lindex $items 0 0] [lindex $items end 0] $start_skew $target]
    set sized {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set skew [spread $items]
        set latest [lindex $items end 0]
        if {$skew <= $target} {
            break
        }
        # Candidates: the buffers above each sink earlier than latest - target,
        # the nearest first, each once
        set candidates {}
        set seen [dict create]
        foreach depth {0 1 2} {
            foreach item $items {
                if {[lindex $item 0] >= $latest - $target} {
                    break
                }
                set buffer [lindex [buffers_above [lindex $item 1]] $depth]
                if {$buffer ne "" && ![dict exists $seen $buffer]} {
                    dict set seen $buffer 1
                    lappend candidates $buffer
                }
            }
        }
        set accepted 0
        foreach buffer $candidates {
            set inst [$block findInst $buffer]
            set master [[$inst getMaster] getName]
            if {![dict exists $smaller $master]} {
                continue
            }
            set skew [spread $items]
            set latest [lindex $items end 0]
            replace_cell $buffer [dict get $smaller $master]
            set trial [arrivals $sinks]
            set slew [load_slew $buffer]
            if {[spread $trial] < $skew - 0.001 && [lindex $trial end 0] <= $latest + 0.0005 && $slew <= $slew_cap} {
                set items $trial
                incr accepted
                lappend sized "$buffer $master"
                utl::info FLW 754 [format "clock trim: round %d: %s %s to %s, skew %.3f to %.3f ns, load transition %.3f ns" \
                    $round $buffer $master [dict get $smaller $master] $skew [spread $trial] $slew]
            } else {
                replace_cell $buffer $master
                utl::info FLW 755 [format "clock trim: round %d: %s %s kept: sized down it gave skew %.3f ns, latest %.3f ns, load transition %.3f ns" \
                    $round $buffer $master [spread $trial] [lindex $trial end 0] $slew]
            }
        }
        if {$accepted == 0} {
            break
        }
    }
    set items [arrivals $sinks]
    utl::info FLW 756 [format "clock trim: %d buffers sized down, skew %.3f to %.3f ns, latency %.3f to %.3f ns" \
        [llength $sized] $start_skew [spread $items] [lindex $items 0 0] [lindex $items end 0]]
    return $sized
}
