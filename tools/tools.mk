# SYNTHESIS (gatesyn)
GATESYN := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

# SLVT cells count this share larger than their LVT twins, which keeps them to the critical paths.
SYNTH_SLVT_PRICE := 0.04

# Enables shared by fewer register bits keep their multiplexers.
SYNTH_GATE_MIN_BITS := 8

SYNTH_RUN = SYNTH_TOP=$(DESIGN) \
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
	SYNTH_RTL="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(abspath $(SDC_FUNC)) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_MACRO_LIST=$(abspath $(MACRO_LIST)) \
	SYNTH_RESETS="$(RESET_PORTS)" \
	SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) \
	SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
	$(GATESYN) $(SYNTH_SCRIPT)

# LAYOUT (laypnr, which takes OpenROAD's command line and Tcl)
LAYPNR := laypnr
PNR_RUN = $(LAYPNR) -no_splash -exit

# EQUIVALENCE (eqcheck against the reference that gatesyn writes from the RTL)
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below.
EQCHECK := eqcheck
EQUIV_JOB_TEMPLATE := tools/eqcheck/job.yaml.in
EQUIV_TOOL_FILES := $(EQUIV_JOB_TEMPLATE) tools/tools.mk
EQUIV_WALL_S := 3600
EQUIV_REAL = $(or $(realpath $(EQUIV_DIR)),$(error $(EQUIV_DIR) is missing))

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = '$(subst $(space),'$(comma) ',$(strip $(1)))'

define EQUIV_PREPARE
rm -rf $(EQUIV_REAL)/in $(EQUIV_REAL)/job.yaml $(EQUIV_REAL)/report.json
mkdir -p $(EQUIV_REAL)/in
$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	--findings $(EQUIV_REAL)/in/ref.findings -o $(EQUIV_REAL)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_REAL)/ref.log 2>&1 \
	|| { tail -n 20 $(EQUIV_REAL)/ref.log; exit 1; }
cp $(SYNTH_NETLIST) $(EQUIV_REAL)/in/net.v
cp -r $(SYNTH_DIR)/hints $(EQUIV_REAL)/in/hints
sed -e "s|@TOP@|$(DESIGN)|g" \
	-e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	-e "s|@CLOCKS@|$(call quoted_list,$(CLOCK_PORTS))|" \
	-e "s|@CONSTANTS@|$(SCAN_ENABLE_PORT): 0|" \
	-e "s|@WALL@|$(EQUIV_WALL_S)|" \
	$(EQUIV_JOB_TEMPLATE) > $(EQUIV_REAL)/job.yaml
endef

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or job.
define EQUIV_RUN
cd $(EQUIV_REAL) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status), see $(EQUIV_REAL)/run.log"; exit 1; fi; }
endef

.PHONY: eqcheck
eqcheck: equiv

# TOOL PRESENCE
# CI runs this first, so that a missing tool fails loudly rather than skipping a step.
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) laypnr $(POPPY) $(EQCHECK) verilator openroad klayout signoff; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
		echo "found $$tool"; done
