# After global placement

# Free the SRAM pin cells for repair and legalisation
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match sram_pin_net_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
utl::info FLW 543 "$freed SRAM pin cells freed"

source $::env(PROJECT_FLOW)/scan_stitch.tcl
