# Clock of the bad wiring case
create_clock -name clk -period 13.333 [get_ports clk]
