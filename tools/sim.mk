# SIMULATION (poppy, four-state from the start)
POPPY := poppy
SIM_THREADS := 4

# $(call sim_run,FILE_LIST,TOP,SEED,LOG) compiles and runs at once. It exits 1 on $error or a failed
# assertion.
sim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	> $(4) 2>&1
