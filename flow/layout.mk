# LAYOUT
# Each stage reads the database of the stage before it and writes its own in
# LAYOUT_DIR. PNR_RUN (tools/tools.mk) runs one Tcl script in the router.
LAYOUT_DIR := $(BUILD_DIR)/layout
# The ECO stage is the last one. Sign-off, the own checks and the hand-off read its outputs.
FINAL_STAGE := 7_eco
FINAL := $(LAYOUT_DIR)/$(FINAL_STAGE)
LAYOUT_THREADS := 4
OPENROAD ?= openroad
KLAYOUT ?= klayout

# A part that shares the block's flow keeps the settings in which it differs in a folder of its own,
# read after the block's at each stage.
PART_SETTINGS ?=
part_settings = $(if $(PART_SETTINGS),$(wildcard $(addprefix $(PART_SETTINGS)/,$(1))))

LAYOUT_HOOKS ?= $(wildcard tools/layout_hooks.tcl)
LAYOUT_ENV = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SDC_FUNC=$(abspath $(SDC_FUNC)) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) \
	FINAL_STAGE=$(FINAL_STAGE)$(if $(PART_SETTINGS), PART_SETTINGS=$(abspath $(PART_SETTINGS)))
LAYOUT_COMMON := flow/setup.tcl flow/settings/kit.tcl $(SDC_FUNC)

define layout_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk names the router's command"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# STAGE STAMPS
# Make compares dates, so each stage reads a stamp that changes only when the content of its inputs
# does. A rebuilt stage whose database comes out the same leaves the stages after it alone.
LAYOUT_SETTINGS := THREADS=$(LAYOUT_THREADS) FINAL_STAGE=$(FINAL_STAGE)
LAYOUT_TOOL_FILES := $(LAYOUT_COMMON) $(filter-out $(SYNTH_SCRIPT),$(SYNTH_TOOL_FILES))

# $(call layout_stamp,STAMP,INPUTS) writes the stamp of one stage, once its database inputs exist.
define layout_stamp
$(1): $(filter $(LAYOUT_DIR)/% $(BUILD_DIR)/%,$(2)) FORCE
	@$$(call content_stamp,$$@,$(2) $(call part_settings,$(notdir $(filter flow/settings/%,$(2)))) $(LAYOUT_TOOL_FILES),$(LAYOUT_SETTINGS))
endef

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl flow/scan.tcl flow/settings/scan.tcl
PDN_INPUTS := $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl flow/settings/pdn.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/settings/place.tcl flow/scan.tcl flow/settings/scan.tcl
CTS_INPUTS := $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/scan_chains_place.tsv flow/cts.tcl flow/settings/cts.tcl \
	flow/scan.tcl flow/settings/scan.tcl $(LAYOUT_HOOKS)
ROUTE_INPUTS := $(LAYOUT_DIR)/4_cts.odb flow/route.tcl flow/settings/route.tcl
FINAL_INPUTS := $(LAYOUT_DIR)/5_route.odb flow/final.tcl flow/settings/final.tcl
ECO_INPUTS := $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef flow/eco.tcl flow/eco_hold.tcl \
	flow/settings/eco.tcl $(LAYOUT_HOOKS)

$(eval $(call layout_stamp,$(LAYOUT_DIR)/1_floorplan.sha256,$(FLOORPLAN_INPUTS)))
$(eval $(call layout_stamp,$(LAYOUT_DIR)/2_pdn.sha256,$(PDN_INPUTS)))
$(eval $(call layout_stamp,$(LAYOUT_DIR)/3_place.sha256,$(PLACE_INPUTS)))
$(eval $(call layout_stamp,$(LAYOUT_DIR)/4_cts.sha256,$(CTS_INPUTS)))
$(eval $(call layout_stamp,$(LAYOUT_DIR)/5_route.sha256,$(ROUTE_INPUTS)))
$(eval $(call layout_stamp,$(LAYOUT_DIR)/6_final.sha256,$(FINAL_INPUTS)))
$(eval $(call layout_stamp,$(LAYOUT_DIR)/7_eco.sha256,$(ECO_INPUTS)))

