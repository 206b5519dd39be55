# Metal fill on the ECO's database

# Load 5_4_eco.odb ahead of the flow's fill step, which then keeps it in
# place of 5_route.odb
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SCRIPTS_DIR)/density_fill.tcl
