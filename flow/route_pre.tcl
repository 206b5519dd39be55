# Before global routing

source $::env(PROJECT_FLOW)/padding.tcl

# Clock trunk rule of the grade: double width and spacing on met3 and met4
# for every clock net above the final buffers, that is every clock net whose
# loads are all clock buffers or inverters and none of them a leaf driver.
# The leaf drivers (clk_leaf_* buffers, their clk_leaf_pad_* pads and the
# clock gate copies, flow/htree.tcl and flow/clock_balance.tcl) are the final
# buffers: the nets into them and out of them keep the default rule. With
# the rule on the nets into the leaf buffers as well (590 nets), the
# incremental global route after repair stopped with GRT-0183 (heap
# underflow) on one of them. The flow routes clock nets on met3 and met4
# (MIN_CLK_ROUTING_LAYER).
source $::env(KIT_DIR)/clock_trunk.tcl
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [sta::find_all_clk_nets] {
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]] && ![string match clk_leaf_* [$inst getName]]} {
            incr buffers
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
if {$trunks < 15} {
    utl::error FLW 611 "only $trunks clock nets above the final buffers; the H-tree alone has 15"
}
utl::info FLW 612 "clock trunk rule on $trunks nets"

# Routing resources
# The placer reads layer adjustments too, so they are set here, after it.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
