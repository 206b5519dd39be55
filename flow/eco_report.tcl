# Transition, load and setup figures of the ECO

# Read the violators of one check at one corner from the timer's report
proc eco_violators {check corner} {
    sta::redirect_string_begin
    report_check_types -$check -violators -corner $corner -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            dict set pins $pin [list $value $limit]
        }
    }
    return $pins
}

proc eco_worst {pins} {
    set worst_pin ""
    set worst 0
    dict for {pin figures} $pins {
        set value [lindex $figures 0]
        if {$worst_pin eq "" || $value > $worst} {
            set worst_pin $pin
            set worst $value
        }
    }
    return [list $worst_pin $worst]
}

# Find a pin of the database by the timer's name, whose instance part
# carries no escapes
proc eco_iterm {block name} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set split [string last / $name]
        set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
        set iterm [$block findITerm $inst/[string range $name [expr {$split + 1}] end]]
    }
    return $iterm
}

# Print pins over the transition and capacitance limits at each corner, and
# setup at the slow corner
proc eco_report {label corners} {
    set figures {}
    foreach corner $corners {
        set slews [eco_violators max_slew $corner]
        lassign [eco_worst $slews] pin slew
        utl::info FLW 701 [format "%s: %s: %d pins over the transition limit, worst %s %.3f ns" \
            $label $corner [dict size $slews] $pin $slew]
        set loads [eco_violators max_capacitance $corner]
        dict for {pin load} $loads {
            utl::info FLW 702 [format "%s: %s: %s drives %.1f fF, limit %.1f fF" \
                $label $corner $pin [expr {[lindex $load 0] * 1000}] [expr {[lindex $load 1] * 1000}]]
        }
        dict set figures $corner [list [dict size $slews] [dict size $loads]]
    }
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set failing 0
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
        incr failing
    }
    utl::info FLW 703 [format "%s: setup worst slack %.3f ns, total %.3f ns, %d endpoints below zero" \
        $label [expr {$wns * 1e9}] [expr {$tns * 1e9}] $failing]
    return $figures
}

# Sort the transition misses of one corner by net: nets on SRAM pins, APB
# and register nets, other nets with antenna diodes, and the rest
proc eco_causes {label corner} {
    set block [ord::get_db_block]
    set slews [eco_violators max_slew $corner]
    set classes {sram apb_regs diode other}
    foreach class $classes {
        set pins($class) 0
        set nets($class) {}
        set worst($class) {"" 0}
    }
    dict for {name figures} $slews {
        set slew [lindex $figures 0]
        set iterm [eco_iterm $block $name]
        if {$iterm eq "NULL"} {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            set net [$iterm getNet]
        }
        if {$net eq "NULL"} {
            utl::error FLW 704 "$name has no net"
        }
        set sram 0
        set diode 0
        set apb_regs 0
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} {
                set sram 1
            } elseif {[string match *__diode_* [[$inst getMaster] getName]]} {
                set diode 1
            } elseif {[string match u_apb/* [$inst getName]] || [string match u_regs/* [$inst getName]]} {
                set apb_regs 1
            }
        }
        set class [expr {$sram ? "sram" : $apb_regs ? "apb_regs" : $diode ? "diode" : "other"}]
        incr pins($class)
        dict set nets($class) [$net getName] 1
        if {$slew > [lindex $worst($class) 1]} {
            set worst($class) [list $name $slew]
        }
    }
    foreach class $classes {
        lassign $worst($class) pin slew
        utl::info FLW 705 [format "%s: %s: %-8s %4d pins on %3d nets, worst %s %.3f ns" \
            $label $corner $class $pins($class) [dict size $nets($class)] $pin $slew]
    }
}

# List each net with a pin over the limit: driver, loads, wire length and
# worst slew, for the record
proc eco_nets {corner file} {
    set block [ord::get_db_block]
    set slews [eco_violators max_slew $corner]
    set worst {}
    dict for {name figures} $slews {
        set iterm [eco_iterm $block $name]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set key [$net getName]
        if {![dict exists $worst $key] || [lindex $figures 0] > [dict get $worst $key]} {
            dict set worst $key [lindex $figures 0]
        }
    }
    set out [open $file w]
    dict for {key slew} $worst {
        set net [$block findNet $key]
        set driver ""
        set loads 0
        set diodes 0
        set macros 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isOutputSignal]} {
                set driver "[[$term getInst] getName] [$master getName]"
                continue
            }
            incr loads
            if {[string match *__diode_* [$master getName]]} {
                incr diodes
            }
            if {[$master isBlock]} {
                incr macros
            }
        }
        if {$driver eq "" && [llength [$net getBTerms]]} {
            set driver "port"
        }
        set box [$net getTermBBox]
        set span [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
        puts $out [format "%.3f\t%s\t%s\t%d loads\t%d diodes\t%d macro pins\t%.0f um across the pins" \
            $slew $key $driver $loads $diodes $macros $span]
    }
    close $out
}
