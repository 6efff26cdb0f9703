# FUNCTIONAL ECO: TAG LIMIT
# The cone is synthesized by a make of its own with DESIGN set to the cone, which must not see these
# rules again.
ifeq ($(DESIGN),doeskin_ipf)

# The frozen sources stay as they are. The patches apply to a copy under the build folder, whose
# design file points sign-off's design, bench and equivalence checks at the patched sources.
TAG_LIMIT_DIR := $(BUILD_DIR)/eco/tag_limit
TAG_LIMIT_SRC := $(TAG_LIMIT_DIR)/src
TAG_LIMIT_DESIGN := $(TAG_LIMIT_DIR)/design.json
TAG_LIMIT_PATCHES := $(wildcard eco/tag_limit/*.patch)
TAG_LIMIT_COPIED := design.json $(RTL_FILES) model/ipf_model.sv tb/doeskin_ipf_tb.sv $(wildcard tb/models/*.v) \
	tests/doeskin_ipf_reset_tb.sv

$(TAG_LIMIT_DIR)/src.sha256: FORCE
	@$(call content_stamp,$@,$(TAG_LIMIT_COPIED) $(TAG_LIMIT_PATCHES) scripts/eco_design.py)

$(TAG_LIMIT_DESIGN): $(TAG_LIMIT_DIR)/src.sha256
	rm -rf $(TAG_LIMIT_SRC)
	mkdir -p $(TAG_LIMIT_SRC)
	cp --parents $(TAG_LIMIT_COPIED) $(TAG_LIMIT_SRC)
	for patch in $(TAG_LIMIT_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(TAG_LIMIT_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py design.json --copy $(TAG_LIMIT_SRC) -o $@

.PHONY: eco-tag-limit-src
eco-tag-limit-src: $(TAG_LIMIT_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as the frozen design's, on the copy. Sign-off's equivalence check compares the
# ECO's final netlist with it, and the gate-level bench runs on it.
TAG_LIMIT_RTL = $(addprefix $(TAG_LIMIT_SRC)/,$(RTL_FILES))
TAG_LIMIT_SYNTH_DIR := $(TAG_LIMIT_DIR)/synth
TAG_LIMIT_SYNTH := $(TAG_LIMIT_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-tag-limit-synth
eco-tag-limit-synth: $(TAG_LIMIT_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(TAG_LIMIT_SYNTH_DIR) RTL_FILES="$(TAG_LIMIT_RTL)"

# EQUIVALENCE OF THE ECO
# The ECO's final netlist against the patched RTL, with scan enable held low, as equiv-final proves
# the frozen design.
TAG_LIMIT_LAYOUT_DIR := $(TAG_LIMIT_DIR)/layout
TAG_LIMIT_FINAL := $(TAG_LIMIT_LAYOUT_DIR)/8_tag_limit

# The ECO's netlist keeps the registers of release 1.3's synthesis under their names, and the
# patched RTL holds both copies of the limit under the netlist's names (regport.control_tag_limit,
# issue.tag_limit_copy), so the proof starts from power-up with the registers paired by name, as
# equiv-final proves release 1.3. The hints come from the patched RTL's synthesis: they name the
# reference's registers as the reference of the patched RTL numbers them, which release 1.3's hints
# do not (the patch shifts that numbering).
.PHONY: equiv-tag-limit
equiv-tag-limit: $(TAG_LIMIT_DESIGN) eco-tag-limit-synth
	mkdir -p $(TAG_LIMIT_DIR)/equiv
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_DIR=$(TAG_LIMIT_DIR)/equiv \
		FINAL_NETLIST=$(TAG_LIMIT_FINAL).v RTL_FILES="$(TAG_LIMIT_RTL)" SYNTH_DIR=$(TAG_LIMIT_SYNTH_DIR)

# The proof must refuse the ECO's netlist against the unpatched RTL, and a copy of the netlist in
# which one write data bit of the issue side's copy is cut: the case ties low the write data input
# of the gate that loads issue.tag_limit_copy[2], so that a write sets the bit whatever bit 10 of
# the data is. Both cases end without a proof and without a difference (exit 2): against the
# unpatched RTL the ECO's 17 flops have no partner, and with the cut bit the pairing by name fails
# at that register, while the checker's random runs show no port that differs (runs/eco-tag-limit.rst,
# release 1.4.1). Exit 2 fails equiv-tag-limit, so each case must end so. A proof or a refused input
# or job fails the test; so does a difference (exit 1), which would refuse the case as well but is
# not what this checker gives, and is to be read before the expected exit changes.
TAG_LIMIT_EQUIV_CASES := $(TAG_LIMIT_DIR)/equiv-cases
TAG_LIMIT_CUT_CASE := tests/cases/tag_limit_copy_write_cut.sed

# Run by the target below with EQUIV_FINAL_DIR (made beforehand), FINAL_NETLIST, RTL_FILES, SYNTH_DIR
# and the exit that the case must give on make's command line.
EQUIV_CASE_EXIT := 2

.PHONY: equiv-final-difference
equiv-final-difference:
	$(call equiv_prepare,$(EQUIV_FINAL_DIR),$(FINAL_NETLIST),$(EQUIV_FINAL_PORTS_LEFT_OUT))
	$(call equiv_run,$(EQUIV_FINAL_DIR),$(EQUIV_CASE_EXIT))

.PHONY: test-equiv-tag-limit-fails
test-equiv-tag-limit-fails: $(TAG_LIMIT_FINAL).v $(TAG_LIMIT_DESIGN) $(SYNTH_NETLIST) eco-tag-limit-synth
	@mkdir -p $(TAG_LIMIT_EQUIV_CASES)/unpatched $(TAG_LIMIT_EQUIV_CASES)/cut
	@sed -f $(TAG_LIMIT_CUT_CASE) $(TAG_LIMIT_FINAL).v > $(TAG_LIMIT_EQUIV_CASES)/cut.v
	@if cmp -s $(TAG_LIMIT_FINAL).v $(TAG_LIMIT_EQUIV_CASES)/cut.v; then \
		echo "FAIL: $(TAG_LIMIT_CUT_CASE) changes nothing in $(TAG_LIMIT_FINAL).v"; exit 1; fi
	@diff $(TAG_LIMIT_FINAL).v $(TAG_LIMIT_EQUIV_CASES)/cut.v | grep "^[<>]"
	$(MAKE) --no-print-directory equiv-final-difference EQUIV_FINAL_DIR=$(TAG_LIMIT_EQUIV_CASES)/unpatched \
		FINAL_NETLIST=$(TAG_LIMIT_FINAL).v
	$(MAKE) --no-print-directory equiv-final-difference EQUIV_FINAL_DIR=$(TAG_LIMIT_EQUIV_CASES)/cut \
		FINAL_NETLIST=$(TAG_LIMIT_EQUIV_CASES)/cut.v RTL_FILES="$(TAG_LIMIT_RTL)" SYNTH_DIR=$(TAG_LIMIT_SYNTH_DIR)
	@echo "PASS: the equivalence check refuses the ECO's netlist against the unpatched RTL and with a write bit of issue.tag_limit_copy cut"

# CONE OF THE PATCH
# The logic that the patch adds, bounded at nets of the routed netlist, is synthesized on its own,
# and the ECO script places its cells in the routed database. The script puts each new flop on an
# existing clock leaf, so the cone's flops keep enable muxes and take no clock gate.
TAG_LIMIT_CONE_GATE_MIN_BITS := 1000
TAG_LIMIT_CONE_DIR := $(TAG_LIMIT_DIR)/cone
TAG_LIMIT_CONE := $(TAG_LIMIT_CONE_DIR)/tag_limit_cone.v

# The synthesis stamp does not hold the clock gate setting, so a change of it clears the stamp.
$(TAG_LIMIT_CONE_DIR)/settings.sha256: FORCE
	@$(call content_stamp,$@,,SYNTH_GATE_MIN_BITS=$(TAG_LIMIT_CONE_GATE_MIN_BITS))

$(TAG_LIMIT_CONE): eco/tag_limit/cone.v eco/tag_limit/cone.sdc $(MACRO_LIST) $(TAG_LIMIT_CONE_DIR)/settings.sha256 FORCE
	$(if $(filter $(TAG_LIMIT_CONE_DIR)/settings.sha256,$?),@rm -f $(TAG_LIMIT_CONE_DIR)/inputs.sha256)
	@$(MAKE) --no-print-directory synth DESIGN=tag_limit_cone SYNTH_DIR=$(TAG_LIMIT_CONE_DIR) \
		RTL_FILES=eco/tag_limit/cone.v SDC_FUNC=eco/tag_limit/cone.sdc RESET_PORTS=core_reset_n \
		SYNTH_GATE_MIN_BITS=$(TAG_LIMIT_CONE_GATE_MIN_BITS)

.PHONY: eco-tag-limit-cone
eco-tag-limit-cone: $(TAG_LIMIT_CONE)

# CREDIT-GATE NETS
# The nets whose loads the cone's credit gates take over are found by their function in release
# 1.3's final netlist.
TAG_LIMIT_GATES := $(TAG_LIMIT_DIR)/gate_nets.tcl
TAG_LIMIT_GATE_SEARCH = $(PYTHON) scripts/eco_gate_nets.py --liberty $(SLOW_LIBS) \
	--liberty-reader tests/liberty_models.py

$(TAG_LIMIT_GATES): $(FINAL).v scripts/eco_gate_nets.py tests/liberty_models.py
	$(TAG_LIMIT_GATE_SEARCH) $< -o $@

# ROOM FOR THE NEW CELLS
# Free sites of release 1.3 over which its wires cover at least this many of the six M2 tracks
# inside the row are kept free of the ECO's cells (runs/eco-tag-limit.rst, runs E15 to E21: at 4,
# 109 nets moved by the route against 216 with none; at 3, cells went 28 um off and a new path
# missed by 188 ps; at 5, no gain).
TAG_LIMIT_BUSY_M2_TRACKS := 4
TAG_LIMIT_BUSY := $(TAG_LIMIT_DIR)/busy_sites.tcl

$(TAG_LIMIT_BUSY): $(FINAL).def scripts/eco_route_room.py $(CELL_LEFS) $(MACRO_LEFS)
	$(PYTHON) scripts/eco_route_room.py $< $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--free 'DECAP*' --free 'FILLER*' --m2-tracks $(TAG_LIMIT_BUSY_M2_TRACKS) -o $@

# The case turns the gate that forms the first grant's wait and channel term in release 1.3's final
# netlist from an AOI21 into an OAI21, so that no net carries the term, and the search must refuse.
TAG_LIMIT_GATE_CASE := $(TAG_LIMIT_DIR)/gate_case
TAG_LIMIT_GATE_BREAK := s/^ AOI21x1_ASAP7_75t_SL remap34446 (/ OAI21x1_ASAP7_75t_SL remap34446 (/

.PHONY: test-eco-gate-search-fails
test-eco-gate-search-fails: $(FINAL).v scripts/eco_gate_nets.py tests/liberty_models.py
	@mkdir -p $(TAG_LIMIT_GATE_CASE)
	@sed -e '$(TAG_LIMIT_GATE_BREAK)' $< > $(TAG_LIMIT_GATE_CASE)/netlist.v
	@if cmp -s $< $(TAG_LIMIT_GATE_CASE)/netlist.v; then echo "FAIL: the case changed nothing in $<"; exit 1; fi
	@if $(TAG_LIMIT_GATE_SEARCH) $(TAG_LIMIT_GATE_CASE)/netlist.v -o $(TAG_LIMIT_GATE_CASE)/gates.tcl \
			> $(TAG_LIMIT_GATE_CASE)/search.log 2>&1; then \
		cat $(TAG_LIMIT_GATE_CASE)/search.log; echo "FAIL: the search accepts a netlist without the term"; exit 1; \
	elif grep -q "ready_first" $(TAG_LIMIT_GATE_CASE)/search.log; then \
		cat $(TAG_LIMIT_GATE_CASE)/search.log; echo "PASS: the search refuses the broken netlist"; \
	else \
		cat $(TAG_LIMIT_GATE_CASE)/search.log; echo "FAIL: the search fails, but not on the broken term"; exit 1; \
	fi

# ECO STAGE
# The script edits release 1.3's final database into its own folder; no stage of the base flow runs
# on the ECO's design.
TAG_LIMIT_ECO_INPUTS := $(FINAL).odb $(FINAL).spef $(LAYOUT_DIR)/scan_chains.tsv $(TAG_LIMIT_CONE) \
	$(TAG_LIMIT_GATES) $(TAG_LIMIT_BUSY) flow/eco_tag_limit.tcl flow/settings/eco_tag_limit.tcl flow/settings/route.tcl \
	flow/settings/final.tcl flow/settings/scan.tcl
TAG_LIMIT_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(TAG_LIMIT_LAYOUT_DIR)) ECO_START=$(abspath $(FINAL).odb) \
	ECO_START_SPEF=$(abspath $(FINAL).spef) ECO_CONE=$(abspath $(TAG_LIMIT_CONE)) \
	ECO_GATES=$(abspath $(TAG_LIMIT_GATES)) ECO_BUSY=$(abspath $(TAG_LIMIT_BUSY)) ECO_CHAINS_IN=$(abspath $(LAYOUT_DIR)/scan_chains.tsv)

$(eval $(call layout_stamp,$(TAG_LIMIT_LAYOUT_DIR)/8_tag_limit.sha256,$(TAG_LIMIT_ECO_INPUTS)))

$(TAG_LIMIT_FINAL).odb $(TAG_LIMIT_FINAL).def $(TAG_LIMIT_FINAL).v $(TAG_LIMIT_FINAL).spef \
		$(TAG_LIMIT_LAYOUT_DIR)/scan_chains.tsv &: $(TAG_LIMIT_LAYOUT_DIR)/8_tag_limit.sha256
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk names the router's command"; exit 1; }
	$(TAG_LIMIT_ENV) $(PNR_RUN) flow/eco_tag_limit.tcl > $(TAG_LIMIT_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -n 30 $(TAG_LIMIT_LAYOUT_DIR)/eco.log; exit 1; }
	$(CHECK_MACROS) $(TAG_LIMIT_FINAL).def

$(TAG_LIMIT_FINAL).gds: $(TAG_LIMIT_FINAL).def flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(abspath $<) -rd out_file=$(abspath $@) \
		-rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd gds_files="$(KIT_GDS)" -rd abstract_cells="$(DESIGN_MACROS)" > $(TAG_LIMIT_LAYOUT_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(TAG_LIMIT_LAYOUT_DIR)/gds.log; exit 1; }
	$(CHECK_MACROS) $@

.PHONY: eco-tag-limit
eco-tag-limit: $(TAG_LIMIT_FINAL).gds $(TAG_LIMIT_DESIGN) eco-tag-limit-synth

# OWN CHECKS ON THE ECO
# The scan shift and four-state reset checks of the frozen design run on the ECO's netlist and its
# chain list; the equivalence check proves it against the patched RTL.
TAG_LIMIT_CHECK_SETTINGS = STITCHED_NETLIST=$(TAG_LIMIT_FINAL).v SCAN_CHAINS=$(TAG_LIMIT_LAYOUT_DIR)/scan_chains.tsv \
	CHECKS_DIR=$(TAG_LIMIT_DIR)/checks

.PHONY: check-scan-shift-tag-limit check-reset-x-tag-limit eco-tag-limit-checks
check-scan-shift-tag-limit: $(TAG_LIMIT_FINAL).v
	$(MAKE) --no-print-directory check-scan-shift $(TAG_LIMIT_CHECK_SETTINGS)

check-reset-x-tag-limit: $(TAG_LIMIT_FINAL).v
	$(MAKE) --no-print-directory check-reset-x-layout $(TAG_LIMIT_CHECK_SETTINGS)

TAG_LIMIT_OWN_CHECKS := equiv-tag-limit test-equiv-tag-limit-fails check-scan-shift-tag-limit check-reset-x-tag-limit test-eco-gate-search-fails

eco-tag-limit-checks: $(TAG_LIMIT_OWN_CHECKS)

# PICTURE
# The ECO's cells, selected, in the frame of the region they cover.
TAG_LIMIT_PICTURE_CELLS := tag_limit_* issue.tags_in_use* issue.limit_* issue.tag_limit_copy* regport.control_tag_limit*

$(TAG_LIMIT_FINAL)_cells.png: $(TAG_LIMIT_FINAL).def flow/picture_eco.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_CELLS="$(TAG_LIMIT_PICTURE_CELLS)" \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit flow/picture_eco.tcl \
		> $(TAG_LIMIT_LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(TAG_LIMIT_LAYOUT_DIR)/picture.log; exit 1; }

.PHONY: eco-tag-limit-picture
eco-tag-limit-picture: $(TAG_LIMIT_FINAL)_cells.png

endif
