# Core clock trunk: a balanced H-tree to eight taps
#
# The clock enters at mid-south. A root buffer beside the clk pin drives the
# trunk north to the centre of the channel. Two buffers there drive the two
# halves of the strip on met3, one each way. At each quarter point two
# buffers drive the quarters, one each way, and at the middle of each quarter
# two tap buffers drive the two eighths of the strip. Every tap is reached
# through the same four buffers and the same wire length from the root, and
# the positions are fractions of the core's width, as the Clock tree section
# of the specification gives them. The registers get leaf drivers near them
# (clock gate copies and leaf buffers, see Leaf clusters below), which are
# moved to the tap of their eighth, and the tree builder makes the local
# levels between each tap and its leaf drivers, from the list of nets that
# this script gives it in CTS_ARGS. flow/clock_balance.tcl then evens out
# the latency of the taps and of the leaves.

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
set y_mid [expr {([$core yMin] + [$core yMax]) / 2}]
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

# Build the tree
set root [htree_buffer clk_trunk_root $pin_x $root_y]
set half {}
foreach side {0 1} {
    lappend half [htree_buffer clk_trunk_half_$side [expr {$x0 + $width / 2}] $y_mid]
}
set quarter {}
foreach q {0 1 2 3} {
    # Quarter points at 1/4 and 3/4 of the strip, two buffers at each
    set x [expr {$x0 + $width * (1 + 2 * ($q / 2)) / 4}]
    lappend quarter [htree_buffer clk_trunk_quarter_$q $x $y_mid]
}
set taps {}
foreach t {0 1 2 3 4 5 6 7} {
    # Middle of each quarter, two tap buffers at each
    set x [expr {$x0 + $width * (2 * ($t / 2) + 1) / 8}]
    lappend taps [htree_buffer clk_tap_$t $x $y_mid]
}

# Each half drives the two quarter buffers at its quarter point, each
# quarter buffer the two tap buffers in the middle of its quarter
htree_drive $root $half
htree_drive [lindex $half 0] [lrange $quarter 0 1]
htree_drive [lindex $half 1] [lrange $quarter 2 3]
foreach q {0 1 2 3} {
    htree_drive [lindex $quarter $q] [lrange $taps [expr {2 * $q}] [expr {2 * $q + 1}]]
}

# Leaf clusters
# Below each tap the tree builder sees only leaf drivers, each near the few
# registers that it clocks: a copy of a clock gate for gated registers, a
# leaf buffer for free ones, and a leaf buffer for each SRAM clock pin. Gated
# and free registers are then one cell below the tree builder's leaves
# alike, and each leaf drives a short net with a sharp edge.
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
set remaining $leaf_inputs
utl::info FLW 608 "$leaf_index leaf buffers: $sram_pins for SRAM clock pins, [expr {$leaf_index - $sram_pins}] for clusters of at most 16 free registers"

# Move each sink to the tap of its eighth of the strip
set counts {0 0 0 0 0 0 0 0}
foreach iterm [concat $remaining $gated_sinks] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set eighth [expr {int(8.0 * ($centre - $x0) / $width)}]
    set eighth [expr {min(7, max(0, $eighth))}]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [[[lindex $taps $eighth] findITerm X] getNet]
    lset counts $eighth [expr {[lindex $counts $eighth] + 1}]
}
[$root findITerm A] connect $clk_net
utl::info FLW 604 "H-tree: root, 2 half, 4 quarter and 8 tap buffers; sinks by tap: $counts"

# Gates of the APB clock get plain output names, which the tree builder needs
set apb_gated {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![string match clk_gate_* [$inst getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        $net rename clk_apb_gated_[llength $apb_gated]
        lappend apb_gated [$net getName]
    }
}

# Nets for the tree builder: the register taps, the gate taps and the APB clock
set clock_nets {}
foreach tap $taps {
    lappend clock_nets [[[$tap findITerm X] getNet] getName]
}
lappend clock_nets [$apb_net getName] {*}$apb_gated
utl::info FLW 605 "tree builder nets: 8 taps, [$apb_net getName] and [llength $apb_gated] gated APB clocks"

set ::env(CTS_ARGS) [list -clk_nets $clock_nets \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 200 \
    -repair_clock_nets \
    -apply_ndr none \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16]
