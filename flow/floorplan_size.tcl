# Core outline

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Sum cell and macro areas
# Count each flip-flop at the area of its scan twin, which replaces it after
# the floorplan is made.
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, [ord::dbu_to_microns [$master getHeight]])}]
        continue
    }
    set name [$master getName]
    if {[regsub {__(e?df)} $name {__s\1} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL"} {
            set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
            incr flops
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
if {$macro_area == 0.0} {
    utl::error FLW 501 "the netlist holds no SRAM macro"
}

# Estimate taps as a share of the row area
# tapcell -distance 14 puts one tap in every 28 um of each row.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[ord::dbu_to_microns [$tap getWidth]] / 28.0}]

# Size the core for the utilization with taps counted
set utilization $::env(FLOORPLAN_UTILIZATION)
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# Shape the die to the aspect ratio
# The die is the core plus about 10 um on each side, so the core's height
# solves (area / h + 2 margin_x) = aspect (h + 2 margin_y).
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set aspect $::env(FLOORPLAN_ASPECT)
set b [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {floor($core_area / $height / $site_width) * $site_width}]
set channel [expr {$height - 2 * $macro_height - 2 * $::env(FLOORPLAN_EDGE_BAND)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

utl::info FLW 502 [format "cells %.0f um2 (%d flip-flops at scan area), macros %.0f um2, taps %.1f%% of rows" \
    $cell_area $flops $macro_area [expr {100 * $tap_share}]]
utl::info FLW 503 [format "core %.2f x %.2f um, channel %.1f um, die %s (aspect %.3f)" $width $height $channel $::env(DIE_AREA) \
    [expr {(2 * $margin_x + $width) / (2 * $margin_y + $height)}]]
