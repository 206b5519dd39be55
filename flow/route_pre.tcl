# Before global routing

source $::env(PROJECT_FLOW)/padding.tcl

# Clock trunk rule of the grade: double width and spacing on met3 and met4
# for every clock net above the final buffers, that is every clock net whose
# loads are all buffers or inverters (the tree builder's dummy loads among
# them). In the core clock these are the root, half, quarter and tap nets
# and the nets of the local buffers that drive leaf buffers
# (flow/htree.tcl). A net that drives registers, SRAM clock pins or clock
# gates keeps the default rule. The flow routes clock nets on met3 and met4
# (MIN_CLK_ROUTING_LAYER).
source $::env(KIT_DIR)/clock_trunk.tcl
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [sta::find_all_clk_nets] {
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        incr loads
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            incr buffers
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
set trunk_drivers 0
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk_[a-z]+(_\d+)?|tap_\d+)$} [$inst getName]]} {
        incr trunk_drivers
    }
}
if {$trunks < $trunk_drivers} {
    utl::error FLW 611 "only $trunks clock nets above the final buffers; the trunk alone has $trunk_drivers"
}
utl::info FLW 612 "clock trunk rule on $trunks nets"

# Routing resources
# The placer reads layer adjustments too, so they are set here, after it.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
