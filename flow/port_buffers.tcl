# Buffers at ports that meet logic, and at SRAM read data that drives a
# long net. Sourced by flow/cts_post.tcl before its repair and detailed
# placement, which legalise the new cells.
#
# Ports: the flow buffers every port during placement, but the scan chains
# are stitched after that, so a chain's first scan input or last scan output
# can meet a flip-flop directly, and a chain that ends on a functional
# register puts the port on that register's functional net. Each such port
# gets a buffer of its own: an input port drives only the buffer, an output
# port is driven only by it.
#
# SRAM read data: the SRAM Liberty allows 27.56 fF on dout0 and dout1. A read
# data net whose loads lie far from the SRAM pin gets a buffer at the pin,
# so that the SRAM drives a short stub and the buffer the long wire.

namespace eval biebrza_buffers {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    variable count 0

    # A cell that counts as a buffer between a port and logic
    proc is_buffer {master_name} {
        return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_[0-9]+$} $master_name]
    }

    # A point inside the core, near (x, y)
    proc core_point {x y} {
        variable block
        set core [$block getCoreArea]
        set margin 2000
        set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
        set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
        return [list $x $y]
    }

    proc new_buffer {name x y} {
        variable block
        variable buffer_master
        variable count
        set inst [odb::dbInst_create $block $buffer_master $name]
        lassign [core_point $x $y] px py
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        incr count
        return $inst
    }

    proc iterm {inst name} {
        return [$inst findITerm $name]
    }

    # A buffer named name at (x, y), driven by net, that drives a new net
    # net_name; the instance pins in movers move to the new net
    proc buffer_net {net name net_name x y movers} {
        variable block
        set buffer [new_buffer $name $x $y]
        set out [odb::dbNet_create $block $net_name]
        foreach pin $movers {
            $pin disconnect
            $pin connect $out
        }
        [iterm $buffer A] connect $net
        [iterm $buffer X] connect $out
    }

    # A buffer named name at (x, y) that drives an output port's net alone:
    # the net's driver and other loads move to a new net net_name ahead of
    # the buffer. The port keeps its net, whose name may be the port's; had
    # the port moved instead, the netlist would hold a second net of the
    # port's name and drive the port twice.
    proc buffer_port_net {net name net_name x y} {
        variable block
        set buffer [new_buffer $name $x $y]
        set inner [odb::dbNet_create $block $net_name]
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $inner
        }
        [iterm $buffer A] connect $inner
        [iterm $buffer X] connect $net
    }

    # Loads of a net: input instance pins other than antenna diodes
    proc loads {net} {
        set result {}
        foreach it [$net getITerms] {
            if {[$it isInputSignal] && ![regexp {__diode_} [[[$it getInst] getMaster] getName]]} {
                lappend result $it
            }
        }
        return $result
    }

    proc drivers {net} {
        set result {}
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                lappend result $it
            }
        }
        return $result
    }

    proc bterm_point {bterm} {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc buffer_ports {} {
        variable block
        set clocks {}
        foreach clock [sta::all_clocks] {
            foreach pin [$clock sources] {
                lappend clocks [sta::get_full_name $pin]
            }
        }
        set buffered {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clocks $name] >= 0} {
                continue
            }
            set bare 0
            if {[$bterm getIoType] eq "INPUT"} {
                foreach it [loads $net] {
                    if {![is_buffer [[[$it getInst] getMaster] getName]]} {
                        set bare 1
                    }
                }
                if {!$bare} {
                    continue
                }
                # The port keeps its net and drives the buffer alone; the
                # loads move to the buffer's output.
                lassign [bterm_point $bterm] x y
                set tag [regsub -all {[][]} $name _]
                buffer_net $net port_buffer_$tag port_buffer_net_$tag $x $y [loads $net]
            } elseif {[$bterm getIoType] eq "OUTPUT"} {
                set others [expr {[llength [loads $net]] > 0}]
                foreach it [drivers $net] {
                    if {![is_buffer [[[$it getInst] getMaster] getName]]} {
                        set bare 1
                    }
                }
                if {!$bare && !$others} {
                    continue
                }
                # The driver and its other loads move to a net of their own
                # ahead of the buffer; the port keeps its net.
                lassign [bterm_point $bterm] x y
                set tag [regsub -all {[][]} $name _]
                buffer_port_net $net port_buffer_$tag port_buffer_net_$tag $x $y
            } else {
                continue
            }
            lappend buffered $name
        }
        utl::info FLW 651 "port buffers on [llength $buffered] ports: [join $buffered {, }]"
    }

    # Read data nets of the SRAMs whose loads reach farther than limit_um
    # from the pin, measured as the half perimeter of the net's box.
    proc buffer_sram_outputs {limit_um} {
        variable block
        set dbu [$block getDbUnitsPerMicron]
        set buffered {}
        foreach inst [$block getInsts] {
            if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
                continue
            }
            foreach it [$inst getITerms] {
                if {![$it isOutputSignal]} {
                    continue
                }
                set net [$it getNet]
                if {$net eq "NULL"} {
                    continue
                }
                lassign [$it getAvgXY] ok px py
                set xmin $px; set xmax $px; set ymin $py; set ymax $py
                foreach load [loads $net] {
                    lassign [$load getAvgXY] ok lx ly
                    set xmin [expr {min($xmin, $lx)}]
                    set xmax [expr {max($xmax, $lx)}]
                    set ymin [expr {min($ymin, $ly)}]
                    set ymax [expr {max($ymax, $ly)}]
                }
                set hpwl [expr {double($xmax - $xmin + $ymax - $ymin) / $dbu}]
                if {$hpwl <= $limit_um} {
                    continue
                }
                set pin [[$it getMTerm] getName]
                set tag "[regsub -all {[][/]} [$inst getName] _]_[regsub -all {[][]} $pin _]"
                # Just outside the SRAM edge that the pin is on
                set box [$inst getBBox]
                set bx $px
                set by $py
                set gap 3000
                set d [dict create \
                    south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}] \
                    west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $d] 0]
                switch $edge {
                    south { set by [expr {[$box yMin] - $gap}] }
                    north { set by [expr {[$box yMax] + $gap}] }
                    west { set bx [expr {[$box xMin] - $gap}] }
                    east { set bx [expr {[$box xMax] + $gap}] }
                }
                buffer_net $net sram_out_buffer_$tag sram_out_net_$tag $bx $by [loads $net]
                lappend buffered "[$inst getName]/$pin [format %.0f $hpwl] um"
            }
        }
        utl::info FLW 652 "SRAM read data buffers on [llength $buffered] nets: [join $buffered {, }]"
    }
}

biebrza_buffers::buffer_ports
biebrza_buffers::buffer_sram_outputs 80
# The new cells get their supplies
global_connect
# The parasitics estimated before these edits no longer fit the netlist
estimate_parasitics -placement
