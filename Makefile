# Biebrza-SRC build

NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

KIT := build/kit
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := build/flow/results/sky130hd/biebrza_src/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

RTL := $(wildcard rtl/*.sv)
SDC := $(wildcard constraints/*.sdc)

.PHONY: all ci test-model bench signoff-ci kit synth floorplan place cts grt route final check-floorplan check-floorplan-bad \
	check-placed-bad check-place-timing check-place-timing-bad early report-place report-route scan-sim scan-sim-bad check-clock check-clock-bad clock-wiring clock-wiring-bad \
	check-utilization check-utilization-bad xcheck xcheck-bad check-grade-runs check-grade-runs-bad acc-range acc-range-bad signoff signoff-sources handoff handoff-check handoff-check-bad clean-flow

all: place report-place

# Continuous integration
# The parts run side by side, each at a fixed number of threads, so that
# together they use at most 15 cores: the flow through placement at
# NUM_CORES (8 in CI), the bench with coverage and mutants at 4, the bench
# builds with the accumulator and crossing checkers and for the fault runs at
# 2, and the model with the checks
# that need no layout at 1. The checks of the placed database wait for the
# placement, and also for the bench and accumulator parts, which end well
# before it, so that the three of them can take 4 threads each. Each part
# writes build/ci/PART.log and build/ci/PART.time (part, exit status,
# seconds). A failed part prints its log, and the run fails once every part
# that could run has ended.
CI_LOGS := build/ci
CI_PARTS := kit checks signoff acc flow placed scan early
CI_SIGNOFF_CORES := 4
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_PLACED_CORES := 4

# Run one part: name, command
define ci_part
	@echo "ci: $(1) started at $$(date +%T)"
	@start=$$(date +%s); \
	$(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$status $$seconds" > $(CI_LOGS)/$(1).time; \
	if [ $$status -ne 0 ]; then \
		echo "ci: $(1) FAILED with exit status $$status after $$seconds s, log $(CI_LOGS)/$(1).log:"; \
		cat $(CI_LOGS)/$(1).log; \
		echo "ci: end of the $(1) log"; \
		exit 1; \
	fi; \
	echo "ci: $(1) passed in $$seconds s"
endef

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS)); status=$$?; \
	echo "ci: part, exit status, seconds"; \
	for part in $(CI_PARTS); do \
		cat $(CI_LOGS)/$$part.time 2>/dev/null || echo "$$part not run"; \
	done; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "ci: FAILED"; exit 1; fi; \
	echo "ci: every part passed"

.PHONY: $(addprefix ci-,$(CI_PARTS))

# Long-life grade, which the flow and the clock wiring case read
ci-kit:
	$(call ci_part,kit,$(MAKE) --no-print-directory -j1 kit)

# Model, the bad-report case of the placed timing gate, the four-state reset
# simulation and the bad-input cases that need no layout
ci-checks: ci-kit
	$(call ci_part,checks,$(MAKE) --no-print-directory -j1 test-model check-place-timing-bad \
		xcheck xcheck-bad clock-wiring-bad check-grade-runs-bad eco-bad)

# Bench, coverage and mutants (signoff-ci at a fixed core count)
ci-signoff:
	$(call ci_part,signoff,signoff run signoff/biebrza_src.toml -j $(CI_SIGNOFF_CORES) \
		--only $(CI_SIGNOFF_CHECKS) --out build/signoff_ci)

# Accumulator range and step checks, and the core reset crossing check, with
# their bad cases, and the fault runs. Every target runs even after one
# fails, so that each failure is reported.
ci-acc:
	$(call ci_part,acc,$(MAKE) --no-print-directory -k -j1 acc-range acc-range-bad acc-step acc-step-bad \
		apb-crossing apb-crossing-bad bench-faults)

# Synthesis, floorplan and placement
ci-flow: ci-kit
	$(call ci_part,flow,$(MAKE) --no-print-directory -j1 place)

# Placed timing, floorplan, scan and constraint checks, and the utilization case
ci-placed: ci-flow ci-signoff ci-acc
	$(call ci_part,placed,$(MAKE) --no-print-directory -j1 NUM_CORES=$(CI_PLACED_CORES) report-place \
		check-place-timing check-floorplan check-floorplan-bad check-placed-bad check-utilization-bad)

# Scan shift simulation and its broken chain, side by side on one netlist
ci-scan: ci-flow ci-signoff ci-acc
	$(call ci_part,scan,$(MAKE) --no-print-directory -j2 scan-sim scan-sim-bad)

# Sign-off's early checks on the placed database
ci-early: ci-flow ci-signoff ci-acc
	$(call ci_part,early,$(MAKE) --no-print-directory -j1 NUM_CORES=$(CI_PLACED_CORES) early)

# Reference model self-test, and the committed cases equal to what the
# model generates now
test-model:
	python3 -m pytest -q model/test_model.py
	rm -rf build/cases && mkdir -p build
	python3 model/make_cases.py --out build/cases > /dev/null
	for run in $$(ls build/cases); do diff -r build/cases/$$run tests/cases/$$run || exit 1; done
	@echo "test-model: the committed cases equal the model's output"

# Testbench on the RTL
bench:
	signoff run signoff/biebrza_src.toml --only lock,design,bench --out build/signoff_bench

# Testbench, coverage and mutants
signoff-ci:
	signoff run signoff/biebrza_src.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# Each stage reruns when the content of its inputs changes. flow/stamp.py
# keeps a digest of them in build/stamps/, rewritten only on a change, so a
# new checkout with new file dates reuses the results in build/.
STAMPS := build/stamps
STAMP = python3 flow/stamp.py

.PHONY: FORCE
FORCE:

$(STAMPS)/kit.sum: FORCE
	@$(STAMP) $@ flow/derive_grade.py

$(STAMPS)/synth.sum: FORCE
	@$(STAMP) $@ $(RTL) $(SDC) design.json flow/config.mk

$(STAMPS)/floorplan.sum: FORCE
	@$(STAMP) $@ $(FLOORPLAN_HOOKS) flow/config.mk

$(STAMPS)/place.sum: FORCE
	@$(STAMP) $@ $(PLACE_HOOKS) flow/config.mk

$(STAMPS)/cts.sum: FORCE
	@$(STAMP) $@ $(CTS_HOOKS) flow/config.mk flow/repair.mk

$(STAMPS)/grt.sum: FORCE
	@$(STAMP) $@ $(GRT_HOOKS) flow/config.mk flow/repair.mk

$(STAMPS)/trunk.sum: FORCE
	@$(STAMP) $@ $(TRUNK_HOOKS)

$(STAMPS)/route.sum: FORCE
	@$(STAMP) $@ flow/config.mk flow/route_detail.tcl flow/route_release.tcl flow/trunk_hold.tcl flow/trunk_segments.tcl

$(STAMPS)/final.sum: FORCE
	@$(STAMP) $@ flow/eco_clock_pins.tcl flow/eco_fill.tcl flow/gds_tech.py

# Long-life grade
kit: $(KIT)/SOURCES

$(KIT)/SOURCES: $(STAMPS)/kit.sum
	python3 flow/derive_grade.py --out $(KIT)

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(KIT)/SOURCES $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, SRAMs, pins, scan flip-flops, taps and power grid
FLOORPLAN_HOOKS := flow/floorplan_size.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_channel.tcl

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# Global and detailed placement
PLACE_HOOKS := flow/sram_pins.tcl flow/place_post.tcl flow/padding.tcl flow/supplies.tcl flow/scan_stitch.tcl

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# Repair margins of the clock tree and global-route stages (flow/repair.mk)
include flow/repair.mk

# Clock tree: the H-tree trunk, the local levels and timing repair
CTS_HOOKS := flow/cts_pre.tcl flow/htree.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/port_buffers.tcl flow/padding.tcl

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts $(REPAIR_VARS)

# Global routing, repair and antenna repair
GRT_HOOKS := flow/route_pre.tcl flow/route_post.tcl flow/padding.tcl

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-grt $(REPAIR_VARS)

# Detailed routing of the clock trunk alone on met3 and met4
# (flow/trunk_route.tcl), in a session of its own
TRUNK_HOOKS := flow/trunk_route.tcl flow/trunk_segments.tcl

$(RESULTS)/5_1_trunk.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/trunk.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk \
		TRUNK_IN=5_1_grt.odb TRUNK_OUT=5_1_trunk.odb

# Detailed routing of the other nets around the trunk (flow/route_detail.tcl
# runs the flow's detailed route stage on 5_1_trunk.odb), and filler cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_trunk.odb $(STAMPS)/route.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_detail.tcl RUN_LOG_NAME_STEM=5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Transition, capacitance and setup repair on the routed database, with
# extracted parasitics and incremental routing (5_4_eco.odb)
include flow/eco.mk

# ECO on the routed database, metal fill, final report, netlist and GDS
# flow/eco_clock_pins.tcl runs before the metal fill on 5_4_eco.odb and
# connects any clock pin that the clock tree left open. The GDS is written
# with a technology file that maps the metal fill (flow/gds_tech.py). Both
# are given here and not in flow/config.mk, so that the stamps of the
# earlier stages, which include config.mk, stay as they are.
GDS_TECH := build/gds_tech/sky130hd.lyt

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(ECO_ODB) $(STAMPS)/final.sum
	mkdir -p $(dir $(GDS_TECH))
	python3 flow/gds_tech.py $(KIT)/sky130hd/sky130hd.lyt $(GDS_TECH)
	$(ECO_FILL) PRE_DENSITY_FILL_TCL=$(CURDIR)/flow/eco_clock_pins.tcl
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds \
		KLAYOUT_TECH_FILE=$(CURDIR)/$(GDS_TECH)

# Placed timing at the slow corner and a picture of the layout
LEFS := $(KIT)/sky130hd/lef/sky130_fd_sc_hd.tlef $(KIT)/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(KIT)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef

report-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	klayout -zz -r flow/place_image.py -rd def_file=$(FLOW_WORK)/reports/3_place.def \
		-rd image=$(FLOW_WORK)/reports/3_place.png -rd lefs="$(abspath $(LEFS))"

# Pictures of the routed block: the layout, and the congestion map of the
# global route (flow/congestion_map.tcl routes 5_1_grt.odb globally again,
# since the router keeps its usage only in the session)
report-route: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
		CONGESTION_CSV=$(FLOW_WORK)/reports/congestion_map.csv
	klayout -zz -r flow/congestion_image.py -rd table=$(FLOW_WORK)/reports/congestion_map.csv \
		-rd image=$(FLOW_WORK)/reports/congestion.png
	klayout -zz -r flow/route_image.py -rd def_file=$(RESULTS)/6_final.def \
		-rd image=$(FLOW_WORK)/reports/6_final.png -rd lefs="$(abspath $(LEFS))"

# Floorplan, scan and constraint checks of the placed design
check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_shift CHECK_MODE=shift

# Floorplan check on a copy with the old outline, a moved SRAM, swapped pins
# and a cut chain, which must fail
BAD_ODB := $(FLOW_WORK)/tests/floorplan_bad.odb

check-floorplan-bad: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_bad/corrupt.tcl RUN_LOG_NAME_STEM=corrupt BAD_ODB=$(BAD_ODB)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		PLACED_ODB=$(BAD_ODB) > $(FLOW_WORK)/tests/check_floorplan_bad.log 2>&1
	grep "FAIL: column 2 holds SRAMs at x " $(FLOW_WORK)/tests/check_floorplan_bad.log
	grep "FAIL: east edge order differs" $(FLOW_WORK)/tests/check_floorplan_bad.log
	grep "FAIL: chain 2 breaks after" $(FLOW_WORK)/tests/check_floorplan_bad.log
	grep "FAIL: u_frame1/u_macro: top edge 456.200 um is 0.800 above the 6.9 um grid, 0.00 expected" $(FLOW_WORK)/tests/check_floorplan_bad.log
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_outline \
		PLACED_ODB=$(basename $(BAD_ODB))_outline.odb > $(FLOW_WORK)/tests/check_floorplan_outline.log 2>&1
	grep "FAIL: die 5627.64 x 1272.96 um, aspect 4.421" $(FLOW_WORK)/tests/check_floorplan_outline.log
	@echo "check-floorplan-bad: the check failed on all five faults, as it must"

# Constraint check with a query that matches nothing, which must fail
check-placed-bad: $(RESULTS)/3_place.odb
	mkdir -p $(FLOW_WORK)/tests
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_bad \
		CHECK_SDC=tests/cases/constraints_bad/bad.sdc > $(FLOW_WORK)/tests/check_placed_bad.log 2>&1
	grep "FAIL: tests/cases/constraints_bad/bad.sdc: .*get_ports smp3_valid matches nothing" $(FLOW_WORK)/tests/check_placed_bad.log
	@echo "check-placed-bad: the check failed on the unmatched query, as it must"

# Placed timing within 5% of the period at the slow corner
check-place-timing:
	python3 flow/place_timing_gate.py $(FLOW_WORK)/reports/place_timing.rpt

check-place-timing-bad:
	! python3 flow/place_timing_gate.py tests/cases/place_timing_bad/place_timing.rpt
	! python3 flow/place_timing_gate.py tests/cases/place_timing_bad/no_wns.rpt
	@echo "check-place-timing-bad: the gate failed on both bad reports, as it must"

# Scan shift simulation through every chain of a placed or routed database
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_WORK ?= build/scan_sim
SCAN_NETLIST := $(SCAN_WORK)/$(basename $(notdir $(SCAN_ODB))).v

$(SCAN_NETLIST): $(SCAN_ODB) flow/scan_netlist.tcl
	mkdir -p $(SCAN_WORK)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$@ openroad -no_init -exit -threads 4 flow/scan_netlist.tcl

scan-sim: $(SCAN_NETLIST)
	python3 flow/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_WORK)/good

# Scan shift simulation of a copy with chain 3 one flip-flop short, which must fail
scan-sim-bad: $(SCAN_NETLIST)
	python3 tests/cases/scan_broken/shorten_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) 3 $(SCAN_WORK)/broken.v
	! python3 flow/scan_sim.py --netlist $(SCAN_WORK)/broken.v --chains $(SCAN_CHAINS) \
		--out $(SCAN_WORK)/broken > $(SCAN_WORK)/broken.log 2>&1
	grep "scan_shift: chain 3 length [0-9]* FAIL" $(SCAN_WORK)/broken.log
	@echo "scan-sim-bad: the simulation failed on the shortened chain, as it must"

# Project checks of the routed design
CHECKS := build/checks
OPENROAD_CHECK := openroad -no_splash -exit -threads 4
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
CTS_ODB ?= $(RESULTS)/4_cts.odb
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb

# Parasitics of the final database for the clock check, one corner a
# session, each with the kit's rules for its RC corner (ECO_CORNERS: max at
# the slow corner, nominal at typical, min at fast)
CLOCK_SPEF_DIR := $(CHECKS)/clock_spef
CLOCK_SPEFS := $(foreach pair,$(ECO_CORNERS),$(CLOCK_SPEF_DIR)/$(firstword $(subst :, ,$(pair))).spef)

$(CLOCK_SPEF_DIR)/%.spef: $(FINAL_ODB)
	mkdir -p $(@D)
	@echo "check-clock: extracting $* from $(FINAL_ODB)"
	rc=$(word 2,$(subst :, ,$(filter $*:%,$(ECO_CORNERS)))); test -n "$$rc" || { echo "check-clock: no RC corner for $*"; exit 1; }; \
	EXTRACT_ODB=$(FINAL_ODB) EXTRACT_SPEF=$@.part EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$rc.calibre \
		$(OPENROAD_CHECK) flow/eco_extract.tcl > $(@D)/$*.log 2>&1 \
		|| { echo "check-clock: extraction of $* failed, see $(@D)/$*.log"; exit 1; }
	mv $@.part $@

# Clock insertion delay, skew and slew at every corner, in both modes, each
# corner on its own extraction
check-clock: $(FINAL_ODB) $(CLOCK_SPEFS)
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/%c.spef CLOCK_LOG_DIR=$(CHECKS)/clock \
		$(OPENROAD_CHECK) flow/check_clock.tcl

# Clock check on a tree with a weak leaf buffer and a delayed sink, and on
# one SPEF given for every corner, which must fail
check-clock-bad: $(CTS_ODB)
	mkdir -p $(CHECKS)/tests
	CLOCK_ODB=$(CTS_ODB) BAD_ODB=$(CHECKS)/tests/clock_bad.odb $(OPENROAD_CHECK) tests/cases/clock_bad/corrupt.tcl \
		> $(CHECKS)/tests/clock_bad_corrupt.log
	grep "^corrupt:" $(CHECKS)/tests/clock_bad_corrupt.log
	! CLOCK_ODB=$(CHECKS)/tests/clock_bad.odb CLOCK_CORNERS=ss_100C_1v60 CLOCK_MODES=func \
		CLOCK_LOG_DIR=$(CHECKS)/tests/clock_bad $(OPENROAD_CHECK) flow/check_clock.tcl \
		> $(CHECKS)/tests/check_clock_bad.log 2>&1
	sink=$$(sed -n 's/^corrupt: delayed sink //p' $(CHECKS)/tests/clock_bad_corrupt.log); \
	buffer=$$(sed -n 's/^corrupt: weak buffer //p' $(CHECKS)/tests/clock_bad_corrupt.log); \
	grep -F "FAIL: ss_100C_1v60 func: skew" $(CHECKS)/tests/check_clock_bad.log | grep -F "ns at $$sink, limit" && \
	grep -F "FAIL: ss_100C_1v60 func: slew" $(CHECKS)/tests/check_clock_bad.log | grep -F "driven by $$buffer ("
	! CLOCK_ODB=$(CHECKS)/tests/clock_bad.odb CLOCK_SPEF=$(FINAL_SPEF) CLOCK_LOG_DIR=$(CHECKS)/tests/clock_bad \
		$(OPENROAD_CHECK) flow/check_clock.tcl > $(CHECKS)/tests/check_clock_bad_spef.log 2>&1
	grep -F "FAIL: CLOCK_SPEF $(FINAL_SPEF) names no corner" $(CHECKS)/tests/check_clock_bad_spef.log
	@echo "check-clock-bad: the check failed on skew, slew and one SPEF for every corner, as it must"

# Clock wiring by layer and width, and the trunk rule
clock-wiring: $(FINAL_ODB)
	WIRING_ODB=$(FINAL_ODB) TRUNK_DRIVERS='clk_trunk_* clk_tap_*' PIN_ACCESS_TRACKS=3 \
		WIRING_REPORT=$(CHECKS)/clock_wiring.rpt $(OPENROAD_CHECK) flow/clock_wiring.tcl

# Wiring check on a trunk with a narrow met3 segment, a met2 segment and a
# 10 um met2 run at a pin, which must fail, once with the trunk rule and the
# H-tree's names and once by the loads alone
WIRING_BAD := WIRING_DEF=tests/cases/clock_wiring_bad/bad.def WIRING_SDC=tests/cases/clock_wiring_bad/bad.sdc

clock-wiring-bad:
	mkdir -p $(CHECKS)/tests
	! $(WIRING_BAD) $(OPENROAD_CHECK) flow/clock_wiring.tcl > $(CHECKS)/tests/clock_wiring_bad_rule.log 2>&1
	! $(WIRING_BAD) TRUNK_RULE=none TRUNK_DRIVERS= $(OPENROAD_CHECK) flow/clock_wiring.tcl \
		> $(CHECKS)/tests/clock_wiring_bad_loads.log 2>&1
	grep "2 trunk (2 by loads)" $(CHECKS)/tests/clock_wiring_bad_loads.log
	for run in rule loads; do \
		grep "FAIL: trunk segment trunk0: 15.00 um on met3 at 0.300 um wide" $(CHECKS)/tests/clock_wiring_bad_$$run.log && \
		grep "FAIL: trunk segment trunk0: 20.24 um on met2" $(CHECKS)/tests/clock_wiring_bad_$$run.log && \
		grep "FAIL: trunk segment trunk0: 10.00 um on met2" $(CHECKS)/tests/clock_wiring_bad_$$run.log || exit 1; \
	done
	@echo "clock-wiring-bad: the check failed on all three segments, as it must"

# Utilization at the floorplan against 45%, and the final figure
check-utilization: $(FLOORPLAN_ODB) $(FINAL_ODB)
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) FINAL_ODB=$(FINAL_ODB) $(OPENROAD_CHECK) flow/check_utilization.tcl

# Utilization check on a floorplan without one SRAM, which must fail
check-utilization-bad: $(FLOORPLAN_ODB)
	mkdir -p $(CHECKS)/tests
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) BAD_ODB=$(CHECKS)/tests/utilization_bad.odb \
		$(OPENROAD_CHECK) tests/cases/utilization_bad/remove_sram.tcl
	! FLOORPLAN_ODB=$(CHECKS)/tests/utilization_bad.odb FINAL_ODB=$(FLOORPLAN_ODB) \
		$(OPENROAD_CHECK) flow/check_utilization.tcl > $(CHECKS)/tests/check_utilization_bad.log 2>&1
	grep "FAIL: floorplan .* outside 45.0" $(CHECKS)/tests/check_utilization_bad.log
	@echo "check-utilization-bad: the check failed on the floorplan figure, as it must"

# Control outputs known after reset, four-state simulation in Icarus
xcheck:
	python3 flow/xcheck.py --out $(CHECKS)/xcheck

# The same with frm_valid left out of its reset, which must fail
xcheck-bad:
	python3 tests/cases/xcheck_bad/unreset.py $(CHECKS)/xcheck_bad/src_frame_tx.sv
	! python3 flow/xcheck.py --out $(CHECKS)/xcheck_bad \
		--replace rtl/src_frame_tx.sv=$(CHECKS)/xcheck_bad/src_frame_tx.sv > $(CHECKS)/xcheck_bad/xcheck.log
	grep "xcheck: FAIL: frm_valid is x or z" $(CHECKS)/xcheck_bad/xcheck.log
	@echo "xcheck-bad: the check failed on the unreset frm_valid, as it must"

# Accumulator range check: the bench with acc_range_check (tb/acc_range.svh)
# bound into src_steer by tb/acc_range_bind.sv, built apart from the
# sign-off bench, which may not reach inside the block. Every run of the
# bench in design.json must pass and print its count of checks.
ACC_RANGE_WORK ?= $(CHECKS)/acc_range
ACC_RANGE_BAD_WORK ?= $(CHECKS)/acc_range_bad
ACC_RANGE_FILES := tb/sky130_fd_sc_hd__sdlclkp_2.sv $(RTL) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
	tb/biebrza_src_tb.sv tb/acc_range_bind.sv
ACC_RANGE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY --x-initial unique --x-assign unique -j 2 --top-module biebrza_src_tb -Itb -o bench
ACC_RANGE_PERIOD := 13.333

acc-range:
	rm -rf $(ACC_RANGE_WORK) && mkdir -p $(ACC_RANGE_WORK)
	$(ACC_RANGE_VERILATOR) --Mdir $(ACC_RANGE_WORK)/obj $(ACC_RANGE_FILES) > $(ACC_RANGE_WORK)/build.log 2>&1
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(ACC_RANGE_WORK)/runs.txt
	test -s $(ACC_RANGE_WORK)/runs.txt
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(ACC_RANGE_WORK)/run.$$name.log; \
		$(ACC_RANGE_WORK)/obj/bench +verilator+seed+1 $$args +period_ns=$(ACC_RANGE_PERIOD) > $$log 2>&1 \
			|| { echo "acc-range: $$name exited with $$?"; exit 1; }; \
		grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
			|| { echo "acc-range: $$name did not pass, see $$log"; exit 1; }; \
		line=$$(grep "^acc_range: [0-9]* checks, max integer part [0-9]*" $$log) \
			|| { echo "acc-range: $$name printed no count of checks"; exit 1; }; \
		echo "$$name: $$line"; \
	done < $(ACC_RANGE_WORK)/runs.txt
	@echo "acc-range: every run passed with the accumulator range checked"

# The same bench with the accumulator of stream 1 forced to 80.0 samples for
# one cycle, which must fail
acc-range-bad:
	rm -rf $(ACC_RANGE_BAD_WORK) && mkdir -p $(ACC_RANGE_BAD_WORK)
	$(ACC_RANGE_VERILATOR) --Mdir $(ACC_RANGE_BAD_WORK)/obj $(ACC_RANGE_FILES) \
		tests/cases/acc_range_bad/acc_range_force.sv > $(ACC_RANGE_BAD_WORK)/build.log 2>&1
	$(ACC_RANGE_BAD_WORK)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(ACC_RANGE_PERIOD) \
		> $(ACC_RANGE_BAD_WORK)/run.log 2>&1
	grep "^ERROR: acc_range: stream 1 accumulator integer part 80, not below 80 .* at [0-9.]* ns" \
		$(ACC_RANGE_BAD_WORK)/run.log
	grep -x "BENCH FAIL" $(ACC_RANGE_BAD_WORK)/run.log
	! grep -q "BENCH PASS" $(ACC_RANGE_BAD_WORK)/run.log
	@echo "acc-range-bad: the check failed on the forced accumulator, as it must"

# Accumulator step check: the bench with acc_step_check (tb/acc_step.svh)
# bound into src_steer by tb/acc_step_bind.sv. Every update of each
# accumulator must equal the step of the one-cycle path, modulo 80 samples,
# with the net step within 0.5 to 2.5 samples, or the reload to the target
# position plus the nominal step where the loop must reload.
ACC_STEP_WORK ?= $(CHECKS)/acc_step
ACC_STEP_BAD_WORK ?= $(CHECKS)/acc_step_bad
ACC_STEP_BENCH := tb/biebrza_src_tb.sv tb/acc_step_bind.sv

.PHONY: acc-step acc-step-bad

acc-step:
	rm -rf $(ACC_STEP_WORK) && mkdir -p $(ACC_STEP_WORK)
	@echo "acc-step: building the bench with the step checker"
	$(ACC_RANGE_VERILATOR) --Mdir $(ACC_STEP_WORK)/obj tb/sky130_fd_sc_hd__sdlclkp_2.sv $(RTL) \
		tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(ACC_STEP_BENCH) > $(ACC_STEP_WORK)/build.log 2>&1 \
		|| { tail -20 $(ACC_STEP_WORK)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(ACC_STEP_WORK)/runs.txt
	test -s $(ACC_STEP_WORK)/runs.txt
	total=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(ACC_STEP_WORK)/run.$$name.log; \
		$(ACC_STEP_WORK)/obj/bench +verilator+seed+1 $$args +period_ns=$(ACC_RANGE_PERIOD) > $$log 2>&1 \
			|| { echo "acc-step: $$name exited with $$?, see $$log"; exit 1; }; \
		grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
			|| { grep "^ERROR" $$log | head -5; echo "acc-step: $$name did not pass, see $$log"; exit 1; }; \
		line=$$(grep "^acc_step: [0-9]* steps, [0-9]* reloads" $$log) \
			|| { echo "acc-step: $$name printed no count of steps"; exit 1; }; \
		echo "$$name: $$line"; \
		total=$$((total + $$(echo "$$line" | sed 's/^acc_step: \([0-9]*\) steps.*/\1/'))); \
	done < $(ACC_STEP_WORK)/runs.txt; \
	test $$total -gt 0 || { echo "acc-step: no run checked a step"; exit 1; }; \
	echo "acc-step: every run passed, $$total steps checked in all"

# The same bench on a copy of src_steer whose wrapped sum is 2^-40 samples
# high, which must fail at the first wrap
acc-step-bad:
	rm -rf $(ACC_STEP_BAD_WORK) && mkdir -p $(ACC_STEP_BAD_WORK)
	python3 tests/cases/acc_step_bad/mutate_wrap.py $(ACC_STEP_BAD_WORK)/src_steer.sv
	$(ACC_RANGE_VERILATOR) --Mdir $(ACC_STEP_BAD_WORK)/obj tb/sky130_fd_sc_hd__sdlclkp_2.sv \
		$(filter-out rtl/src_steer.sv,$(RTL)) $(ACC_STEP_BAD_WORK)/src_steer.sv \
		tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(ACC_STEP_BENCH) > $(ACC_STEP_BAD_WORK)/build.log 2>&1 \
		|| { tail -20 $(ACC_STEP_BAD_WORK)/build.log; exit 1; }
	$(ACC_STEP_BAD_WORK)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(ACC_RANGE_PERIOD) \
		> $(ACC_STEP_BAD_WORK)/run.log 2>&1
	grep "^ERROR: acc_step: stream [0-2] wrap: 0x[0-9a-f]* + step 0x[0-9a-f]* gives 0x[0-9a-f]* .*, 0x[0-9a-f]* stored at [0-9.]* ns" \
		$(ACC_STEP_BAD_WORK)/run.log
	grep -x "BENCH FAIL" $(ACC_STEP_BAD_WORK)/run.log
	! grep -q "BENCH PASS" $(ACC_STEP_BAD_WORK)/run.log
	@echo "acc-step-bad: the check failed on the mutated wrap, as it must"

# Core reset crossing check: the bench with apb_crossing_check
# (tb/apb_crossing.svh) bound into src_apb by tb/apb_crossing_bind.sv. The
# core reset state that the APB slave reads may change only at an apb_pclk
# edge. The runs that reset the core alone must pass, and each must see that
# state fall.
APB_CROSSING_WORK ?= $(CHECKS)/apb_crossing
APB_CROSSING_BAD_WORK ?= $(CHECKS)/apb_crossing_bad
APB_CROSSING_BENCH := tb/biebrza_src_tb.sv tb/apb_crossing_bind.sv
APB_CROSSING_RUNS := test=core_reset test=reset_sweep test=both_resets,seed=1

.PHONY: apb-crossing apb-crossing-bad

apb-crossing:
	rm -rf $(APB_CROSSING_WORK) && mkdir -p $(APB_CROSSING_WORK)
	@echo "apb-crossing: building the bench with the crossing checker"
	$(ACC_RANGE_VERILATOR) --Mdir $(APB_CROSSING_WORK)/obj tb/sky130_fd_sc_hd__sdlclkp_2.sv $(RTL) \
		tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(APB_CROSSING_BENCH) > $(APB_CROSSING_WORK)/build.log 2>&1 \
		|| { tail -20 $(APB_CROSSING_WORK)/build.log; exit 1; }
	for name in $(APB_CROSSING_RUNS); do \
		args=$$(echo "+$$name" | sed 's/,/ +/g'); \
		log=$(APB_CROSSING_WORK)/run.$$name.log; \
		$(APB_CROSSING_WORK)/obj/bench +verilator+seed+1 $$args +period_ns=$(ACC_RANGE_PERIOD) > $$log 2>&1 \
			|| { echo "apb-crossing: $$name exited with $$?, see $$log"; exit 1; }; \
		grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
			|| { grep "^ERROR" $$log | head -5; echo "apb-crossing: $$name did not pass, see $$log"; exit 1; }; \
		line=$$(grep "^apb_crossing: [1-9][0-9]* falls" $$log) \
			|| { echo "apb-crossing: $$name saw no fall of the core reset state"; exit 1; }; \
		echo "$$name: $$line"; \
	done
	@echo "apb-crossing: every run passed with the core reset crossing checked"

# The same bench on a copy of the top whose APB slave reads the core reset
# state from a reset synchronizer, which falls with rst_n, and must fail
apb-crossing-bad:
	rm -rf $(APB_CROSSING_BAD_WORK) && mkdir -p $(APB_CROSSING_BAD_WORK)
	python3 tests/cases/apb_crossing_bad/unsync.py $(APB_CROSSING_BAD_WORK)/biebrza_src.sv
	$(ACC_RANGE_VERILATOR) --Mdir $(APB_CROSSING_BAD_WORK)/obj tb/sky130_fd_sc_hd__sdlclkp_2.sv \
		$(filter-out rtl/biebrza_src.sv,$(RTL)) $(APB_CROSSING_BAD_WORK)/biebrza_src.sv \
		tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(APB_CROSSING_BENCH) > $(APB_CROSSING_BAD_WORK)/build.log 2>&1 \
		|| { tail -20 $(APB_CROSSING_BAD_WORK)/build.log; exit 1; }
	$(APB_CROSSING_BAD_WORK)/obj/bench +verilator+seed+1 +test=core_reset +period_ns=$(ACC_RANGE_PERIOD) \
		> $(APB_CROSSING_BAD_WORK)/run.log 2>&1
	grep "^ERROR: apb_crossing: core reset state at the APB slave fell at [0-9.]* ns, [0-9.]* ns after the last apb_pclk edge" \
		$(APB_CROSSING_BAD_WORK)/run.log
	grep -x "BENCH FAIL" $(APB_CROSSING_BAD_WORK)/run.log
	! grep -q "BENCH PASS" $(APB_CROSSING_BAD_WORK)/run.log
	@echo "apb-crossing-bad: the check failed on the unsynchronized core reset state, as it must"

# Fault runs: four runs of the sign-off bench's top that sign-off's twelve
# have no room for, built here with BENCH_FAULTS defined and run apart from
# sign-off. Each must pass.
BENCH_FAULTS_WORK ?= $(CHECKS)/bench_faults
BENCH_FAULTS_RUNS := input_fault latency_cut flush_session engine_pairs

.PHONY: bench-faults

bench-faults:
	rm -rf $(BENCH_FAULTS_WORK) && mkdir -p $(BENCH_FAULTS_WORK)
	@echo "bench-faults: building the bench"
	$(ACC_RANGE_VERILATOR) +define+BENCH_FAULTS --Mdir $(BENCH_FAULTS_WORK)/obj tb/sky130_fd_sc_hd__sdlclkp_2.sv \
		$(RTL) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/biebrza_src_tb.sv > $(BENCH_FAULTS_WORK)/build.log 2>&1 \
		|| { tail -20 $(BENCH_FAULTS_WORK)/build.log; exit 1; }
	@failed=0; \
	for name in $(BENCH_FAULTS_RUNS); do \
		log=$(BENCH_FAULTS_WORK)/run.$$name.log; \
		echo "bench-faults: running $$name"; \
		start=$$(date +%s%N); \
		$(BENCH_FAULTS_WORK)/obj/bench +verilator+seed+1 +test=$$name +period_ns=$(ACC_RANGE_PERIOD) > $$log 2>&1; \
		status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
			echo "$$name: passed in $$((tenths / 10)).$$((tenths % 10)) s"; \
		else \
			grep "^ERROR" $$log | head -5; \
			echo "$$name: FAILED with exit status $$status in $$((tenths / 10)).$$((tenths % 10)) s, see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-faults: $$failed of $(words $(BENCH_FAULTS_RUNS)) runs failed"; exit 1; fi; \
	echo "bench-faults: every run passed"

# The grade in every timing run of the whole sign-off, read from its files,
# and its table for the release record
GRADE_RUNS ?= build/signoff_full

check-grade-runs:
	python3 flow/check_grade_runs.py $(GRADE_RUNS) --table $(CHECKS)/grade_runs.rst

check-grade-runs-bad:
	mkdir -p $(CHECKS)/tests
	! python3 flow/check_grade_runs.py tests/cases/grade_runs_bad --table $(CHECKS)/tests/grade_runs_bad.rst \
		> $(CHECKS)/tests/check_grade_runs_bad.log
	grep "FAIL: func ss_100C_1v60: derate design cell_delay late is 1.050, 1.113 expected" $(CHECKS)/tests/check_grade_runs_bad.log
	grep "FAIL: shift ss_100C_1v60: clock-path transition limit of clk none" $(CHECKS)/tests/check_grade_runs_bad.log
	grep "FAIL: shift ff_n40C_1v95: no timing run" $(CHECKS)/tests/check_grade_runs_bad.log
	grep -m1 -A2 -e "- ss_100C_1v60" $(CHECKS)/tests/grade_runs_bad.rst | tail -1 | grep -x "     - 1.050"
	@echo "check-grade-runs-bad: the check failed on the missing grade, as it must"

# Whole sign-off: every stage to GDS, the project's checks of the routed
# design, and signoff in both modes at every corner. Stage and check times
# go to build/signoff_times.txt.
SIGNOFF_CORES ?= $(NUM_CORES)

signoff-sources: $(RESULTS)/6_final.gds
	POWER_SOURCES_OUT=signoff/power_sources.toml SOURCES_ODB=$(FINAL_ODB) \
		$(OPENROAD_CHECK) flow/power_sources.tcl

signoff: $(RESULTS)/6_final.gds
	@date +"start %s" > build/signoff_times.txt
	$(MAKE) signoff-sources
	-$(MAKE) -k check-clock clock-wiring check-utilization xcheck > build/signoff_own_checks.log 2>&1; \
		echo "own checks exit $$?" >> build/signoff_times.txt
	-$(MAKE) scan-sim SCAN_ODB=$(FINAL_ODB) SCAN_WORK=build/scan_sim_final > build/signoff_scan.log 2>&1; \
		echo "scan simulation exit $$?" >> build/signoff_times.txt
	-signoff run signoff/biebrza_src.toml -j $(SIGNOFF_CORES) --record --out build/signoff_full > build/signoff_full.log 2>&1; \
		echo "signoff exit $$?" >> build/signoff_times.txt
	-$(MAKE) check-grade-runs > build/signoff_grade.log 2>&1; \
		echo "grade check exit $$?" >> build/signoff_times.txt
	@date +"end %s" >> build/signoff_times.txt
	tail -3 build/signoff_full.log
	grep -h "PASSED\|FAILED" build/signoff_own_checks.log build/signoff_scan.log
	! grep -q "exit [1-9]" build/signoff_times.txt

# Hand-off views of a routed database: GDS, abstract LEF, netlist, SPEF and a
# timing model for each corner, the SDC of each mode and the pin order. The
# GDS and netlist are taken from beside the database (flow/handoff.tcl).
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RUN := HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

handoff: $(basename $(HANDOFF_ODB)).gds $(KIT)/SOURCES
	$(HANDOFF_RUN) openroad -no_splash -exit -threads 4 flow/handoff.tcl

# Hand-off views against the block: model arcs against the block's timing
# at each corner, LEF pins against the RTL and the pin plan, and both views
# read into OpenROAD (flow/handoff_check.tcl)
handoff-check:
	$(HANDOFF_RUN) openroad -no_splash -exit -threads 4 flow/handoff_check.tcl

# The same on a slow-corner model written without the grade's derate, which
# must fail
HANDOFF_BAD := build/handoff_bad

handoff-check-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_DIR)/biebrza_src_model_common.sdc $(HANDOFF_DIR)/biebrza_src_model_func.sdc $(HANDOFF_BAD)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_WORK=$(HANDOFF_BAD) \
		HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SPEF=$(HANDOFF_DIR)/biebrza_src_ss_100C_1v60.spef \
		HANDOFF_MODEL_TCL=tests/cases/handoff_bad/no_grade.tcl \
		openroad -no_splash -exit -threads 4 flow/handoff.tcl > $(HANDOFF_BAD)/model.log 2>&1 \
		|| { cat $(HANDOFF_BAD)/model.log; exit 1; }
	grep "^handoff: ss_100C_1v60: sourcing tests/cases/handoff_bad/no_grade.tcl" $(HANDOFF_BAD)/model.log
	! $(HANDOFF_RUN) HANDOFF_MODELS=$(HANDOFF_BAD) CHECK_CORNERS=ss_100C_1v60 CHECK_WORK=$(HANDOFF_BAD)/check \
		openroad -no_splash -exit -threads 4 flow/handoff_check.tcl > $(HANDOFF_BAD)/check.log 2>&1
	grep "FAIL: ss_100C_1v60: clk to frm_valid late rise: model" $(HANDOFF_BAD)/check.log
	grep "FAIL: ss_100C_1v60: setup of smp0_data\[0\] rise: model" $(HANDOFF_BAD)/check.log
	@echo "handoff-check-bad: the check failed on the model without the grade, as it must"

# Sign-off's early checks on the placed database
early: $(RESULTS)/3_place.odb
	signoff run signoff/biebrza_src.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out build/signoff_early

clean-flow:
	rm -rf $(FLOW_WORK)
