# SRAM pin cells

# Before global placement, every cell that drives or reads a port 0 signal
# pin of an SRAM is fixed in the rows next to that pin, so that each net on
# an SRAM pin is a short stub. A driver that serves only this SRAM's pins is
# moved there itself (address and data registers, the chip-select inverter,
# tie cells); any other driver gets a buffer of its own at the pin, so that
# the long net ends on the buffer's input. The read-data capture flip-flops
# go to their dout0 pins. The cells are fixed (FIRM) for global placement,
# and flow/place_post.tcl frees them again for repair and legalisation.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::reach [ord::microns_to_dbu 40.0]
set port_pins {din0 addr0 wmask0 csb0 web0 dout0}

# Occupied spans of each row: taps and the cells fixed so far
set ::occupied {}
set rows_at {}
foreach row [$block getRows] {
    dict set ::occupied $row {}
    dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
        continue
    }
    foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMin] >= [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
            dict lappend ::occupied $row [list [$box xMin] [$box xMax]]
        }
    }
}

# Fix a cell on the free sites nearest to (x, y)
# Rows within 40 um of the point are searched, each at the point's x and
# beside every occupied span near it.
proc fix_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [dict keys $::occupied] {
        set box [$row getBBox]
        set distance_y [expr {abs([$box yMin] - $y)}]
        if {$distance_y > $::reach} {
            continue
        }
        set spans {}
        foreach span [dict get $::occupied $row] {
            if {abs([lindex $span 0] - $x) < 2 * $::reach} {
                lappend spans $span
            }
        }
        set candidates [list [expr {$x - $width / 2}]]
        foreach span $spans {
            lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
        }
        foreach left $candidates {
            set left [expr {[$box xMin] + (($left - [$box xMin] + $::site_width / 2) / $::site_width) * $::site_width}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
            if {$free && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $row $left [$box yMin]]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 541 "no free sites within 40 um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [$inst getName]"
    }
    lassign $best cost row left bottom
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend ::pin_cells $inst
    dict lappend ::occupied $row [list $left [expr {$left + $width}]]
    return $cost
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Collect the cells for each SRAM pin
set ::pin_cells {}
set fixed 0
set buffered 0
set longest 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        regsub {\[\d+\]$} $pin {} bus
        set net [$iterm getNet]
        if {$bus ni $port_pins || $net eq "NULL"} {
            continue
        }
        lassign [pin_centre $iterm] x y

        # Read data: each capture flip-flop at its pin
        if {$bus eq "dout0"} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal] && [$load getInst] ne $macro} {
                    set inst [$load getInst]
                    if {[$inst getPlacementStatus] ne "FIRM"} {
                        set longest [expr {max($longest, [fix_near $inst $x $y])}]
                        incr fixed
                    }
                }
            }
            continue
        }

        # Inputs: the driver itself where it serves only this SRAM
        set driver ""
        set others 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $macro} {
                continue
            }
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } else {
                incr others
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} {
            continue
        }
        foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [$output getNet] eq $net} {
                continue
            }
            foreach other [[$output getNet] getITerms] {
                if {[$other getInst] ne $macro && [$other getInst] ne $driver} {
                    incr others
                }
            }
        }
        if {$others == 0} {
            if {[$driver getPlacementStatus] ne "FIRM"} {
                set longest [expr {max($longest, [fix_near $driver $x $y])}]
                incr fixed
            }
            continue
        }

        # Inputs: a buffer at the pin for a shared driver
        set name "sram_pin_buf_$buffered"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set stub [odb::dbNet_create $block "sram_pin_net_$buffered"]
        $iterm disconnect
        $iterm connect $stub
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        set longest [expr {max($longest, [fix_near $buffer $x $y])}]
        incr buffered
    }
}
# Keep the buffers through the placer's buffer removal
# Marking the short net that a buffer drives keeps the buffer. A mark on the
# cells themselves would stop the placer's repair from buffering the nets
# that they load (RSZ-3006).
global_connect
foreach inst $::pin_cells {
    if {[string match sram_pin_buf_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}
utl::info FLW 542 [format "SRAM pins: %d cells moved to their pins, %d buffers added, largest offset %.1f um" \
    $fixed $buffered [ord::dbu_to_microns $longest]]
