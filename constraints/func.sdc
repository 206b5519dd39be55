# Functional mode

set mode func
set core_period 13.333
set apb_period 20.0

# Hold the test controls low in sign-off only. The flow leaves them free, so
# that the shift paths get hold repair in the same runs.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

source constraints/biebrza_src.sdc
