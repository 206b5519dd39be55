# SRAM pin net lengths

set odb_path $::env(SRAM_NETS_ODB)
if {![file readable $odb_path]} {
    puts "sram_nets: FAIL: missing database $odb_path"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]

# Measure the half-perimeter of every net on a port 0 signal pin
set lengths {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp {^(din0|dout0|addr0|wmask0|csb0|web0)} $pin] || $net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            set box [$other getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set length [expr {[ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
        lappend lengths [list $length "[$macro getName]/$pin" [$net getName]]
    }
}
if {![llength $lengths]} {
    puts "sram_nets: FAIL: no SRAM pin nets found"
    exit 1
}

# Report the longest nets and the count over 50 um
set lengths [lsort -real -decreasing -index 0 $lengths]
set long 0
foreach entry $lengths {
    if {[lindex $entry 0] > 50.0} {
        incr long
    }
}
puts [format "sram_nets: %d nets on SRAM port 0 pins, %d longer than 50 um" [llength $lengths] $long]
foreach entry [lrange $lengths 0 9] {
    puts [format "sram_nets: %8.1f um  %s  %s" {*}$entry]
}
