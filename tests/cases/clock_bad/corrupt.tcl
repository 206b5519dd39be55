# Clock tree with a delayed sink and a weak leaf buffer

set source_path $::env(CLOCK_ODB)
set bad_path $::env(BAD_ODB)
if {![file readable $source_path]} {
    puts "corrupt: missing $source_path"
    exit 1
}
read_db $source_path
set block [ord::get_db_block]

# Find the clock buffer with the most flip-flops
set weak_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set widest ""
set widest_loads 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set loads 0
            foreach load [$net getITerms] {
                if {[string match *__*df* [[[$load getInst] getMaster] getName]]} {
                    incr loads
                }
            }
            if {$loads > $widest_loads} {
                set widest $inst
                set widest_loads $loads
            }
        }
    }
}
if {$widest eq ""} {
    puts "corrupt: no clock buffer found"
    exit 1
}

# Weaken it to clkbuf_1
puts "corrupt: [$widest getName] ([[$widest getMaster] getName], $widest_loads flip-flops) becomes clkbuf_1"
puts "corrupt: weak buffer [string map {\\ {}} [$widest getName]]"
$widest swapMaster $weak_master

# Delay one of its flip-flops by four delay cells
set sink ""
foreach iterm [$widest getITerms] {
    if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
            if {$sink eq "" && [string match *__*df* [[[$load getInst] getMaster] getName]]} {
                set sink $load
            }
        }
    }
}
if {$sink eq ""} {
    puts "corrupt: no flip-flop on [$widest getName]"
    exit 1
}
set net [$sink getNet]
lassign [[$sink getInst] getLocation] x y
$sink disconnect
for {set index 0} {$index < 4} {incr index} {
    set delay [odb::dbInst_create $block $delay_master clock_bad_delay$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_bad_net$index]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
}
$sink connect $net
puts "corrupt: four clkdlybuf4s50_1 cells ahead of one of its flip-flops"
puts "corrupt: delayed sink [string map {\\ {}} [[$sink getInst] getName]/[[$sink getMTerm] getName]]"

file mkdir [file dirname $bad_path]
write_db $bad_path
