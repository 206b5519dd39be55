# Utilization check

set failures 0
proc fail {text} {
    incr ::failures
    puts "check_utilization: FAIL: $text"
}
proc pass {text} {
    puts "check_utilization: ok: $text"
}
proc um2 {dx dy dbu} {
    return [expr {double($dx) * $dy / $dbu / $dbu}]
}

# Target of the floorplan
# The outline rounds to whole sites and rows, and is fixed at RTL freeze, so
# later netlists move the figure a little.
set target 45.0
set tolerance 2.0

# Find the databases
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/sky130hd/biebrza_src/base"}]
set floorplan_path [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set final_path [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$results/6_final.odb"}]
foreach path [list $floorplan_path $final_path] {
    if {![file readable $path]} {
        puts "check_utilization: FAIL: missing database $path"
        puts "check_utilization: FAILED"
        exit 1
    }
}

# Sum the areas of one database
# Standard cells count without fill and decap cells, which only occupy space
# that is left free. Taps and SRAMs count, as in the floorplan's sizing.
proc measure {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        return -code error "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        return -code error "$path holds no design"
    }
    set block [$chip getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
    set counts [dict create cells 0 taps 0 macros 0 fill 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class [$master getType]
        set name [$master getName]
        if {[string match *decap* $name] || $class eq "CORE_SPACER"} {
            set kind fill
        } elseif {$class eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master isBlock]} {
            set kind macros
        } elseif {[string match CORE* $class]} {
            set kind cells
        } else {
            return -code error "[$inst getName] has master $name of class $class, which the count does not cover"
        }
        dict set areas $kind [expr {[dict get $areas $kind] + [um2 [$master getWidth] [$master getHeight] $dbu]}]
        dict incr counts $kind
    }
    set core [$block getCoreArea]
    set core_area [um2 [$core dx] [$core dy] $dbu]
    if {$core_area <= 0.0} {
        return -code error "$path has no core area"
    }
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set result [dict create core $core_area used $used percent [expr {100.0 * $used / $core_area}] \
        areas $areas counts $counts]
    odb::dbDatabase_destroy $db
    return $result
}

proc describe {stage figures} {
    set areas [dict get $figures areas]
    set counts [dict get $figures counts]
    return [format "%s %.2f%% of the core's %.0f um2: cells %.0f um2 (%d), taps %.0f um2 (%d), macros %.0f um2 (%d); fill and decap %.0f um2 (%d) not counted" \
        $stage [dict get $figures percent] [dict get $figures core] \
        [dict get $areas cells] [dict get $counts cells] \
        [dict get $areas taps] [dict get $counts taps] \
        [dict get $areas macros] [dict get $counts macros] \
        [dict get $areas fill] [dict get $counts fill]]
}

# Measure both stages
foreach stage {floorplan final} path [list $floorplan_path $final_path] {
    puts "check_utilization: $stage database $path"
    if {[catch {measure $path} figures]} {
        fail $figures
        puts "check_utilization: FAILED"
        exit 1
    }
    set result($stage) $figures
}

# Judge the floorplan against the target
set floorplan [dict get $result(floorplan) percent]
if {abs($floorplan - $target) > $tolerance} {
    fail "[describe floorplan $result(floorplan)], outside $target +- $tolerance%"
} else {
    pass "[describe floorplan $result(floorplan)], target $target +- $tolerance%"
}
if {[dict get [dict get $result(floorplan) counts] macros] != 8} {
    fail "[dict get [dict get $result(floorplan) counts] macros] SRAMs at the floorplan, 8 expected"
}

# Report the final figure
set final [dict get $result(final) percent]
puts [format "check_utilization: %s, %+.2f points since the floorplan" \
    [describe final $result(final)] [expr {$final - $floorplan}]]
if {abs([dict get $result(final) core] - [dict get $result(floorplan) core]) > 0.01} {
    fail [format "the core area changed from %.0f to %.0f um2 after the floorplan" \
        [dict get $result(floorplan) core] [dict get $result(final) core]]
}

if {$failures} {
    puts "check_utilization: FAILED with $failures misses"
    exit 1
}
puts "check_utilization: PASSED"
