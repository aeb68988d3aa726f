# ============================================================================
# simulate.mk : simulator command of the netlist runs
# ============================================================================

# A run compiles the files of a list and runs one top in four states:
#   $(SIMULATE) TOP FILE_LIST LOG [PLUSARG...]
# It exits with the simulator's status, 124 after SIM_TIMEOUT seconds.
SIMULATE     = NUM_THREADS=$(NUM_THREADS) tools/simulate.sh
