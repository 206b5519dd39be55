# Pin plan

set east_order {ptp_sync ptp_time frm_ready frm_valid frm_first frm_last frm_keep frm_data}
set edge_layers {west met3 east met3 south met2}
set scan_ports {scan_en scan_mode scan_in scan_out}

# Edge of a port by the plan
proc planned_edge {name} {
    regsub {\[\d+\]$} $name {} base
    if {[regexp {^smp[0-2]_} $base]} {
        return west
    }
    if {$base in $::east_order} {
        return east
    }
    return south
}

# Edge that a pin box touches
proc touched_edge {x_min y_min x_max y_max outline} {
    lassign $outline left bottom right top
    if {$x_min <= $left} {
        return west
    }
    if {$x_max >= $right} {
        return east
    }
    if {$y_min <= $bottom} {
        return south
    }
    if {$y_max >= $top} {
        return north
    }
    return inside
}

# East pins out of the MAC's order, north to south
# pins maps a name to {edge x y}. Returns the first misplaced pin, or nothing.
proc east_order_miss {pins} {
    set east {}
    dict for {name pin} $pins {
        if {[lindex $pin 0] eq "east"} {
            lappend east [list [lindex $pin 2] $name]
        }
    }
    set seen {}
    foreach item [lsort -real -decreasing -index 0 $east] {
        lappend seen [lindex $item 1]
    }
    set expected {}
    foreach group $::east_order {
        set members {}
        dict for {name pin} $pins {
            if {[regexp "^${group}(\\\[(\\d+)\\\])?\$" $name -> - bit]} {
                lappend members [list [expr {$bit eq "" ? 0 : $bit}] $name]
            }
        }
        foreach member [lsort -integer -decreasing -index 0 $members] {
            lappend expected [lindex $member 1]
        }
    }
    if {$seen eq $expected} {
        return ""
    }
    set index 0
    while {[lindex $seen $index] eq [lindex $expected $index]} {
        incr index
    }
    return "east edge order differs at position $index: [lindex $seen $index] where [lindex $expected $index] belongs"
}

# Sample streams out of order, stream 0 northmost
proc stream_order_miss {pins} {
    set extent {}
    dict for {name pin} $pins {
        if {[regexp {^smp([0-2])_} $name -> stream]} {
            set y [lindex $pin 2]
            if {![dict exists $extent low$stream] || $y < [dict get $extent low$stream]} {
                dict set extent low$stream $y
            }
            if {![dict exists $extent high$stream] || $y > [dict get $extent high$stream]} {
                dict set extent high$stream $y
            }
        }
    }
    foreach stream {0 1 2} {
        if {![dict exists $extent low$stream]} {
            return "no pins of sample stream $stream"
        }
    }
    if {[dict get $extent low0] < [dict get $extent high1] || [dict get $extent low1] < [dict get $extent high2]} {
        return "sample streams are not in order 0, 1, 2 from north to south"
    }
    return ""
}
