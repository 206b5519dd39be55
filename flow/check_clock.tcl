# Clock tree check

set insertion_limit 4.0
set skew_limit 0.6
set slew_limit 0.5
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set corners {ss_100C_1v60 {slow max} tt_025C_1v80 {typical nom} ff_n40C_1v95 {fast min}}
set modes {func shift}
set run_corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : [dict keys $corners]}]
set run_modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : $modes}]

set sram sky130_sram_2kbyte_1rw1r_32x512_8
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/sky130hd/biebrza_src/base"}]
set odb_path [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/6_final.odb"}]
set spef_path [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc_pattern [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/%m.sdc"}]

# Run one session for each corner and mode
# A session holds one corner only, so that the SDC's derates follow the
# corner's role and the parasitics its RC corner. CLOCK_SPEF holds %c for the
# corner's name, and CLOCK_SDC %m for the mode's.
if {![info exists ::env(CLOCK_CORNER)]} {
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set log_dir [expr {[info exists ::env(CLOCK_LOG_DIR)] ? $::env(CLOCK_LOG_DIR) : "build/checks/clock"}]
    file mkdir $log_dir
    set script [file normalize [info script]]
    set misses 0
    set sessions 0
    puts "check_clock: database $odb_path"
    if {$spef_path ne "" && [string first %c $spef_path] < 0 && [llength $run_corners] > 1} {
        puts "check_clock: FAIL: CLOCK_SPEF $spef_path names no corner (%c), so one extraction would serve [llength $run_corners] corners"
        puts "check_clock: FAILED before any session"
        exit 1
    }
    foreach corner $run_corners {
        foreach mode $run_modes {
            incr sessions
            set ::env(CLOCK_CORNER) $corner
            set ::env(CLOCK_MODE) $mode
            set log_path $log_dir/check_clock_${corner}_$mode.log
            puts "check_clock: $corner $mode: session started, log $log_path"
            flush stdout
            set log [open $log_path w]
            set session [open "|$openroad -no_splash -exit -threads 4 $script 2>@1" r]
            set verdict ""
            while {[gets $session line] >= 0} {
                puts $log $line
                if {[string match "check_clock: *" $line]} {
                    puts $line
                    flush stdout
                    regexp {^check_clock: (PASSED|FAILED)} $line -> verdict
                }
            }
            close $log
            set status [catch {close $session} message]
            if {$verdict eq "FAILED"} {
                incr misses
            } elseif {$status || $verdict ne "PASSED"} {
                puts "check_clock: FAIL: $corner $mode: the session ended without a verdict: [lindex [split $message \n] end]"
                incr misses
            }
        }
    }
    if {$sessions == 0} {
        puts "check_clock: FAIL: no corner or mode to run"
        incr misses
    }
    if {$misses} {
        puts "check_clock: FAILED in $misses of $sessions sessions"
        exit 1
    }
    puts "check_clock: PASSED in $sessions sessions"
    exit 0
}

# One corner and mode
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set tag "$corner $mode"
set failures 0
proc fail {text} {
    incr ::failures
    puts "check_clock: FAIL: $::tag: $text"
}
proc pass {text} {
    puts "check_clock: ok: $::tag: $text"
}
proc note {text} {
    puts "check_clock: note: $::tag: $text"
}
proc finish {} {
    if {$::failures} {
        puts "check_clock: FAILED: $::tag with $::failures misses"
        exit 1
    }
    puts "check_clock: PASSED: $::tag"
    exit 0
}
proc stop {text} {
    fail $text
    finish
}
if {![dict exists $corners $corner] || $mode ni $modes} {
    stop "unknown corner or mode"
}
lassign [dict get $corners $corner] role rc
set sdc_path [string map [list %m $mode] $sdc_pattern]

# Read the libraries and the database
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $kit/sram/${sram}_TT_1p8V_25C.lib
foreach path [list $cell_lib $sram_lib $odb_path $sdc_path $kit/sky130hd/setRC.tcl] {
    if {![file readable $path]} {
        stop "missing input $path"
    }
}
if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_db $odb_path
} message]} {
    stop "cannot read the libraries or the database: $message"
}
note "SRAM timing from the typical view $sram_lib at every corner"

