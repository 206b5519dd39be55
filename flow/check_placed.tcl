# Placed design check

set failures 0
proc fail {text} {
    incr ::failures
    puts "check_placed: FAIL: $text"
}
proc pass {text} {
    puts "check_placed: ok: $text"
}

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set placed_path [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
foreach path [list $placed_path $sdc_file] {
    if {![file readable $path]} {
        puts "check_placed: FAIL: missing input $path"
        exit 1
    }
}
puts "check_placed: $placed_path in mode $mode"

# Read the libraries and the placed design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed_path
source $::env(PLATFORM_DIR)/setRC.tcl

# Make every object query that matches nothing an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

# Read the constraints
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file: $message"
    puts "check_placed: FAILED"
    exit 1
}
pass "$sdc_file read, every object query matched"

# Check for unconstrained endpoints and other setup gaps
# The read port 1 clock of every SRAM is held at 0 by case analysis (the SDC
# says why), so those pins alone may be reported as unclocked.
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
set section ""
set problems {}
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
        continue
    }
    if {$section eq "unclocked register/latch pins" && [string match */u_macro/clk1 $line]} {
        continue
    }
    lappend problems "$section: $line"
}
if {[llength $problems]} {
    foreach line [lrange $problems 0 20] {
        puts "check_placed:   $line"
    }
    fail "check_setup reports [llength $problems] problems"
} else {
    pass "check_setup is clean but for the SRAMs' idle clk1 pins: no unconstrained endpoint, clock or loop problem"
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
set report [sta::redirect_string_end]
set unconstrained_lines [regexp -all -line {\(unconstrained\)|unconstrained} $report]
if {$unconstrained_lines} {
    puts $report
    fail "report_checks finds unconstrained paths"
} else {
    pass "report_checks finds no unconstrained path"
}

# Check macro legality
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        incr illegal
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "[$inst getName] lies outside the die"
        incr illegal
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
        incr illegal
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
}
if {$illegal == 0} {
    pass "[llength $macros] SRAMs inside the die, on the grid, apart"
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    pass "check_placement is clean"
}

# Check supply connections
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating} {
    fail "$floating supply pins unconnected"
} else {
    pass "every supply pin is on its net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "check_power_grid on [$net getName]: $message"
    } else {
        pass "check_power_grid on [$net getName]"
    }
}

if {$failures} {
    puts "check_placed: FAILED with $failures misses"
    exit 1
}
puts "check_placed: PASSED"
