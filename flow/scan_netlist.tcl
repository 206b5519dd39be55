# Netlist for the scan shift simulation

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
