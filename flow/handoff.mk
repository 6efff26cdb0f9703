# HAND-OFF
# The block's views for chip integration, built from the routed layout in LAYOUT_DIR and read back
# with the open timer and KLayout. Nothing here is committed but doc/memory_map.rst.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_TAGS := SS TT FF
HANDOFF_MODES := func shift
STA ?= sta

# The kit has one RC corner, so the slow and fast SPEF are the same extraction.
HANDOFF_SPEF_CORNERS := slow fast

# The top may not route on M1 to M8 over the block, M8 holding only supply straps; the supply
# pins stay open on M9. Each signal pin keeps a window of this size around it on its own layer.
HANDOFF_OBSTRUCTED := M1 M2 M3 M4 M5 M6 M7 M8
HANDOFF_PIN_CLEARANCE := 0.1

# Model figures are compared with the block's own timing at this output load, the one in the
# constraints, and may differ by this much before the build fails.
HANDOFF_OUTPUT_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) .*/\1/p' $(SDC_FUNC))
HANDOFF_MODEL_LIMIT_PS := 40

HANDOFF_LAYOUT := $(FINAL).odb
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
handoff_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# $(call handoff_session,SCRIPT,LOG,SETTINGS) runs one script of flow/ in the router.
define handoff_session
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk names the router's command"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(3) $(PNR_RUN) flow/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
		|| { tail -n 30 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

# COPIES
# The GDS is the file that sign-off's DRC and LVS judge ([files] gds in the sign-off configuration).
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# Extracted by the open extractor from the final DEF, as sign-off extracts it, and not copied
# from the router's own extraction.
HANDOFF_SPEF := $(HANDOFF_WORK)/$(DESIGN).spef

$(HANDOFF_SPEF): $(FINAL).def flow/handoff_spef.tcl $(LAYOUT_COMMON) flow/settings/final.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(OPENROAD) -no_splash -exit flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
		|| { tail -n 30 $(HANDOFF_WORK)/spef.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).%.spef: $(HANDOFF_SPEF)
	cp $< $@

# CONSTRAINTS
$(HANDOFF_DIR)/$(DESIGN)_%.sdc $(HANDOFF_WORK)/$(DESIGN)_%.model.sdc: constraints/$(DESIGN)_%.sdc \
		$(HANDOFF_LAYOUT) $(HANDOFF_SPEF) flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	$(call handoff_session,handoff_sdc,sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $<))

# TIMING MODELS
# One session a corner, from the functional constraints without driving cells.
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_WORK)/port_timing_%.tsv: $(HANDOFF_WORK)/$(DESIGN)_func.model.sdc \
		$(HANDOFF_LAYOUT) $(HANDOFF_SPEF) flow/handoff_model.tcl $(LAYOUT_COMMON)
	$(call handoff_session,handoff_model,model_$*,HANDOFF_CORNER=$(call handoff_corner,$*))

$(HANDOFF_DIR)/liberty.rpt: $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(DESIGN)_$(tag).lib $(HANDOFF_WORK)/port_timing_$(tag).tsv) \
		scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py liberty --load $(HANDOFF_OUTPUT_LOAD) --limit $(HANDOFF_MODEL_LIMIT_PS) \
		$(foreach tag,$(HANDOFF_TAGS),--corner $(tag):$(HANDOFF_DIR)/$(DESIGN)_$(tag).lib:$(HANDOFF_WORK)/port_timing_$(tag).tsv) \
		--report $@.new && mv $@.new $@

# ABSTRACT
$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL).odb flow/handoff_lef.tcl scripts/handoff_lef.py $(LAYOUT_COMMON)
	$(call handoff_session,handoff_lef,lef)
	$(PYTHON) scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/$(DESIGN).abstract.lef --out $@ \
		--layers "$(HANDOFF_OBSTRUCTED)" --clearance $(HANDOFF_PIN_CLEARANCE)

$(HANDOFF_DIR)/pins.rpt: $(HANDOFF_DIR)/$(DESIGN).lef $(FINAL).def scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py pins --lef $< --def $(FINAL).def \
		--covered "$(HANDOFF_OBSTRUCTED)" --report $@.new && mv $@.new $@

# MEMORY MAP
MEMORY_MAP_INPUTS := $(FINAL).v $(FINAL).def
MEMORY_MAP = $(PYTHON) scripts/memory_map.py --netlist $(FINAL).v --def $(FINAL).def
MEMORY_MAP_CASE := tests/cases/memory_map_wrong_way.awk

