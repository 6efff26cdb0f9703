# SIMULATION (poppy, four-state from the start)
POPPY := poppy
SIM_THREADS := 4

# $(call sim_run,FILE_LIST,TOP,SEED,LOG) compiles and runs at once. It exits 1 on $error or a failed
# assertion.
sim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	> $(4) 2>&1

# $(call bench_build,DIR,FILES,TOP) compiles a bench through poppy's Verilator interface, as sign-off
# runs benches in Verilator; $(call bench_run,DIR,PLUSARGS,LOG) runs it once. poppy's four-state
# simulation reports the bench's output check at cycle 1, where the outputs leave X.
bench_build = $(POPPY) verilate --binary --timing --top-module $(3) -Wno-fatal -j $(SIM_THREADS) --Mdir $(1)/obj \
	$(2) -o bench > $(1)/build.log 2>&1
bench_run = $(1)/obj/bench $(2) > $(3) 2>&1
