DESIGN := doeskin_ipf
BUILD_DIR := build
PYTHON := python3

.PHONY: all
all: synth

.DELETE_ON_ERROR:

# DESIGN FILES
RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/doeskin_ipf_func.sdc
SDC_SHIFT := constraints/doeskin_ipf_shift.sdc
CLOCK_PORTS := clk reg_clk
RESET_PORTS := rst_n reg_rst_n
SCAN_ENABLE_PORT := scan_en

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# LVT is the main flavour and the only one for flops, latches and clock gates. SLVT adds logic cells only.
VT_MAIN := LVT
VT_FAST := SLVT
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_MAIN)_$(1)_nldm_220123.lib \
	$(foreach vt,$(VT_MAIN) $(VT_FAST),\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

# The specification allows SLVT on at most 35% of the cells. Flops and clock gates are LVT, and every flop
# has a scan twin among the SDFH cells.
VT_FAST_MOST_PCT := 35
FORBIDDEN_CELLS := DFFHQx4* DFFLQ* DFFASRHQN* SDF* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL *_ASAP7_75t_R

# Stage inputs are hashed, and a stage's stamp changes only when their content does.
content_stamp = $(PYTHON) scripts/content_stamp.py --text '$(strip $(3))' $(1) $(2)

.PHONY: FORCE
FORCE:

# MACROS
DESIGN_MACROS := fakeram_256x64 fakeram7_128x64
WITHDRAWN_MACROS := fakeram_256x128
MACRO_DIR := $(BUILD_DIR)/macros
MACRO_LIST := $(MACRO_DIR)/macros.tsv

# The list is rewritten only when it changes, so reading it on every call redoes nothing downstream.
$(MACRO_LIST) $(MACRO_DIR)/macros.mk $(MACRO_DIR)/kit_macros.tsv &: FORCE
	@$(PYTHON) scripts/macro_list.py --platform $(PLATFORM_DIR) --withdrawn $(WITHDRAWN_MACROS) \
		--use $(DESIGN_MACROS) --out $(MACRO_DIR)

-include $(MACRO_DIR)/macros.mk

.PHONY: macros
macros: $(MACRO_LIST)

CHECK_MACROS = $(PYTHON) scripts/check_macros.py $(addprefix --withdrawn ,$(WITHDRAWN_MACROS))

include tools/tools.mk

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) $(MACRO_LIST) $(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) \
	$(SYNTH_TOOL_FILES) scripts/netlist_summary.py

$(SYNTH_DIR)/inputs.sha256: $(MACRO_LIST) FORCE
	@$(call content_stamp,$@,$(SYNTH_INPUTS),DESIGN=$(DESIGN) RESET_PORTS=$(RESET_PORTS) SYNTH_AIM=$(SYNTH_AIM))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(CHECK_MACROS) $@
	$(PYTHON) scripts/netlist_summary.py $@ --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
		$(addprefix --macro ,$(MACRO_NAMES)) $(addprefix --forbid ,$(FORBIDDEN_CELLS)) \
		--most $(VT_FAST):$(VT_FAST_MOST_PCT) > $(SYNTH_DIR)/summary.txt || { cat $(SYNTH_DIR)/summary.txt; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_RESULT := $(EQUIV_DIR)/proved.txt
EQUIV_INPUTS = $(SYNTH_NETLIST) $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) $(EQUIV_TOOL_FILES)

$(EQUIV_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(call content_stamp,$@,$(EQUIV_INPUTS),DESIGN=$(DESIGN) CLOCK_PORTS=$(CLOCK_PORTS) SCAN_ENABLE_PORT=$(SCAN_ENABLE_PORT))

$(EQUIV_RESULT): $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV_PREPARE)
	$(EQUIV_RUN)
	cp $(EQUIV_DIR)/run.log $@

.PHONY: equiv
equiv: $(EQUIV_RESULT)

# The last netlist of the layout is proved as it stands, with the scan flops, clock tree and repair buffers.
# scan_out carries the chains there but is tied low in the RTL, so it is left out of both designs.
EQUIV_FINAL_DIR := $(BUILD_DIR)/equiv-final
EQUIV_FINAL_RESULT := $(EQUIV_FINAL_DIR)/proved.txt
EQUIV_FINAL_PORTS_LEFT_OUT := scan_out
EQUIV_FINAL_INPUTS = $(FINAL_NETLIST) $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) $(EQUIV_TOOL_FILES)
EQUIV_FINAL_SETTINGS = DESIGN=$(DESIGN) CLOCK_PORTS=$(CLOCK_PORTS) SCAN_ENABLE_PORT=$(SCAN_ENABLE_PORT) \
	LEFT_OUT=$(EQUIV_FINAL_PORTS_LEFT_OUT)

$(EQUIV_FINAL_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(EQUIV_FINAL_INPUTS),$(EQUIV_FINAL_SETTINGS))

$(EQUIV_FINAL_RESULT): $(EQUIV_FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call equiv_prepare,$(EQUIV_FINAL_DIR),$(FINAL_NETLIST),$(EQUIV_FINAL_PORTS_LEFT_OUT))
	$(call equiv_run,$(EQUIV_FINAL_DIR),0)
	cp $(EQUIV_FINAL_DIR)/run.log $@

.PHONY: equiv-final
equiv-final: $(EQUIV_FINAL_RESULT)

# WITHDRAWN MACRO CHECK
# CHECK_FILES takes the layout's DEF and GDS files as well.
CHECK_FILES = $(SYNTH_NETLIST)

.PHONY: check-macros
check-macros: $(CHECK_FILES)
	$(CHECK_MACROS) $(CHECK_FILES)

# The case holds one instance of the withdrawn macro, so the check must fail on it.
.PHONY: test-check-macros
test-check-macros:
	@if $(CHECK_MACROS) tests/cases/withdrawn_macro.v; then \
		echo "FAIL: the withdrawn macro in tests/cases/withdrawn_macro.v was not found"; exit 1; \
	else \
		echo "PASS: the check refuses tests/cases/withdrawn_macro.v"; \
	fi

.PHONY: clean-synth
clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(MACRO_DIR)

# LAYOUT
include flow/layout.mk
include flow/part_1200mhz.mk

HANDOFF_FINAL := $(FINAL)
include flow/handoff.mk
include tests/checks.mk

# SIGN-OFF
# The whole run from committed files: layout to GDS, the sign-off command, then the project's own checks.
# Every own check runs even when an earlier one fails, and the target fails if any did.
OWN_CHECKS := layout-check check-routed check-vt check-cell-budget check-reset-x check-reset-x-layout check-scan-shift \
	equiv-final test-layout-check test-check-vt-fails test-reset-x-fails test-scan-shift-fails test-check-macros \
	test-check-routed-fails test-equiv-final-fails check-memory-map test-check-memory-map-fails

.PHONY: signoff own-checks
# SIGNOFF_FLAGS takes --record on the run whose figures runs/signoff.csv keeps. SIGNOFF_JOBS sets the
# checks that sign-off runs at once, which changes no verdict or figure.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

# The 1.2 GHz part (flow/part_1200mhz.mk) has its own configuration and checks, run after the block's.
signoff: layout part-1200mhz
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	signoff run signoff/$(DESIGN)_1200mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks part-1200mhz-checks || status=1; exit $$status

own-checks: $(OWN_CHECKS)