$(HANDOFF_DIR)/memory_map.rst: $(MEMORY_MAP_INPUTS) scripts/memory_map.py
	@mkdir -p $(@D)
	$(MEMORY_MAP) --out $@

.PHONY: memory-map check-memory-map test-check-memory-map-fails
memory-map: $(MEMORY_MAP_INPUTS)
	$(MEMORY_MAP) --out doc/memory_map.rst

check-memory-map: $(MEMORY_MAP_INPUTS) scripts/memory_map.py
	$(MEMORY_MAP) --check doc/memory_map.rst

# The case gives one macro the other way, so the check must refuse the altered copy.
test-check-memory-map-fails: $(MEMORY_MAP_INPUTS) scripts/memory_map.py $(MEMORY_MAP_CASE)
	@mkdir -p $(HANDOFF_WORK)
	@awk -f $(MEMORY_MAP_CASE) doc/memory_map.rst > $(HANDOFF_WORK)/memory_map_case.rst
	@if cmp -s doc/memory_map.rst $(HANDOFF_WORK)/memory_map_case.rst; then \
		echo "FAIL: $(MEMORY_MAP_CASE) left the table unchanged"; exit 1; fi
	@if $(MEMORY_MAP) --check $(HANDOFF_WORK)/memory_map_case.rst > $(HANDOFF_WORK)/memory_map_case.log 2>&1; then \
		cat $(HANDOFF_WORK)/memory_map_case.log; echo "FAIL: the memory map check passes $(MEMORY_MAP_CASE)"; exit 1; \
	else \
		grep "^[-+] " $(HANDOFF_WORK)/memory_map_case.log; \
		echo "PASS: the memory map check refuses $(MEMORY_MAP_CASE)"; \
	fi

# READ-BACK
# The timer reads netlist, SPEF, standalone SDC and timing model together, one session for each
# corner and mode; KLayout reads the GDS and the abstract. A message other than the kit's own
# Liberty warnings fails the read-back.
HANDOFF_READBACKS := slow-func-SS fast-func-FF slow-shift-TT
HANDOFF_READBACK_FILES := $(HANDOFF_DIR)/$(DESIGN).v $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
	$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(DESIGN)_$(tag).lib)
STA_KIT_WARNINGS := ^Warning 1212:

$(HANDOFF_WORK)/readback_%.log: $(HANDOFF_READBACK_FILES) flow/handoff_readback.tcl flow/settings/kit.tcl
	@mkdir -p $(@D)
	@set -- $(subst -, ,$*); \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_CORNER=$$1 HANDOFF_MODE=$$2 HANDOFF_MODEL=$(DESIGN)_$$3 \
		$(STA) -no_splash -exit flow/handoff_readback.tcl > $@.new 2>&1 \
		|| { tail -n 20 $@.new; echo "FAIL: the timer could not read the views ($*)"; exit 1; }; \
	if grep -v "$(STA_KIT_WARNINGS)" $@.new | grep -E -q "^(Warning|Error)"; then \
		grep -v "$(STA_KIT_WARNINGS)" $@.new | grep -E "^(Warning|Error)" | head -n 20; \
		echo "FAIL: the timer warned while reading the views ($*)"; exit 1; fi; \
	grep -q "^READBACK DONE" $@.new || { tail -n 20 $@.new; echo "FAIL: read-back $* did not finish"; exit 1; }
	@mv $@.new $@
	@grep -E "^(clocks|model|Found|worst slack|unconstrained)" $@

$(HANDOFF_DIR)/klayout.rpt: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef scripts/handoff_readback.py
	$(KLAYOUT) -zz -r scripts/handoff_readback.py -rd gds=$(abspath $(HANDOFF_DIR)/$(DESIGN).gds) \
		-rd lef=$(abspath $(HANDOFF_DIR)/$(DESIGN).lef) -rd tech_lef=$(TECH_LEF) -rd top=$(DESIGN) \
		-rd macros="$(DESIGN_MACROS)" -rd obstructed="$(HANDOFF_OBSTRUCTED)" -rd report=$(abspath $@.new) \
		> $(HANDOFF_WORK)/klayout.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/klayout.log; exit 1; }
	@mv $@.new $@

