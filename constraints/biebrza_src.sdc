# Biebrza-SRC constraints

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# Clock uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SRAM port 1
# The read port 1 of every SRAM is held inactive by tie cells, with its
# clock low, so its clock pin carries no clock.
set_case_analysis 0 [get_pins -hierarchical */u_macro/clk1]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Transition limits of the grade
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# Derates of the grade
# The grade adds 6% to late cell delays at the slow corner only. The flow
# times slow and fast together and so takes the slow figure at both.
set role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
set grade [expr {$role eq "slow" ? 1.06 : 1.0}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late [expr {1.05 * $grade}] -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram*]
set_timing_derate -late [expr {1.10 * $grade}] -cell_delay [get_lib_cells */sky130_sram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Sample inputs, west edge
set samples [get_ports {smp0_* smp1_* smp2_*}]
set_input_delay {*}$core -max 5.3 $samples
set_input_delay {*}$core -min 0.0 $samples

# PTP time and frame handshake, east edge
set mac_inputs [get_ports {ptp_time ptp_sync frm_ready}]
set_input_delay {*}$core -max 6.0 $mac_inputs
set_input_delay {*}$core -min 0.0 $mac_inputs
set frames [get_ports {frm_valid frm_data frm_keep frm_first frm_last}]
set_output_delay {*}$core -max 6.0 $frames
set_output_delay {*}$core -min 0.0 $frames

# Interrupt
set_output_delay {*}$core -max 6.0 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on apb_pclk. The test controls are
# timed against clk, which clocks nearly every register, and scan_en also
# against apb_pclk below.
set scan_budget [expr {$mode eq "shift" ? 20.0 : 5.3}]
set core_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $scan_budget $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_input_delay {*}$apb -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# Scan enable of the APB chain
# scan_en also drives the scan enables and clock gate test enables of the
# apb_pclk registers. Its paths to them cross from clk, and their setup is
# bounded in the shift mode and their hold dropped with the other crossings.
# A second launch at apb_pclk, for hold only, keeps their hold checked
# against their own clock.
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]

# Asynchronous resets
# Both resets are asserted asynchronously and released through their own
# synchronizers, so bound them to 10 ns and drop the hold check. The input
# delays only name a clock for the timer, and the bound replaces them.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports apb_presetn]
set resets [get_ports {rst_n apb_presetn}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# APB handshake crossings
# The request and the acknowledge cross through two-flop synchronizers, and
# address, data and read data are held while they cross. Bound every path
# between the domains to 10 ns, under one period of either clock, and drop
# the hold check because the domains are asynchronous.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
