# Core clock distribution

set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_master_name sky130_fd_sc_hd__clkbuf_16
set trunk_master [[ord::get_db] findMaster $trunk_master_name]
if {$trunk_master eq "NULL"} {
    utl::error FLW 601 "no master $trunk_master_name"
}

proc htree_um {value} {
    return [ord::microns_to_dbu $value]
}

# Find the clock nets
set clk_port [$block findBTerm clk]
set apb_port [$block findBTerm apb_pclk]
if {$clk_port eq "NULL" || $apb_port eq "NULL"} {
    utl::error FLW 602 "the clock ports clk and apb_pclk are missing"
}
set clk_net [$clk_port getNet]
set apb_net [$apb_port getNet]

# Place a trunk buffer, its output on a new clock net
proc htree_buffer {name x y} {
    set block [ord::get_db_block]
    set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set inst [odb::dbInst_create $block $trunk_master $name]
    set width [$trunk_master getWidth]
    set height [$trunk_master getHeight]
    $inst setOrient R0
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc htree_drive {driver loads} {
    set net [[$driver findITerm X] getNet]
    foreach load $loads {
        [$load findITerm A] connect $net
    }
}

# Geometry of the strip
set x0 [$core xMin]
set width [$core dx]
set ::y_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set y_mid $::y_mid
set pin_box [$clk_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + [htree_um 12.0]}]

# Collect the sinks of the clk net before it is cut
set sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        utl::error FLW 606 "[[$iterm getInst] getName] drives the clk net: the port must drive it alone"
    }
    lappend sinks $iterm
}
if {[llength $sinks] < 1000} {
    utl::error FLW 603 "the clk net has only [llength $sinks] sinks: it is buffered already or misnamed"
}

# Leaf clusters
# Every register has a leaf driver near it: a copy of a clock gate for gated
# registers, a leaf buffer for free ones, and a leaf buffer for each SRAM
# clock pin. Gated and free registers are then the same number of stages
# from the root, and each leaf drives a short net with a sharp edge.
#
# Gated clocks: the registers behind one clock gate are spread over up to
# 1.5 mm, and a tree below a single gate added two to four levels to the
# gated branches. Each gate is therefore split by location into clusters of
# at most 8 registers within 40 um, and each cluster gets its own copy of
# the gate (sdlclkp_4, same enable and test enable) at its centre. With 24
# registers within 120 um a copy's registers saw up to 0.33 ns of clock
# slew at the typical corner, against sign-off's 0.15 ns.
# Free registers: clusters of at most 16 within 80 um, each behind a
# clkbuf_8 at its centre (leaf_buffers below).
proc cluster_split {iterms max_count max_um} {
    # Halve a group across its longer side until each part holds at most
    # max_count registers within max_um
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xMin] [$box yMin] $iterm]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $iterms] == 1 || ([llength $iterms] <= $max_count && $span <= [ord::microns_to_dbu $max_um])} {
        return [list $iterms]
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set middle [expr {[llength $sorted] / 2}]
    set low [lmap p [lrange $sorted 0 [expr {$middle - 1}]] {lindex $p 2}]
    set high [lmap p [lrange $sorted $middle end] {lindex $p 2}]
    return [concat [cluster_split $low $max_count $max_um] [cluster_split $high $max_count $max_um]]
}