# STAGES
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/scan_chains_place.tsv &: $(LAYOUT_DIR)/3_place.sha256
	$(call layout_stage,place)
	$(CHECK_MACROS) $(LAYOUT_DIR)/3_place.def

# The clock tree stage walks the chains again by clock group and writes the
# chain list that the scan checks read.
$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/scan_chains.tsv &: $(LAYOUT_DIR)/4_cts.sha256
	$(call layout_stage,cts)

# The route stage stops before detailed routing where global routing leaves
# overflow, and then writes no database.
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha256
	$(call layout_stage,route)

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef &: \
		$(LAYOUT_DIR)/6_final.sha256
	$(call layout_stage,final)
	$(CHECK_MACROS) $(LAYOUT_DIR)/6_final.def

# GDS
# The kit's cell GDS replace the LEF views; the SRAM abstracts have no GDS.
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(FINAL).gds: $(FINAL).def flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(abspath $<) -rd out_file=$(abspath $@) \
		-rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd gds_files="$(KIT_GDS)" -rd abstract_cells="$(DESIGN_MACROS)" > $(LAYOUT_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	$(CHECK_MACROS) $@

# ECO
# Edits on the routed database, with the nets that they touch routed again.
$(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/7_eco.v $(LAYOUT_DIR)/7_eco.spef &: $(LAYOUT_DIR)/7_eco.sha256
	$(call layout_stage,eco)
	$(CHECK_MACROS) $(LAYOUT_DIR)/7_eco.def

CHECK_FILES += $(wildcard $(LAYOUT_DIR)/3_place.def $(FINAL).def $(FINAL).gds)

.PHONY: floorplan pdn place cts route final gds eco layout
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb layout-picture
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/6_final.odb
eco: $(LAYOUT_DIR)/7_eco.odb
gds: $(FINAL).gds
layout: gds

# PICTURE
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The routed picture is small, for the README and the run records.
$(FINAL).png: $(FINAL).def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_HEIGHT=800 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/picture_final.log; exit 1; }

.PHONY: layout-picture
layout-picture: $(LAYOUT_DIR)/3_place.png $(FINAL).png

# PATH GROUPS
# Failing endpoints, total negative slack and the worst path of each group of paths, on the placed and
# the last database.
PATH_GROUP_STAGES := 3_place $(FINAL_STAGE)

$(LAYOUT_DIR)/reports/groups_%.rpt: $(LAYOUT_DIR)/%.odb flow/report_groups.tcl
	$(LAYOUT_ENV) GROUPS_STAGE=$* $(PNR_RUN) flow/report_groups.tcl > $(LAYOUT_DIR)/groups_$*.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/groups_$*.log; exit 1; }
	@cat $@

.PHONY: path-groups
path-groups: $(foreach stage,$(PATH_GROUP_STAGES),$(LAYOUT_DIR)/reports/groups_$(stage).rpt)

# FLOORPLAN AND SCAN CHECK
# The check holds the placed design and the flow's settings to the floorplan
# and scan targets, and each case must make it fail. The cases run without the
# pending list, so that no row can cover their fault.
LAYOUT_CHECK = $(LAYOUT_ENV) $(PNR_RUN) flow/check_layout.tcl

.PHONY: layout-check test-layout-check
layout-check: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/scan_chains_place.tsv $(LAYOUT_DIR)/scan_chains.tsv flow/check_layout.tcl
	$(LAYOUT_CHECK)

LAYOUT_CHECK_CASES := tests/cases/register_pins_north.tcl tests/cases/frozen_utilization_low.tcl

