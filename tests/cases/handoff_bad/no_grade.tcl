# Derates without the grade

# Set the late cell derates to the on-chip variation alone, as a corner
# without the slow role would have them.
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram*]