# The centre of a cluster, moved east by one site at a time while another
# leaf driver holds that point: the tree builder takes its sinks by
# position and keeps one sink of several at the same point.
proc cluster_point {cluster} {
    set xsum 0
    set ysum 0
    foreach iterm $cluster {
        set box [[$iterm getInst] getBBox]
        incr xsum [$box xMin]
        incr ysum [$box yMin]
    }
    set x [expr {$xsum / [llength $cluster]}]
    set y [expr {$ysum / [llength $cluster]}]
    while {[dict exists $::copy_points $x,$y]} {
        incr x $::site_width
    }
    dict set ::copy_points $x,$y 1
    return [list $x $y]
}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set core_gates {}
set remaining {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend core_gates $inst
    } else {
        lappend remaining $iterm
    }
}
# A leaf driver at the centre of a cluster: the cell, its output on a new
# clock net, and the cluster's sinks moved to that net
proc cluster_driver {master inst_name output net_name cluster} {
    lassign [cluster_point $cluster] x y
    set inst [odb::dbInst_create [ord::get_db_block] $master $inst_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$inst findITerm $output] connect $net
    foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

set copies 0
set gate_index 0
set ::copy_points [dict create]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gated_sinks {}
foreach gate $core_gates {
    set net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set group 0
    foreach cluster [cluster_split $loads 8 40.0] {
        set copy [cluster_driver $gate_master clk_gate_${gate_index}_$group GCLK \
            clk_gated_${gate_index}_$group $cluster]
        [$copy findITerm GATE] connect $enable
        [$copy findITerm SCE] connect $test_enable
        lappend gated_sinks [$copy findITerm CLK]
        incr group
        incr copies
    }
    # The original gate now drives nothing
    [$gate findITerm CLK] disconnect
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr gate_index
}
utl::info FLW 607 "[llength $core_gates] clock gates of clk split into $copies copies of at most 8 registers each"

# Free registers in clusters of at most 16 within 80 um, and each SRAM clock
# pin alone, each behind a leaf buffer
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set registers {}
set clusters {}
foreach iterm $remaining {
    if {[string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
        lappend clusters [list $iterm]
    } else {
        lappend registers $iterm
    }
}
set sram_pins [llength $clusters]
lappend clusters {*}[cluster_split $registers 16 80.0]
set leaf_inputs {}
set leaf_index 0
foreach cluster $clusters {
    set leaf_buffer [cluster_driver $leaf_master clk_leaf_$leaf_index X \
        clk_leaf_${leaf_index}_out $cluster]
    lappend leaf_inputs [$leaf_buffer findITerm A]
    incr leaf_index
}
utl::info FLW 608 "$leaf_index leaf buffers: $sram_pins for SRAM clock pins, [expr {$leaf_index - $sram_pins}] for clusters of at most 16 free registers"

# Local buffers
# Leaf drivers in clusters of at most 16 within 150 um, each behind a
# clkbuf_16 at its centre: 0.06 pF of inputs and about 0.1 pF of wire. Gate
# copies and leaf buffers are clustered apart, so that a local net drives
# only buffers, and takes the trunk rule, or only clock gates.
set locals {}
foreach drivers [list $leaf_inputs $gated_sinks] {
    foreach cluster [cluster_split $drivers 16 150.0] {
        set index [llength $locals]
        lappend locals [cluster_driver $trunk_master clk_local_$index X clk_local_${index}_out $cluster]
    }
}
utl::info FLW 609 "[llength $locals] local buffers"

# Taps
# Each quarter of the strip is served from the channel. The local buffers of
# a quarter are grouped by location, and each group gets a tap buffer in the
# channel below or above the group's centre: at the group's x within 400 um
# of the quarter's middle, and at its y within 100 um of the channel's
# centre line. A group
# is halved until the tap's estimated load (inputs, the wire out to the
# group and the group's own tree) stays under 0.22 pF, which keeps the
# tap's transition near 0.3 ns at the slow corner and so speeds the local
# buffers below it. A single local buffer far from the channel may exceed
# it. Taps spread in this way, rather than in one patch of 300 x 200 um at
# the quarter's middle, so that no patch of the channel carries the inputs
# and outputs of 75 taps (the global-route hot spots of the sixth clock
# attempt), while the quarter nets stay within about 1,070 um.
set ::wire_ff_per_um 0.2
set ::load_limit_ff 220.0
# The tap's place for a group centred at x, y (um): within the quarter
# being built (::tap_x_low to ::tap_x_high) and within ::tap_y_reach of the
# channel's centre line
proc tap_place {x y} {
    set mid [ord::dbu_to_microns $::y_mid]
    return [list [expr {max($::tap_x_low, min($::tap_x_high, $x))}] \
        [expr {max($mid - $::tap_y_reach, min($mid + $::tap_y_reach, $y))}]]
}
set ::tap_x_reach 400.0
set ::tap_y_reach 100.0
proc group_load {group} {
    set xs {}
    set ys {}
    foreach iterm $group {
        set box [[$iterm getInst] getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength $group]
    set centre_x [expr {[::tcl::mathop::+ {*}$xs] / $count}]
    set centre_y [expr {[::tcl::mathop::+ {*}$ys] / $count}]
    lassign [tap_place $centre_x $centre_y] tap_x tap_y
    set reach [expr {abs($centre_x - $tap_x) + abs($centre_y - $tap_y)}]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set tree [expr {0.7 * sqrt($count * $area)}]
    return [expr {$count * 7.5 + $::wire_ff_per_um * ($reach + $tree)}]
}
proc tap_groups {iterms} {
    set result {}
    foreach group [cluster_split $iterms 8 300.0] {
        if {[llength $group] > 1 && [group_load $group] > $::load_limit_ff} {
            set half [expr {([llength $group] + 1) / 2}]
            lappend result {*}[tap_groups_split $group $half]
        } else {
            lappend result $group
        }
    }
    return $result
}
proc tap_groups_split {group count} {
    set result {}
    foreach part [cluster_split $group $count 1e9] {
        if {[llength $part] > 1 && [group_load $part] > $::load_limit_ff} {
            lappend result {*}[tap_groups_split $part [expr {([llength $part] + 1) / 2}]]
        } else {
            lappend result $part
        }
    }
    return $result
}

set by_quarter {{} {} {} {}}
foreach local $locals {
    set box [$local getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set quarter [expr {min(3, max(0, int(4.0 * ($centre - $x0) / $width)))}]
    lset by_quarter $quarter [concat [lindex $by_quarter $quarter] [list [$local findITerm A]]]
}
set taps {}
set taps_by_quarter {}
foreach quarter {0 1 2 3} {
    set point_x [expr {$x0 + $width * (2 * $quarter + 1) / 8}]
    set ::tap_x_low [ord::dbu_to_microns [expr {$point_x - [htree_um $::tap_x_reach]}]]
    set ::tap_x_high [ord::dbu_to_microns [expr {$point_x + [htree_um $::tap_x_reach]}]]
    set groups {}
    foreach group [tap_groups [lindex $by_quarter $quarter]] {
        set xs [lmap iterm $group {set box [[$iterm getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
        set ys [lmap iterm $group {set box [[$iterm getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
        lappend groups [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}] $group]
    }
    set quarter_taps {}
    foreach entry [lsort -integer -index 0 $groups] {
        lassign $entry group_x group_y group
        lassign [tap_place [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $group_y]] tap_x tap_y
        set tap_x [htree_um $tap_x]
        set tap_y [htree_um $tap_y]
        set tap [htree_buffer clk_tap_[llength $taps] $tap_x $tap_y]
        foreach iterm $group {
            $iterm connect [[$tap findITerm X] getNet]
        }
        lappend taps $tap
        lappend quarter_taps $tap
    }
    lappend taps_by_quarter $quarter_taps
}

# Trunk
# Two root buffers beside the clk pin, one for each side of the strip,
# drive north on met4 to the channel's centre line and on along met3 to
# their side's half buffers, 200 um from the centre. The half buffers drive
# met3 on to the quarter points at 1/4 and 3/4 of the width, and quarter
# buffers there drive on along the channel to the taps of their quarter.
# The 200 um offset shares the trunk wire between the root and half stages:
# about 0.19 pF of wire and 0.06 pF of inputs for a root, 0.25 pF of wire,
# up to 4 quarter buffers (0.03 pF) and up to 90 um of wire between their
# rows for a half buffer. Each half net runs the 1,132 um of the channel in
# parallel with the others, so fewer and fuller half buffers leave the
# channel's met3 to the quarter nets and the signals: with 2 quarter
# buffers a half buffer, the ten half nets were among the first to lose the
# trunk rule at global route (clock attempt 7). A quarter buffer drives at
# most 8 taps (0.06 pF), taken in order along the channel, and the wire to
# them.
proc share_out {loads per_driver} {
    set count [expr {max(1, int(ceil([llength $loads] / double($per_driver))))}]
    set share [expr {int(ceil([llength $loads] / double($count)))}]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    }
    return $parts
}
set half_offset [htree_um 200.0]

# Taps of one quarter shared among quarter buffers at quarter_x
# Taking taps nearest the quarter point first, a quarter buffer gets at
# most 8 taps and at most ::quarter_limit_ff of estimated load: 7.5 fF for
# each tap's input and ::quarter_ff_per_um of wire. The routed length of a
# quarter net is estimated from the 29 quarter nets of run 033 (routed
# length against the placed geometry, least squares): 1.26 um for each um
# from the quarter point to the farthest tap, 43.8 um a tap, 1.04 um for
# each um between the buffer's row and the taps' median height, less
# 252 um; it was within 100 um (root mean square) and 202 um (worst) of
# the routed length. The rows are given after the split, in the order of
# the parts' median heights, so the estimate takes ::quarter_row_um for
# that distance. A clkbuf_16 at ss_100C_1v60 gives
# 0.04 ns + 1.44 ns/pF of output transition over 0.18 to 0.8 pF (Liberty),
# and run 033's three slowest quarter nets, at 0.470 to 0.506 ns on the
# slow corner's RC max extraction, carried 0.163 to 0.187 fF/um with the
# tap inputs taken off. At 0.19 fF/um the limit of 278 fF estimates 0.44 ns
# for the slowest net, and a net 202 um longer than estimated 0.50 ns.
set ::quarter_ff_per_um 0.19
set ::quarter_limit_ff 278.0
set ::quarter_row_um 100.0
proc quarter_length {count farthest_um} {
    return [expr {max(0.0, 1.26 * $farthest_um + 43.8 * $count + 1.04 * $::quarter_row_um - 252.0)}]
}
proc quarter_load {count farthest_um} {
    return [expr {7.5 * $count + $::quarter_ff_per_um * [quarter_length $count $farthest_um]}]
}
proc quarter_parts {taps quarter_x} {
    set entries {}
    foreach tap $taps {
        lappend entries [list [expr {abs([lindex [$tap getLocation] 0] - $quarter_x)}] $tap]
    }
    set parts {}
    set part {}
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry distance tap
        set count [expr {[llength $part] + 1}]
        set load [quarter_load $count [ord::dbu_to_microns $distance]]
        if {[llength $part] && ($count > 8 || $load > $::quarter_limit_ff)} {
            lappend parts $part
            set part {}
        }
        lappend part $tap
    }
    if {[llength $part]} {
        lappend parts $part
    }
    return $parts
}

# Median height of a part's taps
proc part_median_y {part} {
    set ys [lsort -integer [lmap tap $part {lindex [$tap getLocation] 1}]]
    return [lindex $ys [expr {[llength $ys] / 2}]]
}

# Height of the index-th of count parallel trunk buffers
# Parallel half and quarter buffers stand at different heights of the
# channel, up to 150 um either side of its centre line, so that their
# double-width wires take different rows of met3.
proc row_height {index count} {
    if {$count < 2} {
        return $::y_mid
    }
    set step [expr {min([htree_um 30.0], [htree_um 300.0] / ($count - 1))}]
    return [expr {$::y_mid + round(($index - ($count - 1) / 2.0) * $step)}]
}
set roots {}
set halves {}
set quarters {}
foreach side {0 1} {
    set quarter_point [expr {$x0 + $width * (1 + 2 * $side) / 4}]
    set side_quarters {}
    set parts {}
    foreach quarter [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        lappend parts {*}[quarter_parts [lindex $taps_by_quarter $quarter] $quarter_point]
    }
    # Rows in the order of the parts' median tap heights, so that each
    # quarter net's run along the channel lies near its taps
    set order [lsort -integer -indices [lmap part $parts {part_median_y $part}]]
    set index 0
    foreach part $parts {
        set row [row_height [lsearch -exact $order $index] [llength $parts]]
        set buffer [htree_buffer clk_trunk_quarter_[llength $quarters] $quarter_point $row]
        htree_drive $buffer $part
        set farthest [tcl::mathfunc::max {*}[lmap tap $part {expr {abs([lindex [$tap getLocation] 0] - $quarter_point)}}]]
        set row_um [ord::dbu_to_microns [expr {abs($row - [part_median_y $part])}]]
        set load [quarter_load [llength $part] [ord::dbu_to_microns $farthest]]
        utl::info FLW 610 [format "%s: %d taps, farthest %.0f um, row %.0f um from the taps' median, estimate %.0f fF, %.2f ns at ss_100C_1v60" \
            [$buffer getName] [llength $part] [ord::dbu_to_microns $farthest] $row_um $load [expr {0.04 + 1.44 * $load / 1000.0}]]
        lappend quarters $buffer
        lappend side_quarters $buffer
        incr index
    }
    set half_x [expr {$x0 + $width / 2 + (2 * $side - 1) * $half_offset}]
    set side_halves {}
    set half_parts [share_out $side_quarters 4]
    foreach part $half_parts {
        set half [htree_buffer clk_trunk_half_[llength $halves] $half_x [row_height [llength $side_halves] [llength $half_parts]]]
        htree_drive $half $part
        lappend halves $half
        lappend side_halves $half
    }
    set root [htree_buffer clk_trunk_root_$side $pin_x $root_y]
    [$root findITerm A] connect $clk_net
    htree_drive $root $side_halves
    lappend roots $root
}
set counts [lmap quarter_taps $taps_by_quarter {llength $quarter_taps}]
utl::info FLW 604 "H-tree: [llength $roots] root, [llength $halves] half and [llength $quarters] quarter buffers, [llength $taps] taps (by quarter $counts)"

# Gates of the APB clock get plain output names, which the tree builder needs
set apb_gated {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![string match clk_gate_* [$inst getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        $net rename clk_apb_gated_[llength $apb_gated]
        lappend apb_gated [$net getName]
    }
}

# The tree builder makes the APB clock's tree only
set clock_nets [list [$apb_net getName] {*}$apb_gated]
utl::info FLW 605 "tree builder nets: [$apb_net getName] and [llength $apb_gated] gated APB clocks"

set ::env(CTS_ARGS) [list -clk_nets $clock_nets \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 200 \
    -repair_clock_nets \
    -apply_ndr none \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16]
