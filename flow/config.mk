# Biebrza-SRC flow settings

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT := $(PROJECT)/build/kit

export DESIGN_NAME = biebrza_src
export DESIGN_NICKNAME = biebrza_src
export PLATFORM = sky130hd
export PLATFORM_DIR = $(KIT)/sky130hd

# Design sources
# Read the RTL in the order that design.json gives, so packages come first.
DESIGN_JSON := $(PROJECT)/design.json
ifeq ($(origin VERILOG_FILES), undefined)
  ifneq ($(wildcard $(DESIGN_JSON)),)
    VERILOG_FILES := $(addprefix $(PROJECT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
  else
    VERILOG_FILES := $(sort $(wildcard $(PROJECT)/rtl/*.sv))
  endif
endif
export VERILOG_FILES
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views of the grade
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(KIT)/sram/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(KIT)/sram/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# Synthesis
# Map with the area script, which maps for delay, without Yosys's own ABC pass
# and without the adder map. Module boundaries are kept, so equal registers of
# different lanes are not merged.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan_size.tcl
export FLOORPLAN_UTILIZATION = 0.45
export FLOORPLAN_EDGE_BAND = 30
export FLOORPLAN_ASPECT = 4.0
export FLOORPLAN_WEST_MARGIN = 150
export FLOORPLAN_EAST_MARGIN = 200
# Skip the floorplan's timing repair. Before placement the reset and enable
# nets of every flip-flop are still unbuffered, and the repair spent its
# iterations on them without gain. Placement buffers them.
export REMOVE_ABC_BUFFERS = 1
export IO_CONSTRAINTS = $(PROJECT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/pdn_channel.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Place timing-driven without the routability loop, which spent most of the
# run around the SRAM pins without lowering congestion.
# Target density 0.30: the movable cells are about 0.92 mm2 of the 4.41 mm2
# free, so at 0.50 they took some 42 % of it, packed the channel between the
# SRAM columns and left the global router no room for the trunk, which it
# detoured (run record 027). At 0.30 they take about 70 %.
export PLACE_DENSITY = 0.30
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Fix the cells on SRAM pins next to their pins for global placement, then
# free them and stitch the scan chains by location, before the placer's
# repair buffers the new nets
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/sram_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/supplies.tcl

# Project hooks find each other and the constraints by these paths
export PROJECT_FLOW = $(PROJECT)/flow
export PROJECT_SDC = $(PROJECT)/constraints/func.sdc
export KIT_DIR = $(KIT)

# Repair margins
# Hold is repaired with 0.15 ns to spare, since the flow times slow and fast
# together and sign-off times each corner on its own.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05

# Clock tree
# The trunk is the project's H-tree (flow/htree.tcl); the tree builder makes
# the local levels. Timing repair runs after the constraints are read again
# with the built tree (flow/cts_post.tcl).
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl

# Routing
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_pre.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_post.tcl
export USE_FILL = 1
