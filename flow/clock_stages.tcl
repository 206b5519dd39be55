# Clock stages of the latest and earliest register

# Read the design at the slow corner
set odb_path $::env(STAGES_ODB)
if {![file readable $odb_path]} {
    puts "clock_stages: FAIL: missing database $odb_path"
    exit 1
}
set kit $::env(KIT_DIR)
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $odb_path
set ::SIGNOFF_MODE 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGES_SPEF)] && $::env(STAGES_SPEF) ne ""} {
    read_spef $::env(STAGES_SPEF)
    puts "clock_stages: parasitics from $::env(STAGES_SPEF)"
} else {
    source $kit/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "clock_stages: parasitics estimated from placement"
}

# Find the latest and earliest register clock pin of clk
set latest ""
set earliest ""
set count 0
set sum 0.0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_clock] == 0 && [llength [get_property $pin clocks]] == 0} {
        continue
    }
    if {[lsearch [get_full_name [get_property $pin clocks]] clk] < 0} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    if {[string match *sdlclkp* [get_property [get_lib_cells -of_objects $inst] name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $pin $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list $pin $arrival]
    }
}
if {$count == 0} {
    puts "clock_stages: FAIL: no register clock pin of clk found"
    exit 1
}
puts [format "clock_stages: %d register clock pins, latest %.3f ns at %s, earliest %.3f ns at %s" $count \
    [lindex $latest 1] [get_full_name [lindex $latest 0]] [lindex $earliest 1] [get_full_name [lindex $earliest 0]]]
puts [format "clock_stages: mean arrival %.3f ns over the %d register clock pins" [expr {$sum / $count}] $count]

# Print the clock path of each
foreach {label entry} [list latest $latest earliest $earliest] {
    puts "clock_stages: $label register"
    report_checks -from [lindex $entry 0] -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}
