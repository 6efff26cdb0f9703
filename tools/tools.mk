# SYNTHESIS (gatesyn)
GATESYN := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

# SLVT cells count this share larger than their LVT twins, which keeps them to the critical paths.
SYNTH_SLVT_PRICE := 0.04

# Enables shared by fewer register bits keep their multiplexers.
SYNTH_GATE_MIN_BITS := 8

# Share of the period that synthesis aims at; empty for gatesyn's default of the whole period.
SYNTH_AIM ?=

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
	SYNTH_AIM=$(SYNTH_AIM) \
	$(GATESYN) $(SYNTH_SCRIPT)

# LAYOUT (laypnr, which takes OpenROAD's command line and Tcl)
LAYPNR := laypnr
PNR_RUN = $(LAYPNR) -no_splash -exit

# EQUIVALENCE (eqcheck against the reference that gatesyn writes from the RTL)
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below.
EQCHECK := eqcheck
EQUIV_JOB_TEMPLATE := tools/eqcheck/job.yaml.in
EQUIV_REMOVE_PORTS := tools/eqcheck/remove_ports.py
EQUIV_TOOL_FILES := $(EQUIV_JOB_TEMPLATE) $(EQUIV_REMOVE_PORTS) tools/tools.mk
EQUIV_WALL_S := 3600
equiv_real = $(or $(realpath $(1)),$(error $(1) is missing))

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = '$(subst $(space),'$(comma) ',$(strip $(1)))'

# $(call equiv_prepare,DIR,NETLIST,PORTS) fills DIR/in and the job. The output PORTS are taken off the reference
# and off the copy of the netlist. The synthesis hints also guide the routed netlist, whose registers keep
# their names; eqcheck believes nothing in them.
define equiv_prepare
rm -rf $(call equiv_real,$(1))/in $(call equiv_real,$(1))/job.yaml $(call equiv_real,$(1))/report.json
mkdir -p $(call equiv_real,$(1))/in
$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(3)) \
	--threads 4 --findings $(call equiv_real,$(1))/in/ref.findings -o $(call equiv_real,$(1))/in/ref.v \
	$(abspath $(RTL_FILES)) > $(call equiv_real,$(1))/ref.log 2>&1 \
	|| { tail -n 20 $(call equiv_real,$(1))/ref.log; exit 1; }
$(if $(3),$(PYTHON) $(EQUIV_REMOVE_PORTS) $(2) --top $(DESIGN) $(addprefix --port ,$(3)) \
	-o $(call equiv_real,$(1))/in/net.v,cp $(2) $(call equiv_real,$(1))/in/net.v)
cp -r $(SYNTH_DIR)/hints $(call equiv_real,$(1))/in/hints
sed -e "s|@TOP@|$(DESIGN)|g" \
	-e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	-e "s|@CLOCKS@|$(call quoted_list,$(CLOCK_PORTS))|" \
	-e "s|@CONSTANTS@|$(SCAN_ENABLE_PORT): 0|" \
	-e "s|@WALL@|$(EQUIV_WALL_S)|" \
	$(EQUIV_JOB_TEMPLATE) > $(call equiv_real,$(1))/job.yaml
endef

# $(call equiv_run,DIR,EXIT) passes only when eqcheck ends with EXIT: 0 is a proof, 1 a difference, 2 no answer,
# 3 to 5 a refused input or job. A difference is printed as the report explains it.
define equiv_run
cd $(call equiv_real,$(1)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log; \
	[ $$status -ne 1 ] || $(PYTHON) -c 'import json; print("difference:", json.load(open("report.json"))["why"])'; \
	if [ $$status -ne $(2) ]; then \
		echo "$(if $(filter 0,$(2)),equivalence not proved,no difference found) (exit $$status), see $(call equiv_real,$(1))/run.log"; \
		exit 1; fi; }
endef

EQUIV_PREPARE = $(call equiv_prepare,$(EQUIV_DIR),$(SYNTH_NETLIST),)
EQUIV_RUN = $(call equiv_run,$(EQUIV_DIR),0)

# TOOL PRESENCE
# CI runs this first, so that a missing tool fails loudly rather than skipping a step.
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) laypnr $(POPPY) $(EQCHECK) verilator openroad klayout signoff; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
		echo "found $$tool"; done
