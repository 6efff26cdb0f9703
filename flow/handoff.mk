# HAND-OFF
# The block's views for chip integration, built from the routed layout in HANDOFF_LAYOUT_DIR and
# read back with the open timer and KLayout. Nothing here is committed but doc/memory_map.rst.
HANDOFF_FINAL ?= $(HANDOFF_FINAL)
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_STAGE ?= $(FINAL_STAGE)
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

HANDOFF_LAYOUT := $(HANDOFF_FINAL).odb
HANDOFF_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(HANDOFF_LAYOUT_DIR)) FINAL_STAGE=$(HANDOFF_STAGE) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
handoff_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# STAMPS
# As in the layout, each step reads a stamp that changes only when the content of its inputs does.
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_TOOL_FILES := $(LAYOUT_COMMON) tools/tools.mk

# $(call handoff_stamp,NAME,INPUTS,SETTINGS) writes the stamp of one step, once its built inputs exist.
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha256: $(filter $(BUILD_DIR)/%,$(2)) FORCE
	@$$(call content_stamp,$$@,$(2),$(3))
endef

# $(call handoff_session,SCRIPT,LOG,SETTINGS) runs one script of flow/ in the router.
define handoff_session
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk names the router's command"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(3) $(PNR_RUN) flow/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
		|| { tail -n 30 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

# COPIES
# The GDS is the file that sign-off's DRC and LVS judge ([files] gds in the sign-off configuration).
$(eval $(call handoff_stamp,gds,$(HANDOFF_FINAL).gds))
$(eval $(call handoff_stamp,netlist,$(HANDOFF_FINAL).v))

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_STAMPS)/gds.sha256
	cp $(HANDOFF_FINAL).gds $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_STAMPS)/netlist.sha256
	cp $(HANDOFF_FINAL).v $@

# PARASITICS
# Extracted by the open extractor from the final DEF, as sign-off extracts it, and not copied
# from the router's own extraction.
HANDOFF_SPEF := $(HANDOFF_WORK)/$(DESIGN).spef
HANDOFF_CORNER_SPEF := $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(corner).spef)

$(eval $(call handoff_stamp,spef,$(HANDOFF_FINAL).def flow/handoff_spef.tcl flow/settings/final.tcl $(LAYOUT_COMMON),OPENROAD=$(OPENROAD)))

$(HANDOFF_SPEF) $(HANDOFF_CORNER_SPEF) &: $(HANDOFF_STAMPS)/spef.sha256
	$(HANDOFF_ENV) $(OPENROAD) -no_splash -exit flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
		|| { tail -n 30 $(HANDOFF_WORK)/spef.log; exit 1; }
	for corner_spef in $(HANDOFF_CORNER_SPEF); do cp $(HANDOFF_SPEF) $$corner_spef; done

# CONSTRAINTS
HANDOFF_SDC_func := $(SDC_FUNC)
HANDOFF_SDC_shift := $(SDC_SHIFT)

define handoff_sdc_rule
$$(eval $$(call handoff_stamp,sdc_$(1),$(HANDOFF_SDC_$(1)) $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) \
	flow/handoff_sdc.tcl $(HANDOFF_TOOL_FILES)))

$(HANDOFF_DIR)/$(DESIGN)_$(1).sdc $(HANDOFF_WORK)/$(DESIGN)_$(1).model.sdc &: $(HANDOFF_STAMPS)/sdc_$(1).sha256
	$$(call handoff_session,handoff_sdc,sdc_$(1),HANDOFF_MODE=$(1) HANDOFF_SDC=$(abspath $(HANDOFF_SDC_$(1))))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# TIMING MODELS
# One session a corner, from the functional constraints without driving cells.
define handoff_model_rule
$$(eval $$(call handoff_stamp,model_$(1),$(HANDOFF_WORK)/$(DESIGN)_func.model.sdc $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) \
	flow/handoff_model.tcl $(HANDOFF_TOOL_FILES)))

$(HANDOFF_DIR)/$(DESIGN)_$(1).lib $(HANDOFF_WORK)/port_timing_$(1).tsv &: $(HANDOFF_STAMPS)/model_$(1).sha256
	$$(call handoff_session,handoff_model,model_$(1),HANDOFF_CORNER=$(call handoff_corner,$(1)))
endef
$(foreach tag,$(HANDOFF_TAGS),$(eval $(call handoff_model_rule,$(tag))))

