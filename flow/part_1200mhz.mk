# SPEED GRADE 1.2 GHZ
# The part is the block's RTL laid out anew by the whole flow in a build folder of its own. Its functional SDC is the 1.12 GHz block's with the period of clk changed.
# The part's make runs with BUILD_DIR set to that folder, and must not see these rules again.
ifeq ($(DESIGN),doeskin_ipf)
ifndef PART

PART_1200_DIR := $(BUILD_DIR)/1200mhz
PART_1200_FINAL := $(PART_1200_DIR)/layout/$(FINAL_STAGE)
PART_1200_SETTINGS := flow/settings/1200mhz
# Synthesis aims at 97% of the part's period. With the RTL of 2c6ede5 aimed at the whole period, synthesis
# found the clock met by its estimate of the layout with 5 ps to spare, but the routed part needed 853 to
# 859 ps on the grant, T2 check and clock gate enable paths, and its routed repair stopped at -11 ps
# (runs/chain-last-line.rst). 3% of the period is the 25 ps that the layout added beyond the estimate.
PART_1200_SYNTH_AIM := 0.97
PART_1200_MAKE = $(MAKE) --no-print-directory PART=1200mhz BUILD_DIR=$(PART_1200_DIR) \
	SDC_FUNC=$(PART_1200_SDC_FUNC) PART_SETTINGS=$(PART_1200_SETTINGS) \
	HANDOFF_FINAL=$(PART_1200_FINAL) SYNTH_AIM=$(PART_1200_SYNTH_AIM)

# CONSTRAINTS
# The functional SDC is written from the block's, with clk and the bounds of one clk period (from reg_clk and rst_n)
# at the new period. Every port budget, derate and exception stays that of the block, so the
# committed file is compared with the script's output, and a budget edited in it fails the check.
PART_1200_PERIOD := 833.333
PART_1200_SDC_FUNC := constraints/doeskin_ipf_1200mhz_func.sdc
PART_1200_SDC_CASE := $(PART_1200_DIR)/sdc_case/func.sdc
part_1200_sdc = $(PYTHON) scripts/period_sdc.py $(SDC_FUNC) --clock clk --period $(PART_1200_PERIOD) --bounds 3 -o $(1)

.PHONY: part-1200mhz-sdc check-part-1200mhz-sdc test-check-part-1200mhz-sdc-fails
part-1200mhz-sdc:
	$(call part_1200_sdc,$(PART_1200_SDC_FUNC))

check-part-1200mhz-sdc:
	$(call part_1200_sdc,$(PART_1200_SDC_FUNC)) --check

# The case lowers one input budget of the committed file by 20 ps.
test-check-part-1200mhz-sdc-fails:
	@mkdir -p $(dir $(PART_1200_SDC_CASE))
	@sed 's/-max 400 $$l1i_inputs/-max 380 $$l1i_inputs/' $(PART_1200_SDC_FUNC) > $(PART_1200_SDC_CASE)
	@if cmp -s $(PART_1200_SDC_FUNC) $(PART_1200_SDC_CASE); then echo "FAIL: the case changed nothing"; exit 1; fi
	@if $(call part_1200_sdc,$(PART_1200_SDC_CASE)) --check; then \
		echo "FAIL: the SDC check passes a budget edited by hand"; exit 1; \
	else echo "PASS: the SDC check refuses a budget edited by hand"; fi

# LAYOUT
.PHONY: part-1200mhz part-1200mhz-synth part-1200mhz-place part-1200mhz-route part-1200mhz-picture
part-1200mhz-synth:
	$(PART_1200_MAKE) synth

part-1200mhz-place:
	$(PART_1200_MAKE) place

part-1200mhz-route:
	$(PART_1200_MAKE) route

part-1200mhz:
	$(PART_1200_MAKE) layout

part-1200mhz-picture:
	$(PART_1200_MAKE) layout-picture

.PHONY: part-1200mhz-groups
part-1200mhz-groups:
	$(PART_1200_MAKE) path-groups

# HAND-OFF
# The part's views are built and read back in its own folder, beside the 1.12 GHz block's.
.PHONY: part-1200mhz-handoff
part-1200mhz-handoff:
	$(PART_1200_MAKE) handoff HANDOFF_LAYOUT_DIR=$(PART_1200_DIR)/layout HANDOFF_STAGE=$(FINAL_STAGE)

handoff: part-1200mhz-handoff

# BENCH AT THE PART'S PERIOD
# Sign-off runs the bench as released, at its own period of clk, and the power workload at the
# part's. Here every run of the bench takes the part's period. The hot loop cases of test=filter
# fail at it: they hold every L2 credit while the counters are read over the register port, which
# at 0.833333 ns outlasts the age at which tracker entries retire (runs/speed-1200mhz.rst).
PART_1200_PERIOD_NS := 0.833333
PART_1200_BENCH_DIR := $(PART_1200_DIR)/bench
PART_1200_BENCH_FILES = $(RTL_FILES) $(wildcard tb/models/*.v) model/ipf_model.sv tb/doeskin_ipf_tb.sv
PART_1200_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: part-1200mhz-bench
part-1200mhz-bench:
	@rm -rf $(PART_1200_BENCH_DIR) && mkdir -p $(PART_1200_BENCH_DIR)
	@$(call bench_build,$(PART_1200_BENCH_DIR),$(abspath $(PART_1200_BENCH_FILES)),doeskin_ipf_tb) \
		|| { tail -n 20 $(PART_1200_BENCH_DIR)/build.log; echo "FAIL: the bench does not build"; exit 1; }
	@failed=""; for run in $(PART_1200_BENCH_RUNS); do \
		log=$(PART_1200_BENCH_DIR)/$${run#+test=}.log; \
		$(call bench_run,$(PART_1200_BENCH_DIR),$$run +period_ns=$(PART_1200_PERIOD_NS),$$log); \
		if grep -q "^BENCH PASS" $$log; then echo "PASS: $$run at $(PART_1200_PERIOD_NS) ns"; \
		else grep -h -m 5 "ERROR" $$log; echo "FAIL: $$run at $(PART_1200_PERIOD_NS) ns, see $$log"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed" || { echo "FAIL: the bench at $(PART_1200_PERIOD_NS) ns fails$$failed"; exit 1; }

# OWN CHECKS ON THE PART
# Every own check of the 1.12 GHz block on the part's own layout. The cases that prove each check can
# fail run on the 1.12 GHz block.
PART_1200_CHECKS := layout-check check-routed check-vt check-cell-budget check-reset-x-synth check-reset-x-layout \
	check-scan-shift equiv-final check-memory-map

.PHONY: part-1200mhz-checks part-1200mhz-layout-checks
part-1200mhz-layout-checks:
	$(PART_1200_MAKE) -k $(PART_1200_CHECKS)

part-1200mhz-checks: check-part-1200mhz-sdc test-check-part-1200mhz-sdc-fails part-1200mhz-bench part-1200mhz-layout-checks

endif
endif
