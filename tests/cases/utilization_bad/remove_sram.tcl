# Floorplan with one SRAM removed

set floorplan_path $::env(FLOORPLAN_ODB)
set bad_path $::env(BAD_ODB)
if {![file readable $floorplan_path]} {
    puts "remove_sram: missing $floorplan_path"
    exit 1
}
read_db $floorplan_path
set block [ord::get_db_block]

# Remove u_frame1's macro
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_frame1* [$inst getName]]} {
        puts "remove_sram: removed [$inst getName]"
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed != 1} {
    puts "remove_sram: $removed SRAMs matched u_frame1, 1 expected"
    exit 1
}

file mkdir [file dirname $bad_path]
write_db $bad_path
