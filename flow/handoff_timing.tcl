# Timing figures of the block and its model

# Figure of one arc in ns
# late and early: arrival at an output after the clock edge at its port.
# setup and hold: time that an input needs before or after the clock edge
# at its port. Without uncertainty in the session, these are the figures
# that a timing model holds.
proc arc_figure {kind port edge {clock ""}} {
    set side [expr {$kind in {early hold} ? "min" : "max"}]
    set options [list -path_delay $side -group_path_count 1]
    if {$kind in {late early}} {
        lappend options -${edge}_to [get_ports $port]
        if {$clock ne ""} {
            lappend options -from [get_clocks $clock]
        }
    } else {
        lappend options -${edge}_from [get_ports $port]
        if {$clock ne ""} {
            lappend options -to [get_clocks $clock]
        }
    }
    set ends [find_timing_paths {*}$options]
    if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
        error "no constrained $side path for $port $edge"
    }
    set end [lindex $ends 0]
    set arrival [expr {1e9 * [$end data_arrival_time]}]
    if {$kind in {late early}} {
        return $arrival
    }
    set start [expr {1e9 * [[[$end path] start_path] arrival]}]
    set required [expr {1e9 * [$end data_required_time]}]
    set capture [expr {1e9 * [[$end target_clk_edge] time]}]
    if {$kind eq "setup"} {
        set capture [expr {$capture + 1e9 * [[$end target_clk] period]}]
        return [expr {$arrival - $start - ($required - $capture)}]
    }
    return [expr {($required - $capture) - ($arrival - $start)}]
}
