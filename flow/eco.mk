# ECO on the routed database
#
# flow/eco_route.tcl repairs transition, capacitance and setup on
# 5_route.odb with parasitics extracted at each corner and removes the
# wiring (repair phase); flow/trunk_route.tcl routes the clock trunk alone
# on met3 and met4; flow/eco_route.tcl then routes the whole block around
# it on its guides, extracts the routed result in the same session, repairs
# and routes once more, and writes 5_4_eco.odb, which the final stage takes
# (route phase).
# Each corner is extracted by OpenRCX with the kit's rules for it (max at
# ss_100C_1v60, nominal at tt_025C_1v80, min at ff_n40C_1v95), which are the
# rules that sign-off extracts with; the platform's own rules give one
# corner only. The routed result is extracted again and measured with
# flow/slew_causes.tcl.

ECO_WORK := build/eco
ECO_ODB := $(RESULTS)/5_4_eco.odb
ECO_HOOKS := flow/eco_route.tcl flow/clock_trim.tcl flow/trunk_segments.tcl flow/trunk_route.tcl flow/trunk_hold.tcl flow/eco_extract.tcl flow/eco_report.tcl flow/slew_causes.tcl flow/eco_gate.py flow/padding.tcl
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min

# Extract a database ($1) at each corner into a folder ($2)
define eco_extract
	mkdir -p $(2)
	for pair in $(ECO_CORNERS); do \
		corner=$${pair%%:*}; \
		echo "eco: extracting $$corner of $(notdir $(1))"; \
		EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2)/$$corner.spef \
		EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$${pair##*:}.calibre \
			openroad -no_splash -exit -threads $(NUM_CORES) flow/eco_extract.tcl > $(2)/$$corner.log 2>&1 \
			|| { echo "eco: extraction of $$corner failed, see $(2)/$$corner.log"; exit 1; }; \
	done
endef

ECO_RUN := $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	ECO_SPEF_DIR=$(CURDIR)/$(ECO_WORK)/before ECO_ROUTED_DIR=$(CURDIR)/$(ECO_WORK)/routed \
	ECO_RULES_DIR=$(RCX_RULES_DIR)

# Metal fill of the final stage, on the ECO's database
ECO_FILL := $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=6_1_fill

$(STAMPS)/eco.sum: FORCE
	@$(STAMP) $@ $(ECO_HOOKS)

eco: $(ECO_ODB)

$(ECO_ODB): $(RESULTS)/5_route.odb $(STAMPS)/eco.sum
	$(call eco_extract,$(RESULTS)/5_route.odb,$(ECO_WORK)/before)
	$(ECO_RUN) ECO_PHASE=repair RUN_LOG_NAME_STEM=5_4_eco_repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_4_eco_trunk \
		TRUNK_IN=5_4_eco_repaired.odb TRUNK_OUT=5_4_eco_trunk.odb
	$(ECO_RUN) ECO_PHASE=route RUN_LOG_NAME_STEM=5_4_eco
	python3 flow/eco_gate.py --log $(FLOW_WORK)/logs/sky130hd/biebrza_src/base/5_4_eco.log \
		--drc $(FLOW_WORK)/reports/sky130hd/biebrza_src/base/5_4_eco_drc.rpt \
		--antennas $(FLOW_WORK)/reports/sky130hd/biebrza_src/base/5_4_eco_antennas.log
	$(call eco_extract,$@,$(ECO_WORK)/after)
	CAUSES_ODB=$@ CAUSES_SPEF_DIR=$(ECO_WORK)/after CAUSES_LABEL=after CAUSES_NETS=$(ECO_WORK)/after_nets.tsv \
		KIT_DIR=$(KIT) openroad -no_splash -exit -threads $(NUM_CORES) flow/slew_causes.tcl > $(ECO_WORK)/after.log 2>&1
	grep "FLW-070[1-5]" $(ECO_WORK)/after.log

# The gate on a route with violations left, which must fail
eco-bad:
	mkdir -p $(ECO_WORK)
	! python3 flow/eco_gate.py --log tests/cases/eco_bad/stage_messages.txt --drc tests/cases/eco_bad/drc.rpt \
		--antennas tests/cases/eco_bad/antennas.rpt > $(ECO_WORK)/eco_bad.log
	grep "eco_gate: FAIL: 2 router violations (stage count)" $(ECO_WORK)/eco_bad.log
	grep "eco_gate: FAIL: 3 trunk-rule nets with a one-point segment (stage count)" $(ECO_WORK)/eco_bad.log
	grep "eco_gate: FAIL: 2 router violations in tests/cases/eco_bad/drc.rpt" $(ECO_WORK)/eco_bad.log
	grep "eco_gate: FAIL: 1 nets with antenna violations .*, first u_regs/net16428" $(ECO_WORK)/eco_bad.log
	@echo "eco-bad: the gate failed on the violations left, as it must"

.PHONY: eco eco-bad
