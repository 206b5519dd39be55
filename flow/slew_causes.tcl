# Transition misses of a routed database by cause

set kit $::env(KIT_DIR)
set sram_lib $kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Read the three corners
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
}
read_db $::env(CAUSES_ODB)

# Time func mode as sign-off does, test controls held at 0
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
source constraints/func.sdc

# Read each corner's parasitics
# Sign-off's SPEF names its hierarchy divider in the header (|), and the
# timer must read names with it.
foreach corner $corners {
    set spef $::env(CAUSES_SPEF_DIR)/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
report_parasitic_annotation

source flow/eco_report.tcl
set label $::env(CAUSES_LABEL)
eco_report $label $corners
foreach corner $corners {
    eco_causes $label $corner
}
eco_nets ss_100C_1v60 $::env(CAUSES_NETS)
utl::info FLW 706 "nets over the limit at ss_100C_1v60 listed in $::env(CAUSES_NETS)"
