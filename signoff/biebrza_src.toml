# Biebrza-SRC sign-off configuration
include = ["signoff/biebrza_src.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/biebrza_src/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/biebrza_src/base/6_final.odb"
gds = "build/flow/results/sky130hd/biebrza_src/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views of the long-life grade
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/wmask0*", "*/u_macro/addr1*"]
reason = "The kit's SRAM Liberty limits these inputs to a 0.04 ns transition, which no cell meets. They are held to the SDC's 1.0 ns limit instead."

# Port budgets that the limits leave open
[[timing.port]]
name = "frm_ready"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 5.3]

# Shift mode keeps the functional port budgets. Both clocks run at 50 ns, so
# the functional budgets leave the same or more margin than in func mode.
[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["ptp_*", "frm_ready"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["frm_valid", "frm_data", "frm_keep", "frm_first", "frm_last", "irq"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flip-flops become scan flip-flops after the floorplan and the chains are stitched during placement, so scan_in and scan_out are joined only in the layout."

# Inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are whole words: address bits 1:0 are ignored (Interface, Ports)."

[[allow]]
what = "unread_input"
names = ["ptp_time[30]", "ptp_time[31]"]
reason = "Bits 31:0 of ptp_time are nanoseconds, 0 to 999,999,999, which fit in bits 29:0; bits 31:30 are always zero and the block keeps 62 bits of time (Interface, Ports)."

# Clock domain crossings (Specification, Clocks, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req", "u_regs.core_ack"]
reason = "Request and acknowledge of the four-phase handshake between apb_pclk and clk, each through a two-flop synchronizer (sync_2ff)."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through reset_sync in clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage"]
to = ["u_sync_core_rst.first"]
reason = "The core reset state, the output of the core's reset_sync, reaches the APB slave through a two-flop synchronizer (sync_2ff) in apb_pclk, so that every flip-flop of src_apb sees one level and the slave can refuse accesses while the core is in reset (Specification, Clocks, resets and test, Crossings)."

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_rst_apb.stage"]
modes = ["func"]
reason = "apb_presetn is asserted asynchronously and released through reset_sync in apb_pclk."

# Shift mode: scan_mode selects the raw resets in both reset_sync cells, so
# rst_n and apb_presetn reach every flip-flop's reset, and, as the reset
# state, the logic that reads it and the first stage of u_sync_core_rst.
# constraints/shift.sdc leaves scan_en free so that its transitions are
# timed, and the search then takes the functional paths of capture as well.
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "In the shift mode (scan_mode at 1) both reset synchronizers are bypassed, so the resets are test inputs that the tester sets before a pattern and holds for all of its shift and capture cycles (Integration, Scan). They never change while a clock runs in this mode, so no flip-flop samples them as they change."

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_req_write", "u_apb.apb_req_wdata", "u_apb.apb_req_addr", "u_regs.core_ack_err", "u_regs.core_ack_rdata"]
reason = "Address, write data, read data and the error flag are held stable by the sender from before the request or acknowledge rises until it falls; the receiver takes them when the synchronized request or acknowledge arrives."

# Core area at RTL freeze (commit 5a1e4f9): 45% utilization over the
# synthesized cells at scan area (802,949 um2), taps and SRAMs. The die
# area goal stands in the locked limits.
[[goal]]
figure = "core_area_um2"
max = 7015980