test-layout-check: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/scan_chains_place.tsv $(LAYOUT_DIR)/scan_chains.tsv flow/check_layout.tcl \
		$(LAYOUT_CHECK_CASES)
	@for case in $(LAYOUT_CHECK_CASES); do \
		if CHECK_OVERRIDE=$(abspath .)/$$case PENDING_FILE=/dev/null $(LAYOUT_CHECK) > $(LAYOUT_DIR)/check_case.log 2>&1; then \
			echo "FAIL: the layout check passed $$case"; exit 1; \
		fi; \
		grep "CHECK FAILED" $(LAYOUT_DIR)/check_case.log; \
		echo "PASS: the layout check refuses $$case"; \
	done

# ROUTED CHECK
# The routed design in two sessions of the router: the functional SDC with the
# placement, supply, wire and router checks, then the shift SDC and the sum of
# both. Items that signoff/pending lists are open rather than failed.
CHECK_ROUTED_DIR := $(LAYOUT_DIR)/check_routed
CHECK_ROUTED_CASE := tests/cases/output_delay_unknown_port.tcl
CHECK_ROUTED_INPUTS := $(FINAL).odb $(LAYOUT_DIR)/5_route.odb flow/check_routed.tcl $(SDC_FUNC) $(SDC_SHIFT)

# $(call check_routed,DIR,CASE,PENDING) succeeds only when the check passes.
check_routed = rm -rf $(1) && mkdir -p $(1) \
	&& export $(LAYOUT_ENV) SDC_SHIFT=$(abspath $(SDC_SHIFT)) CHECK_DIR=$(abspath $(1)) \
		CHECK_CASE=$(abspath $(2)) PENDING_FILE=$(abspath $(3)) \
	&& { CHECK_MODE=func $(PNR_RUN) flow/check_routed.tcl > $(1)/func.log 2>&1; \
		CHECK_MODE=shift $(PNR_RUN) flow/check_routed.tcl > $(1)/shift.log 2>&1; }

# $(call check_routed_report,DIR) prints the items and the verdict.
check_routed_report = cat $(1)/items.txt 2>/dev/null; \
	grep -h "^CHECK " $(1)/shift.log 2>/dev/null || tail -n 20 $(1)/shift.log

.PHONY: check-routed test-check-routed-fails
check-routed: $(CHECK_ROUTED_INPUTS)
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk names the router's command"; exit 1; }
	@start=$$(date +%s); \
	if $(call check_routed,$(CHECK_ROUTED_DIR),,signoff/pending); then status=0; else status=1; fi; \
	$(call check_routed_report,$(CHECK_ROUTED_DIR)); \
	echo "check-routed: $$(( $$(date +%s) - start )) s, logs in $(CHECK_ROUTED_DIR)"; exit $$status

# The check sources the case just after the SDC in both sessions. It runs
# without the pending list, so that no row can cover its fault.
test-check-routed-fails: $(CHECK_ROUTED_INPUTS) $(CHECK_ROUTED_CASE)
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk names the router's command"; exit 1; }
	@start=$$(date +%s); \
	if $(call check_routed,$(CHECK_ROUTED_DIR)_case,$(CHECK_ROUTED_CASE),/dev/null); then \
		$(call check_routed_report,$(CHECK_ROUTED_DIR)_case); \
		echo "FAIL: the routed check passes $(CHECK_ROUTED_CASE)"; exit 1; \
	elif grep -q "^FAIL  $(DESIGN):constrained:func.sdc .*l2_req_vaild" $(CHECK_ROUTED_DIR)_case/items.txt; then \
		grep -h "^FAIL" $(CHECK_ROUTED_DIR)_case/items.txt; grep -h "^CHECK " $(CHECK_ROUTED_DIR)_case/shift.log; \
		echo "PASS: the routed check refuses $(CHECK_ROUTED_CASE), $$(( $$(date +%s) - start )) s"; \
	else \
		$(call check_routed_report,$(CHECK_ROUTED_DIR)_case); \
		echo "FAIL: the routed check fails on $(CHECK_ROUTED_CASE), but not on its unmatched port"; exit 1; \
	fi

.PHONY: clean-layout
clean-layout:
	rm -rf $(LAYOUT_DIR)
