# Functional constraints with one query that matches nothing
source constraints/func.sdc
set_input_delay -clock clk -max 5.3 [get_ports smp3_valid]
