# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]

# Sort key of a bus bit, highest bit first
proc bit_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base [expr {1000 - $bit}]]
    }
    return [list $name 1000]
}

# Order pins by group, then by bus bit
proc order_pins {names groups} {
    set ordered {}
    foreach group $groups {
        set members {}
        foreach name $names {
            if {[regexp "^${group}(\\\[\\d+\\\])?\$" $name]} {
                lappend members [list [bit_key $name] $name]
            }
        }
        if {![llength $members]} {
            utl::error FLW 531 "no port matches $group"
        }
        foreach member [lsort -index 0 -dictionary $members] {
            lappend ordered [lindex $member 1]
        }
    }
    return $ordered
}

set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}

# West edge, north to south, stream 0 northmost
set west [order_pins $names {
    smp0_valid smp0_chan smp0_data
    smp1_valid smp1_chan smp1_data
    smp2_valid smp2_chan smp2_data}]

# East edge, north to south, in the MAC's order
set east [order_pins $names {
    ptp_sync ptp_time frm_ready frm_valid frm_first frm_last frm_keep frm_data}]

# South edge, west to east, with the APB group in the middle
set south_west [order_pins $names {scan_out scan_in scan_mode scan_en}]
set apb_group [order_pins $names {
    apb_pslverr apb_pready apb_prdata apb_pwdata apb_paddr apb_pwrite apb_penable apb_psel
    apb_presetn apb_pclk}]
set south_east [order_pins $names {rst_n irq clk}]
set south [concat $south_west $apb_group $south_east]

set placed [concat $west $east $south]
foreach name $names {
    if {$name ni $placed} {
        utl::error FLW 532 "port $name has no edge"
    }
}

# Spread the east pins between the two edge bands, in the MAC's order
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set span [expr {$core_top - $core_bottom - 2 * $::env(FLOORPLAN_EDGE_BAND)}]
set pitch [expr {floor($span / [llength $east] / 0.68) * 0.68}]
set first_track [expr {round(($core_middle + ([llength $east] - 1) * $pitch / 2.0 - 0.34) / 0.68)}]
set y [expr {$first_track * 0.68 + 0.34}]
foreach name $east {
    place_pin -pin_name $name -layer met3 -location [list $die_width $y] -pin_size {0.3 2.0} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# Place the sample pins four met3 tracks apart, facing the channel
set pitch [expr {4 * 0.68}]
set first_track [expr {round(($core_middle + ([llength $west] - 1) * $pitch / 2.0 - 0.34) / 0.68)}]
set y [expr {$first_track * 0.68 + 0.34}]
foreach name $west {
    place_pin -pin_name $name -layer met3 -location [list 0 $y] -pin_size {0.3 2.0} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# Place the south pins six met2 tracks apart, the APB group centred on the die
set pitch [expr {6 * 0.46}]
set apb_centre [expr {$die_width / 2.0}]
set first [expr {$apb_centre - ([llength $apb_group] - 1) * $pitch / 2.0 - [llength $south_west] * $pitch}]
set x [expr {round(($first - 0.23) / 0.46) * 0.46 + 0.23}]
foreach name $south {
    place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.14 2.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
utl::info FLW 533 "pins placed: [llength $west] west, [llength $east] east, [llength $south] south"
