# Congestion map of the global route
#
# Global routing keeps its usage only in the session, so the database
# 5_1_grt.odb is routed globally again with the flow's resources (the
# layer adjustments of flow/route_pre.tcl and the flow's routing layers;
# the clock trunk rule is in the database). The usage of each routing
# tile, all routing layers together, is then written as a table: box in
# um, usage in percent, usage and capacity in tracks, and whether the tile
# lies over an SRAM. The router counts the tracks that a blockage takes as
# used, so tiles over the SRAMs read about 100 % whatever their wiring; the
# summary leaves them out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set out [file normalize $::env(CONGESTION_CSV)]
file mkdir [file dirname $out]

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30 -verbose

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    utl::error FLW 621 "the router left no routing tiles in the database"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {}
foreach name {met1 met2 met3 met4} {
    lappend layers [[ord::get_db_tech] findLayer $name]
}
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $srams] != 8} {
    utl::error FLW 624 "[llength $srams] SRAMs found, 8 expected"
}
proc over_sram {x y} {
    foreach box $::srams {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set table [open $out w]
puts $table "x0_um,y0_um,x1_um,y1_um,usage_percent,usage_tracks,capacity_tracks,over_sram"
set busy 0
set total_usage 0
set total_capacity 0
set worst 0.0
set tiles 0
for {set ix 0} {$ix < [llength $xs] - 1} {incr ix} {
    for {set iy 0} {$iy < [llength $ys] - 1} {incr iy} {
        set usage 0
        set capacity 0
        foreach layer $layers {
            set usage [expr {$usage + [$grid getUsage $layer $ix $iy]}]
            set capacity [expr {$capacity + [$grid getCapacity $layer $ix $iy]}]
        }
        set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : ($usage > 0 ? 100.0 : 0.0)}]
        set x0 [lindex $xs $ix]
        set x1 [lindex $xs [expr {$ix + 1}]]
        set y0 [lindex $ys $iy]
        set y1 [lindex $ys [expr {$iy + 1}]]
        set sram [over_sram [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {!$sram} {
            if {$percent > $worst} {
                set worst $percent
            }
            if {$percent >= 90.0} {
                incr busy
            }
            set total_usage [expr {$total_usage + $usage}]
            set total_capacity [expr {$total_capacity + $capacity}]
            incr tiles
        }
        puts $table [format "%.3f,%.3f,%.3f,%.3f,%.2f,%.1f,%.1f,%d" \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
            $percent $usage $capacity $sram]
    }
}
close $table
if {$tiles == 0 || $total_capacity == 0 || $total_usage == 0} {
    utl::error FLW 622 "$tiles tiles, usage $total_usage, capacity $total_capacity: the router saved no usage"
}
utl::info FLW 623 [format "congestion map: %d tiles outside the SRAMs, usage %.1f %% of their capacity, worst tile %.1f %%, %d tiles at 90 %% or more; %s" \
    $tiles [expr {100.0 * $total_usage / $total_capacity}] $worst $busy $out]
