# Functional mode

set mode func
set core_period 13.333
set apb_period 20.0

# Hold the test controls low in sign-off only. The flow leaves them free, so
# that the shift paths get hold repair in the same runs.
set signoff_mode [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$signoff_mode} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

source constraints/biebrza_src.sdc

# Test controls in the flow
# In functional operation scan_en and scan_mode are held at 0 (the
# Integration chapter, section Scan), so their setup paths at 13.333 ns
# are never exercised: sign-off's func mode holds them by case analysis and
# the shift mode times them at 50 ns. Without this exception the flow times
# scan_en to the scan enable of all 15,330 flip-flops at 13.333 ns, and the
# placer and the repair work on a path that does not exist in use. Hold on
# these paths stays checked, so that shift paths get hold repair.
if {!$signoff_mode} {
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
}