HANDOFF_MODEL_FILES := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(DESIGN)_$(tag).lib $(HANDOFF_WORK)/port_timing_$(tag).tsv)
$(eval $(call handoff_stamp,liberty,$(HANDOFF_MODEL_FILES) scripts/handoff_compare.py,\
	LOAD=$(HANDOFF_OUTPUT_LOAD) LIMIT=$(HANDOFF_MODEL_LIMIT_PS)))

$(HANDOFF_DIR)/liberty.rpt: $(HANDOFF_STAMPS)/liberty.sha256
	$(PYTHON) scripts/handoff_compare.py liberty --load $(HANDOFF_OUTPUT_LOAD) --limit $(HANDOFF_MODEL_LIMIT_PS) \
		$(foreach tag,$(HANDOFF_TAGS),--corner $(tag):$(HANDOFF_DIR)/$(DESIGN)_$(tag).lib:$(HANDOFF_WORK)/port_timing_$(tag).tsv) \
		--report $@.new && mv $@.new $@

# ABSTRACT
$(eval $(call handoff_stamp,lef,$(HANDOFF_FINAL).odb flow/handoff_lef.tcl scripts/handoff_lef.py $(HANDOFF_TOOL_FILES),\
	OBSTRUCTED=$(HANDOFF_OBSTRUCTED) CLEARANCE=$(HANDOFF_PIN_CLEARANCE)))

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_STAMPS)/lef.sha256
	$(call handoff_session,handoff_lef,lef)
	$(PYTHON) scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/$(DESIGN).abstract.lef --out $@ \
		--layers "$(HANDOFF_OBSTRUCTED)" --clearance $(HANDOFF_PIN_CLEARANCE)

$(eval $(call handoff_stamp,pins,$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_FINAL).def scripts/handoff_compare.py,\
	COVERED=$(HANDOFF_OBSTRUCTED)))

$(HANDOFF_DIR)/pins.rpt: $(HANDOFF_STAMPS)/pins.sha256
	$(PYTHON) scripts/handoff_compare.py pins --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(HANDOFF_FINAL).def \
		--covered "$(HANDOFF_OBSTRUCTED)" --report $@.new && mv $@.new $@

# MEMORY MAP
MEMORY_MAP_INPUTS := $(HANDOFF_FINAL).v $(HANDOFF_FINAL).def
MEMORY_MAP = $(PYTHON) scripts/memory_map.py --netlist $(HANDOFF_FINAL).v --def $(HANDOFF_FINAL).def
MEMORY_MAP_CASE := tests/cases/memory_map_wrong_way.awk

$(eval $(call handoff_stamp,memory_map,$(MEMORY_MAP_INPUTS) scripts/memory_map.py))

$(HANDOFF_DIR)/memory_map.rst: $(HANDOFF_STAMPS)/memory_map.sha256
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

$(foreach run,$(HANDOFF_READBACKS),$(eval $(call handoff_stamp,readback_$(run),\
	$(HANDOFF_READBACK_FILES) flow/handoff_readback.tcl flow/settings/kit.tcl,STA=$(STA))))

$(HANDOFF_WORK)/readback_%.log: $(HANDOFF_STAMPS)/readback_%.sha256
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

$(eval $(call handoff_stamp,klayout,$(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef scripts/handoff_readback.py,\
	KLAYOUT=$(KLAYOUT) MACROS=$(DESIGN_MACROS) OBSTRUCTED=$(HANDOFF_OBSTRUCTED)))

$(HANDOFF_DIR)/klayout.rpt: $(HANDOFF_STAMPS)/klayout.sha256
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
	@if $(PYTHON) scripts/handoff_compare.py pins --lef $(HANDOFF_CASE_DIR)/$(DESIGN).lef --def $(HANDOFF_FINAL).def \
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

$(eval $(call handoff_stamp,contents,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)))

$(HANDOFF_DIR)/contents.txt: $(HANDOFF_STAMPS)/contents.sha256
	@cd $(HANDOFF_DIR) && { \
		echo "Hand-off of $(DESIGN) from $(abspath $(HANDOFF_LAYOUT_DIR))"; \
		echo "GDS as judged by sign-off: $$(sha256sum < $(abspath $(HANDOFF_FINAL)).gds | cut -c1-16)"; \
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