# Read the constraints as sign-off does, with the tree built
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
    stop "cannot read $sdc_path: $message"
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    stop "no clock $clock_name in $sdc_path"
}
if {![get_property $clock is_propagated]} {
    stop "clock $clock_name is not propagated"
}

# Annotate parasitics
# A routed database is timed only on the extraction of the corner's own RC
# corner, which the Makefile writes in a session of its own for each corner.
# The SPEF names its hierarchy divider in the header, and the timer splits
# names at it while it reads.
set block [ord::get_db_block]
source $kit/sky130hd/setRC.tcl
if {$spef_path ne ""} {
    set spef [string map [list %c $corner] $spef_path]
    if {![file readable $spef]} {
        stop "missing parasitics $spef"
    }
    set channel [open $spef]
    set header [read $channel 4096]
    close $channel
    if {[regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        sta::set_path_divider $divider
    }
    if {[catch {read_spef $spef} message]} {
        stop "cannot read $spef: $message"
    }
    sta::set_path_divider /
    note "parasitics of RC corner $rc read from $spef"
} elseif {[grt::have_detailed_route $block]} {
    stop "the database is routed and CLOCK_SPEF gives no extraction of RC corner $rc"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    note "parasitics estimated from the global route, an estimate"
} else {
    estimate_parasitics -placement
    note "parasitics estimated from placement, an estimate"
}

# Map every leaf pin to its name
# The database escapes brackets in names and the timer does not, so both are
# compared without backslashes.
proc plain {name} {
    return [string map {\\ ""} $name]
}
set pins_by_name [dict create]
foreach pin [get_pins -hierarchical *] {
    dict set pins_by_name [plain [get_full_name $pin]] $pin
}

# Latency by tap of the H-tree
# Each sink is traced up its clock path, through buffers, inverters and
# clock gates, to the tap net clk_tap_N_out that feeds it; the notes give
# each tap's sinks, the count of cells between tap and sink, and the
# latencies. Sinks of apb_pclk or without a tap are counted apart.
proc clock_tap {pin_name} {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    if {![dict exists $::insts_by_name $inst_name]} {
        return [list none 0 0]
    }
    set inst [dict get $::insts_by_name $inst_name]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set depth 0
    set gated 0
    while {$iterm ne "NULL" && $depth < 30} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        if {[regexp {^clk_tap_(\d+)_out$} [$net getName] -> tap]} {
            return [list $tap $depth $gated]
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
        incr depth
        set cell [$driver getInst]
        if {[string match *clkp* [[$cell getMaster] getName]]} {
            set gated 1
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
    return [list none $depth $gated]
}

proc clock_by_tap {latencies} {
    set ::insts_by_name [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::insts_by_name [plain [$inst getName]] $inst
    }
    set taps [dict create]
    foreach item $latencies {
        lassign $item latency name
        lassign [clock_tap [plain $name]] tap depth gated
        dict lappend taps $tap [list $latency $depth $gated]
    }
    foreach tap [lsort -dictionary [dict keys $taps]] {
        set items [dict get $taps $tap]
        set depths [lmap item $items {lindex $item 1}]
        set text [format "tap %s: %d sinks, %d to %d cells below the tap" \
            $tap [llength $items] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
        foreach gated {0 1} label {"not gated" "gated"} {
            set values {}
            foreach item $items {
                if {[lindex $item 2] == $gated} {
                    lappend values [lindex $item 0]
                }
            }
            if {[llength $values]} {
                append text [format ", %s %d at %.3f to %.3f ns" $label [llength $values] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
        }
        note $text
    }
}

# Collect the sinks of the clock
# Sinks are the clock pins of its flip-flops and the SRAMs' clk0. clk1 is tied
# low and carries no clock.
set srams {}
set sram_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set name [plain [$inst getName]/clk0]
        if {![dict exists $pins_by_name $name]} {
            stop "no timing pin $name"
        }
        lappend srams [dict get $pins_by_name $name]
        dict set sram_names [plain [$inst getName]] 1
    }
}
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sram_names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        lappend sinks $pin
    }
}
set register_count [llength $sinks]
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAM clock pins found, 8 expected"
}
if {$register_count == 0} {
    stop "no register is clocked by $clock_name"
}
lappend sinks {*}$srams

# Measure the latency of every sink
# Latency is the late arrival of the rising edge, derates included, counted
# from the edge at the clock port.
set edge [lindex [$clock waveform] 0]
set latencies {}
set unclocked {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend latencies [list [expr {$arrival - $edge}] [get_full_name $pin]]
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks have no arrival of $clock_name, such as [lrange $unclocked 0 2]"
}
if {![llength $latencies]} {
    stop "no sink latency measured"
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies end] insertion latest
lassign [lindex $latencies 0] earliest_latency earliest
set skew [expr {$insertion - $earliest_latency}]
set sram_latencies {}
foreach pin $srams {
    lappend sram_latencies [expr {[get_property $pin arrival_max_rise] - $edge}]
}
set sink_text "$register_count register and [llength $srams] SRAM clock pins"
if {$mode eq "func"} {
    if {$insertion > $insertion_limit} {
        fail [format "insertion delay %.3f ns at %s over %s, limit %.1f ns" $insertion $latest $sink_text $insertion_limit]
    } else {
        pass [format "insertion delay %.3f ns at %s over %s, limit %.1f ns" $insertion $latest $sink_text $insertion_limit]
    }
    set skew_text [format "skew %.3f ns, latency %.3f ns at %s to %.3f ns at %s" $skew $earliest_latency $earliest $insertion $latest]
    if {$skew > $skew_limit} {
        fail "$skew_text, limit $skew_limit ns"
    } else {
        pass "$skew_text, limit $skew_limit ns"
    }
    if {[llength $sram_latencies]} {
        note [format "SRAM clk0 latency %.3f to %.3f ns" [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
    }
    clock_by_tap $latencies
    foreach item [lrange [lreverse $latencies] 0 4] {
        note [format "latest sink %.3f ns %s" {*}$item]
    }
    foreach item [lrange $latencies 0 4] {
        note [format "earliest sink %.3f ns %s" {*}$item]
    }
}

# Measure the slew at every pin of the clock network
# The network holds the nets of every clock from its port to the sinks:
# buffers, inverters, clock gates, muxes and the sinks' clock pins. Misses are
# reported by net, with the net's driver.
set network {}
set missing {}
set drivers [dict create]
foreach net [sta::find_all_clk_nets] {
    set net_name [plain [$net getName]]
    dict set drivers $net_name "no driver"
    foreach iterm [$net getITerms] {
        set name [plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            dict set drivers $net_name "[plain [[$iterm getInst] getName]] ([[[$iterm getInst] getMaster] getName])"
        }
        if {[dict exists $pins_by_name $name]} {
            lappend network [list [dict get $pins_by_name $name] $net_name]
        } else {
            lappend missing $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set drivers $net_name "port [$bterm getName]"
        }
        lappend network [list [get_ports [$bterm getName]] $net_name]
    }
}
if {[llength $missing]} {
    fail "[llength $missing] clock network pins have no timing pin, such as [lrange $missing 0 2]"
}
set slews {}
set unknown {}
foreach item $network {
    lassign $item pin net_name
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unknown [get_full_name $pin]
        continue
    }
    lappend slews [list $slew [get_full_name $pin] $net_name]
}
if {[llength $unknown]} {
    fail "[llength $unknown] clock network pins have no slew, such as [lrange $unknown 0 2]"
}
if {![llength $slews]} {
    stop "no clock network pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]

# Group the pins over the limit by net
set over [dict create]
foreach item $slews {
    lassign $item slew name net_name
    if {$slew > $slew_limit} {
        dict lappend over $net_name $item
    }
}
dict for {net_name items} $over {
    lassign [lindex $items 0] slew name
    fail [format "slew %.3f ns at %s, %d pins over %.1f ns on net %s driven by %s" \
        $slew $name [llength $items] $slew_limit $net_name [dict get $drivers $net_name]]
}
if {[dict size $over] == 0} {
    pass [format "slew at most %.3f ns at %s over %d pins on %d clock nets, limit %.1f ns" \
        {*}[lrange [lindex $slews 0] 0 1] [llength $slews] [dict size $drivers] $slew_limit]
}
foreach item [lrange $slews 0 4] {
    note [format "highest slew %.3f ns %s" {*}[lrange $item 0 1]]
}

finish
