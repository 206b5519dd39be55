# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports [file normalize $::env(WORK_HOME)/reports]
file mkdir $reports
set out [open $reports/place_timing.rpt w]
proc say {text} {
    upvar #0 out out
    puts $text
    puts $out $text
}

# Count the cell stages of a path, the launching register aside
proc levels {path_end} {
    set count 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr count
        }
    }
    if {![[get_property $path_end startpoint] is_top_level_port]} {
        incr count -1
    }
    return $count
}

# Summarize setup at the slow corner
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
set tns 0.0
foreach path_end $failing {
    set tns [expr {$tns + [get_property $path_end slack]}]
}
set worst {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
    lappend worst [list [get_property $path_end slack] $path_end]
}
set worst [lmap item [lrange [lsort -real -index 0 $worst] 0 9] {lindex $item 1}]
say "Placed timing at ss_100C_1v60, ideal clocks, placement parasitics"
say [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints" [get_property [lindex $worst 0] slack] $tns [llength $failing]]
say ""
say [format "%-8s %-6s %-60s %s" slack levels start end]
foreach path_end $worst {
    say [format "%-8.3f %-6d %-60s %s" [get_property $path_end slack] [levels $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out

# Write the worst paths in full
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/place_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area

# Write the DEF for the picture
write_def $reports/3_place.def
