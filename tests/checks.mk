include tools/sim.mk

CHECKS_DIR := $(BUILD_DIR)/checks
SIM_SEED := 1

# The layout is not rerun for these checks. They read its stitched netlist and chain list as they
# stand, and either can be named on the command line.
STITCHED_NETLIST ?= $(FINAL).v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv

# CELL MODELS
# The kit has Verilog models for its RVT cells only, so the LVT and SLVT models are written from the
# Liberty functions, and taps, fillers and decaps get empty modules from the LEF. The RTL keeps the
# testbench's own model of the clock gate.
KIT_MODEL_LIBS = $(SLOW_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_FAST)_SS_nldm_220123.lib
KIT_MODELS := $(CHECKS_DIR)/models/kit_cells.v
MACRO_MODELS := $(addprefix tb/models/,$(addsuffix .v,$(DESIGN_MACROS)))
RTL_MODELS := $(sort $(wildcard tb/models/*.v))

$(KIT_MODELS): tests/liberty_models.py $(KIT_MODEL_LIBS) $(CELL_LEFS)
	@mkdir -p $(@D)
	$(PYTHON) tests/liberty_models.py --out $@ $(addprefix --lef ,$(CELL_LEFS)) $(KIT_MODEL_LIBS) > $(@D)/models.log 2>&1 \
		|| { cat $(@D)/models.log; exit 1; }

# RESET CHECK
RESET_BENCH := tests/doeskin_ipf_reset_tb.sv
RESET_TOP := doeskin_ipf_reset_tb
RESET_CASE := tests/cases/reset_missing_valid_reset.patch
RESET_BAD_DIR := $(CHECKS_DIR)/reset_bad

# $(call reset_run,DIR,SOURCES) is a shell command that succeeds only when the check passes. A run
# counts only with its closing PASS line, so a simulation that stops early fails.
reset_run = rm -rf $(1) && mkdir -p $(1) \
	&& printf '%s\n' $(abspath $(2) $(RESET_BENCH)) > $(1)/files.f \
	&& $(call sim_run,$(1)/files.f,$(RESET_TOP),$(SIM_SEED),$(1)/sim.log) \
	&& grep -q "RESET CHECK PASS" $(1)/sim.log

# $(call reset_check,DIR,SOURCES,WHAT)
define reset_check
@start=$$(date +%s%N); \
if $(call reset_run,$(1),$(2)); then \
	grep -h "samples from" $(1)/sim.log; \
	echo "PASS: reset check on $(3), $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
else \
	grep -h -i -m 10 "error" $(1)/sim.log 2>/dev/null; \
	echo "FAIL: reset check on $(3), see $(1)/sim.log"; exit 1; \
fi
endef

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-synth check-reset-x-layout test-reset-x-fails
check-reset-x: check-reset-x-rtl check-reset-x-synth

check-reset-x-rtl:
	@test -n "$(RTL_FILES)" || { echo "FAIL: reset check on the RTL, no files in rtl/"; exit 1; }
	$(call reset_check,$(CHECKS_DIR)/reset_rtl,$(RTL_FILES) $(RTL_MODELS),the RTL)

check-reset-x-synth: $(SYNTH_NETLIST) $(KIT_MODELS)
	$(call reset_check,$(CHECKS_DIR)/reset_synth,$(KIT_MODELS) $(MACRO_MODELS) $(SYNTH_NETLIST),$(SYNTH_NETLIST))

# The stitched netlist is checked as it stands, like the scan check below.
check-reset-x-layout: $(KIT_MODELS)
	$(call reset_check,$(CHECKS_DIR)/reset_layout,$(KIT_MODELS) $(MACRO_MODELS) $(STITCHED_NETLIST),$(STITCHED_NETLIST))

# The case removes the reset of the L2 request valid flops, which must show as unknown.
test-reset-x-fails:
	@rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR) && cp -r rtl $(RESET_BAD_DIR)/rtl
	@patch -s -p1 -d $(RESET_BAD_DIR) --no-backup-if-mismatch < $(RESET_CASE) \
		|| { echo "FAIL: $(RESET_CASE) does not apply to rtl/"; exit 1; }
	@if $(call reset_run,$(RESET_BAD_DIR)/run,$(addprefix $(RESET_BAD_DIR)/,$(RTL_FILES)) $(RTL_MODELS)); then \
		echo "FAIL: the reset check passes the RTL broken by $(RESET_CASE)"; exit 1; \
	elif grep -q "l2_req_valid is [01]*[xz]" $(RESET_BAD_DIR)/run/sim.log; then \
		grep -h -m 1 "^ERROR" $(RESET_BAD_DIR)/run/sim.log; \
		echo "PASS: the reset check refuses the RTL broken by $(RESET_CASE)"; \
	else \
		grep -h -i -m 10 "error" $(RESET_BAD_DIR)/run/sim.log 2>/dev/null; \
		echo "FAIL: the run on $(RESET_CASE) failed, but not on l2_req_valid, see $(RESET_BAD_DIR)/run/sim.log"; exit 1; \
	fi

# SCAN SHIFT CHECK
SCAN_TOP := doeskin_ipf_scan_tb
SCAN_SWAP_CASE := tests/cases/scan_chain_swap.awk
SCAN_CUT_CASE := tests/cases/scan_link_cut.awk
SCAN_CASE_DIR := $(CHECKS_DIR)/scan_cases

# $(call scan_run,DIR,NETLIST,CHAINS) is a shell command that succeeds only when every chain shifts.
scan_run = rm -rf $(1) && mkdir -p $(1) \
	&& $(PYTHON) tests/scan_bench.py --chains $(3) --netlist $(2) --out $(1)/$(SCAN_TOP).sv > $(1)/chains.txt 2>&1 \
	&& printf '%s\n' $(abspath $(KIT_MODELS) $(MACRO_MODELS) $(2) $(1)/$(SCAN_TOP).sv) > $(1)/files.f \
	&& $(call sim_run,$(1)/files.f,$(SCAN_TOP),$(SIM_SEED),$(1)/sim.log) \
	&& grep -q "SCAN CHECK PASS" $(1)/sim.log

# $(call scan_refused,DIR,NETLIST,CHAINS,CASE,PATTERN) passes when the check fails on the case with a
# fault that matches the pattern.
define scan_refused
@if $(call scan_run,$(1),$(2),$(3)); then \
	echo "FAIL: the scan check passes the case $(4)"; exit 1; \
elif grep -q "$(5)" $(1)/sim.log 2>/dev/null; then \
	grep -h -m 1 "$(5)" $(1)/sim.log; \
	echo "PASS: the scan check refuses the case $(4)"; \
else \
	grep -h "^error" $(1)/chains.txt 2>/dev/null; grep -h -i -m 10 "error" $(1)/sim.log 2>/dev/null; \
	echo "FAIL: the run on $(4) failed for another reason, see $(1)"; exit 1; \
fi
endef

.PHONY: check-scan-shift test-scan-shift-fails
check-scan-shift: $(KIT_MODELS)
	@start=$$(date +%s%N); \
	if $(call scan_run,$(CHECKS_DIR)/scan,$(STITCHED_NETLIST),$(SCAN_CHAINS)); then \
		cat $(CHECKS_DIR)/scan/chains.txt; grep -h "shift cycles" $(CHECKS_DIR)/scan/sim.log; \
		echo "PASS: scan shift through every chain of $(STITCHED_NETLIST), $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	else \
		grep -h "^error" $(CHECKS_DIR)/scan/chains.txt 2>/dev/null; \
		grep -h -i -m 10 "error" $(CHECKS_DIR)/scan/sim.log 2>/dev/null; \
		echo "FAIL: scan shift on $(STITCHED_NETLIST) with $(SCAN_CHAINS), see $(CHECKS_DIR)/scan"; exit 1; \
	fi

# One case swaps two flops in the chain list, the other cuts a link in the netlist.
test-scan-shift-fails: $(KIT_MODELS)
	@test -f $(SCAN_CHAINS) && test -f $(STITCHED_NETLIST) \
		|| { echo "FAIL: $(SCAN_CHAINS) or $(STITCHED_NETLIST) is missing"; exit 1; }
	@rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	@awk -f $(SCAN_SWAP_CASE) $(SCAN_CHAINS) > $(SCAN_CASE_DIR)/swapped_chains.tsv \
		&& ! cmp -s $(SCAN_CHAINS) $(SCAN_CASE_DIR)/swapped_chains.tsv \
		|| { echo "FAIL: $(SCAN_SWAP_CASE) changes nothing in $(SCAN_CHAINS)"; exit 1; }
	$(call scan_refused,$(CHECKS_DIR)/scan_swap,$(STITCHED_NETLIST),$(SCAN_CASE_DIR)/swapped_chains.tsv,$(SCAN_SWAP_CASE),chain 3 position 10[01] holds)
	@awk -f $(SCAN_CUT_CASE) $(SCAN_CHAINS) $(STITCHED_NETLIST) > $(SCAN_CASE_DIR)/cut.v \
		&& ! cmp -s $(STITCHED_NETLIST) $(SCAN_CASE_DIR)/cut.v \
		|| { echo "FAIL: $(SCAN_CUT_CASE) changes nothing in $(STITCHED_NETLIST)"; exit 1; }
	$(call scan_refused,$(CHECKS_DIR)/scan_cut,$(SCAN_CASE_DIR)/cut.v,$(SCAN_CHAINS),$(SCAN_CUT_CASE),scan_out\[7\] is)

.PHONY: clean-checks
clean-checks:
	rm -rf $(CHECKS_DIR)

# VT MIX AND CELL BUDGET
# The specification allows SLVT on at most 35% of the cells, and the plan keeps the final netlist under
# 110,000 cells so that sign-off fits in one level.
# The ECO stage gives the last netlist where it has run since the final stage.
FINAL_NETLIST ?= $(FINAL).v
VT_LIBS = $(SLOW_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_FAST)_SS_nldm_220123.lib $(MACRO_LIBS)
SLVT_MOST := 35
FINAL_CELLS_MOST := 110000

.PHONY: check-vt test-check-vt-fails check-cell-budget
check-vt:
	$(PYTHON) scripts/netlist_summary.py $(FINAL_NETLIST) --liberty $(VT_LIBS) \
		$(addprefix --macro ,$(DESIGN_MACROS)) --most SLVT:$(SLVT_MOST)

test-check-vt-fails:
	@if $(MAKE) -s check-vt FINAL_NETLIST=tests/cases/slvt_heavy.v > $(BUILD_DIR)/vt_bad.log 2>&1; then \
		echo "the Vt check passed a netlist with two thirds SLVT"; exit 1; \
	else grep -q "SLVT" $(BUILD_DIR)/vt_bad.log && echo "Vt check rejects tests/cases/slvt_heavy.v as it must"; fi

check-cell-budget:
	@cells=$$(grep -cE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s|^\s*fakeram' $(FINAL_NETLIST)); \
	echo "final netlist: $$cells cells, budget $(FINAL_CELLS_MOST)"; \
	test $$cells -le $(FINAL_CELLS_MOST)

# FINAL NETLIST EQUIVALENCE CASE
# The case must end as a difference. A proof, no answer or a refused input fails the test.
EQUIV_FINAL_CASE := tests/cases/output_buffer_inverted.awk
EQUIV_FINAL_CASE_DIR := $(BUILD_DIR)/equiv-final-case

$(EQUIV_FINAL_CASE_DIR):
	mkdir -p $@

.PHONY: test-equiv-final-fails
test-equiv-final-fails: | $(EQUIV_FINAL_CASE_DIR)
	@test -f $(FINAL_NETLIST) || { echo "FAIL: $(FINAL_NETLIST) is missing"; exit 1; }
	@awk -f $(EQUIV_FINAL_CASE) $(FINAL_NETLIST) > $(EQUIV_FINAL_CASE_DIR)/altered.v \
		&& ! cmp -s $(FINAL_NETLIST) $(EQUIV_FINAL_CASE_DIR)/altered.v \
		|| { echo "FAIL: $(EQUIV_FINAL_CASE) changes nothing in $(FINAL_NETLIST)"; exit 1; }
	@diff $(FINAL_NETLIST) $(EQUIV_FINAL_CASE_DIR)/altered.v | grep "^[<>]"
	$(call equiv_prepare,$(EQUIV_FINAL_CASE_DIR),$(EQUIV_FINAL_CASE_DIR)/altered.v,$(EQUIV_FINAL_PORTS_LEFT_OUT))
	$(call equiv_run,$(EQUIV_FINAL_CASE_DIR),1)
	@echo "PASS: the equivalence check refuses $(FINAL_NETLIST) altered by $(EQUIV_FINAL_CASE)"
