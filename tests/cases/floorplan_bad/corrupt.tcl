# Floorplan with moved SRAMs, swapped east pins and a cut chain, and the old outline

set placed_path $::env(RESULTS_DIR)/3_place.odb
set bad_path $::env(BAD_ODB)
if {![file readable $placed_path]} {
    puts "corrupt: missing $placed_path"
    exit 1
}
read_db $placed_path
set block [ord::get_db_block]

# Move u_coef_even 50 um east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_coef_even* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [ord::microns_to_dbu 50.0]}] $y
        $inst setPlacementStatus FIRM
        puts "corrupt: moved [$inst getName] 50 um east"
    }
}

# Raise u_frame1 to 0.8 um above the routing grid, the north row's offset
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_frame1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + [ord::microns_to_dbu 0.8]}]
        $inst setPlacementStatus FIRM
        puts "corrupt: raised [$inst getName] by 0.8 um"
    }
}

# Swap frm_valid and frm_first
set locations {}
foreach name {frm_valid frm_first} {
    set box [[$block findBTerm $name] getBBox]
    dict set locations $name [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
place_pin -pin_name frm_valid -layer met3 -location [dict get $locations frm_first] -pin_size {0.3 2.0}
place_pin -pin_name frm_first -layer met3 -location [dict get $locations frm_valid] -pin_size {0.3 2.0}
puts "corrupt: swapped frm_valid and frm_first"

# Cut scan chain 2 at its fortieth flip-flop
# Follow the chain from scan_in[2] through buffers and SCD to Q.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
            set found [next_flop [[$inst findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set step 0} {$step < 40} {incr step} {
    set flop [next_flop $net]
    if {$flop eq ""} {
        puts "corrupt: chain 2 could not be followed"
        exit 1
    }
    set net [[$flop findITerm Q] getNet]
}
[$flop findITerm SCD] disconnect
puts "corrupt: cut chain 2 at [$flop getName]"

file mkdir [file dirname $bad_path]
write_db $bad_path

# Write a second copy with the outline of the first full pass
# The east pins then lie inside the die, so the outline has a copy of its own.
$block setDieArea [odb::new_Rect 0 0 [ord::microns_to_dbu 5627.64] [ord::microns_to_dbu 1272.96]]
puts "corrupt: die set to 5627.64 x 1272.96 um"
write_db [file rootname $bad_path]_outline.odb
