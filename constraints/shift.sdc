# Scan shift mode

set mode shift
set core_period 50.0
set apb_period 50.0

# Bypass the reset synchronizers
# scan_mode stays at 1 for the whole test. scan_en is left free, so that the
# mode times shift and capture cycles at 50 ns, and the change of scan_en
# between them at every scan enable and clock gate test enable.
set_case_analysis 1 [get_ports scan_mode]

source constraints/biebrza_src.sdc

# scan_en to the APB registers
# The 10 ns bound of the APB crossings cannot hold a path that starts 20 ns
# after the edge. Bound scan_en's paths to the apb_pclk registers to one
# shift period instead, which asks no more than a check against their own
# clock would.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]