# FAILING CASES
# The moved pin must fail the pin comparison and KLayout's obstruction check, and the slow model
# set against the fast corner's port timing must fail the model comparison.
HANDOFF_PIN_CASE := tests/cases/handoff_pin_moved.awk
HANDOFF_CASE_DIR := $(HANDOFF_WORK)/cases

.PHONY: test-handoff-checks-fail
test-handoff-checks-fail: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN)_SS.lib \
		$(HANDOFF_WORK)/port_timing_FF.tsv $(HANDOFF_PIN_CASE) scripts/handoff_compare.py scripts/handoff_readback.py
	@rm -rf $(HANDOFF_CASE_DIR) && mkdir -p $(HANDOFF_CASE_DIR)
	@awk -f $(HANDOFF_PIN_CASE) $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_CASE_DIR)/$(DESIGN).lef
	@if $(PYTHON) scripts/handoff_compare.py pins --lef $(HANDOFF_CASE_DIR)/$(DESIGN).lef --def $(FINAL).def \
		--covered "$(HANDOFF_OBSTRUCTED)" --report $(HANDOFF_CASE_DIR)/pins.rpt > /dev/null; then \
		echo "FAIL: the pin comparison passes $(HANDOFF_PIN_CASE)"; exit 1; fi
	@grep "FAIL: clk:" $(HANDOFF_CASE_DIR)/pins.rpt
	@if $(KLAYOUT) -zz -r scripts/handoff_readback.py -rd gds=$(abspath $(HANDOFF_DIR)/$(DESIGN).gds) \
		-rd lef=$(abspath $(HANDOFF_CASE_DIR)/$(DESIGN).lef) -rd tech_lef=$(TECH_LEF) -rd top=$(DESIGN) \
		-rd macros="$(DESIGN_MACROS)" -rd obstructed="$(HANDOFF_OBSTRUCTED)" \
		-rd report=$(abspath $(HANDOFF_CASE_DIR)/klayout.rpt) > $(HANDOFF_CASE_DIR)/klayout.log 2>&1; then \
		echo "FAIL: the KLayout read-back passes $(HANDOFF_PIN_CASE)"; exit 1; fi
	@grep "FAIL: LEF obstruction" $(HANDOFF_CASE_DIR)/klayout.rpt
	@if $(PYTHON) scripts/handoff_compare.py liberty --load $(HANDOFF_OUTPUT_LOAD) --limit $(HANDOFF_MODEL_LIMIT_PS) \
		--corner SS:$(HANDOFF_DIR)/$(DESIGN)_SS.lib:$(HANDOFF_WORK)/port_timing_FF.tsv \
		--report $(HANDOFF_CASE_DIR)/liberty.rpt > /dev/null; then \
		echo "FAIL: the model comparison passes the slow model against fast timing"; exit 1; fi
	@grep "largest difference over" $(HANDOFF_CASE_DIR)/liberty.rpt
	@echo "PASS: the pin, KLayout and model checks refuse their failing cases"

# CONTENTS
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_READBACK_FILES) \
	$(HANDOFF_DIR)/memory_map.rst
HANDOFF_REPORTS := $(HANDOFF_DIR)/pins.rpt $(HANDOFF_DIR)/liberty.rpt $(HANDOFF_DIR)/klayout.rpt \
	$(foreach run,$(HANDOFF_READBACKS),$(HANDOFF_WORK)/readback_$(run).log)

$(HANDOFF_DIR)/contents.txt: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@cd $(HANDOFF_DIR) && { \
		echo "Hand-off of $(DESIGN) from $(abspath $(LAYOUT_DIR))"; \
		echo "GDS as judged by sign-off: $$(sha256sum < $(abspath $(FINAL)).gds | cut -c1-16)"; \
		echo; ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "%12d  %s\n", $$5, $$9}'; \
		echo; sha256sum $(notdir $(HANDOFF_VIEWS)); \
		echo; for run in $(HANDOFF_READBACKS); do echo "timer read-back $$run:"; \
			grep -E "^(clocks|model|Found|worst slack|tns|wns|unconstrained)" work/readback_$$run.log | sed 's/^/  /'; done; \
		echo; cat klayout.rpt pins.rpt liberty.rpt; } > contents.txt
	@cat $@

.PHONY: handoff clean-handoff
handoff: $(HANDOFF_DIR)/contents.txt check-memory-map

clean-handoff:
	rm -rf $(HANDOFF_DIR)
