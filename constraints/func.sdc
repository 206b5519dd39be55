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
# Integration chapter, section Scan), and sign-off's func mode holds both by
# case analysis. Sign-off's shift mode holds scan_mode at 1 and times scan_en
# at 50 ns against its 20 ns budget. The flow times this mode only, so it
# bounds both controls here instead. Hold on their paths stays checked, so
# that shift paths get hold repair.
if {!$signoff_mode} {
    # scan_mode is static in every mode, so its setup paths are never
    # exercised.
    set_false_path -setup -from [get_ports scan_mode]

    # scan_en switches only in shift mode. Bound its paths to the time that
    # the shift mode leaves them after the 5.3 ns budget here, so that the
    # flow sees the shift mode's setup slack on the scan_en tree and does not
    # work on its 15,330 loads at 13.333 ns.
    set_max_delay [expr {$scan_budget + 50.0 - 20.0}] -from [get_ports scan_en]
}
