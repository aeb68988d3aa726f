# ============================================================================
# simulate.mk : simulator command of the netlist runs
# ============================================================================

# A run compiles the files of a list and runs one top in four states:
#   $(SIMULATE) TOP FILE_LIST LOG [PLUSARG...]
# It exits with the simulator's status, 124 after SIM_TIMEOUT seconds.
SIMULATE     = NUM_THREADS=$(NUM_THREADS) tools/simulate.sh

# Activity of one instance from a time in ns to the end of the run, as a SAIF
# of its nets, given after the plusargs:
#   $(SIMULATE) TOP FILE_LIST LOG [PLUSARG...] $(call SIM_ACTIVITY,SAIF,INSTANCE,FROM_NS)
# The simulator counts time in steps of the finest precision, 1 fs in the
# testbench. FROM_NS may be a shell variable.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $$(awk -v ns=$(3) 'BEGIN { printf "%.0f", ns * 1e6 }')
