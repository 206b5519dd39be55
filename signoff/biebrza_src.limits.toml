# Biebrza-SRC limits
kind = "block"
kit = "sky130hd"
cells = 72000                  # ceiling: twice the 36,000-cell estimate

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 5.3]
[[timing.port]]
name = "ptp_*"
modes = ["func"]
input_ns = [0.0, 6.0]
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["func"]
input_ns = [0.0, 10.0]
[[timing.port]]
name = "frm_*"
modes = ["func"]
output_ns = [0.0, 6.0]
# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]                        # 8 mW assumed for each SRAM
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Throughput: core cycles per grid instant
[[goal]]
figure = "bench_instant_cycles"
max = 192

# Outline at RTL freeze: 45% utilization over the frozen RTL's cells, taps and SRAMs
[[goal]]
figure = "die_area_um2"
max = 7163800
