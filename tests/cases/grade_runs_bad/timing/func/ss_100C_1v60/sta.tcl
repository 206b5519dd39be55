set ::so::libs [list "/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"]
set ::so::vars [list "SIGNOFF_CORNER" "ss_100C_1v60" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "func"]
