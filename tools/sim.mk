# ------------------------------------------------------------------
# sim.mk    How the netlist simulations and timing checks run
# ------------------------------------------------------------------

# ==================================================================
# Programs
# ==================================================================

SIMULATOR = poppy
LAYOUT   ?= laypnr
SIM_SEED ?= 1

# ==================================================================
# Steps
# ==================================================================

# Four-state netlist simulation with the cells' timing left out
run_netlist_sim = $(SIMULATOR) sim -nospecify --seed $(SIM_SEED)

# Four-state simulation of the RTL with an own bench
run_rtl_sim = $(SIMULATOR) sim --seed $(SIM_SEED)

# A timing session that runs one script and ends
run_timing_check = $(LAYOUT) -exit

# The same commands for the tests of the checks
export CHECK_SIMULATION = $(run_netlist_sim)
export CHECK_TIMING     = $(run_timing_check)
