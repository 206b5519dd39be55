# Scan flip-flops

# Swap every flip-flop for its scan twin before the grid is built
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?df|__s?edf} $master]} {
        incr flops
        if {[regexp {__sdf|__sedf} $master]} {
            incr scan_flops
        }
    }
}
utl::info FLW 521 "$scan_flops of $flops flip-flops are scan flip-flops"
