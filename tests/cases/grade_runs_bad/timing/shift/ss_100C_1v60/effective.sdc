# A slow-corner timing run without the grade's 6% and without the clock-path limit
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -late 1.166000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_max_transition 1.000000 [current_design]
