# Scan shift mode

set mode shift
set core_period 50.0
set apb_period 50.0

# Shift the chains with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/biebrza_src.sdc
