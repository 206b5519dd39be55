# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set band $::env(FLOORPLAN_EDGE_BAND)

# Set a macro's top edge a given offset above a multiple of 6.9 um
# Global routing cells are 6.9 um (15 met2 pitches) from the die origin,
# and the router takes every vertical track of a cell that a macro enters
# as blocked. The north row's top edge goes 0.8 um above a grid line, where
# SRAM edges routed while others overflowed. The mirrored south row carries
# its port 0 pins on its top edge, so that edge goes on a grid line, and the
# cell above the pins stays free. At 0.8 and 1.74 um above a line, global
# routing overflowed by one on up to 42 of the south row's pin nets (run
# records 020 and 021).
proc grid_top {nominal offset} {
    set base [expr {floor($nominal / 6.9) * 6.9 + $offset}]
    set choices [list [expr {$base - 6.9}] $base [expr {$base + 6.9}]]
    set best [lindex $choices 0]
    foreach top $choices {
        if {abs($top - $nominal) < abs($best - $nominal)} {
            set best $top
        }
    }
    return $best
}

# Find the SRAMs by master type
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    utl::error FLW 511 "expected 8 SRAMs, found [llength $macros]"
}
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]

# Columns and rows of the floorplan
# The history pair sits at the west end and the frame pair at the east end,
# each inside a margin for the port logic. The coefficient column splits the
# space between them, 56% to the west for the lanes and rotator and the rest
# to the east for scaling and the assembler. The north row faces port 0
# south (R0), the south row faces it north (MX).
set west_margin $::env(FLOORPLAN_WEST_MARGIN)
set east_margin $::env(FLOORPLAN_EAST_MARGIN)
set history_pitch [expr {$macro_width + 76.9}]
set frame_x [expr {$core_width - $east_margin - $macro_width}]
set lane_space [expr {$frame_x - $west_margin - $history_pitch - 2 * $macro_width}]
set coef_x [expr {$west_margin + $history_pitch + $macro_width + 0.56 * $lane_space}]
set columns [list u_hist0 $west_margin u_hist1 [expr {$west_margin + $history_pitch}] u_coef_even $coef_x u_frame0 $frame_x \
                  u_hist2 $west_margin u_hist3 [expr {$west_margin + $history_pitch}] u_coef_odd $coef_x u_frame1 $frame_x]
set north_row {u_hist0 u_hist1 u_coef_even u_frame0}

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^(u_[a-z_0-9]+?)[./]} $name -> wrapper] || ![dict exists $columns $wrapper]} {
        utl::error FLW 512 "SRAM $name has no place in the floorplan"
    }
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {$core_x + round([dict get $columns $wrapper] / $site_width) * $site_width}]
    if {$wrapper in $north_row} {
        set orientation R0
        set y [expr {[grid_top [expr {$core_top - $band}] 0.8] - $height}]
    } else {
        set orientation MX
        set y [expr {[grid_top [expr {$core_y + $band + $height}] 0.0] - $height}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 513 [format "%s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

# Keep logic out of the narrow gaps between neighbouring SRAMs
# The placer fills such gaps, and global routing then overflows at their
# mouths. Soft blockages leave them to buffers.
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= [$box xMax] || [$other_box yMin] != [$box yMin]} {
            continue
        }
        set gap [ord::dbu_to_microns [expr {[$other_box xMin] - [$box xMax]}]]
        if {$gap < 200.0} {
            set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]]
            $blockage setSoft
            utl::info FLW 514 [format "soft blockage of %.1f um between %s and %s" $gap [$inst getName] [$other getName]]
        }
    }
}
