# ============================================================================
# flat.mk : flat timing of the top with its partitions
# ============================================================================

FLAT           := build/flat
FLAT_CORNERS   := SS FF
FLAT_PART_SPEF ?= $(PART)/final.spef

# The run takes both levels' routed netlists and parasitics as the flow left
# them and never starts the flow, so a missing file fails the check.
FLAT_ENV = $(COMMON_ENV) NUM_THREADS=$(NUM_THREADS) TOP_DIR=$(TOP) PART_DIR=$(PART) SDC=constraints/wfs_top.sdc \
           TOP_MEMORIES="$(TOP_MACROS)" PART_MEMORIES="$(PART_MACROS)" \
           TOP_REPORT=build/signoff/wfs_top/report.json \
           PART_REPORT=build/signoff/wfs_part/report.json

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, as in sign-off, because with
# several corners loaded a generated clock's latency can mix them. Both
# corners run before the verdict.
flat-timing:
	mkdir -p $(FLAT)
	rm -f $(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(corner).rpt)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	    $(FLAT_ENV) FLAT_DIR=$(FLAT) CORNER=$$corner PART_SPEF=$(FLAT_PART_SPEF) \
	        $(LAYOUT) flow/flat_timing.tcl 2>&1 | tee $(FLAT)/flat_$$corner.log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The check must fail where the partitions' parasitics annotate nothing: here
# a copy of their SPEF in which no name matches the netlist.
flat-timing-bad:
	mkdir -p $(FLAT)/bad
	sed '/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9]* \)/\1renamed_/' $(PART)/final.spef > $(FLAT)/bad/renamed.spef
	! $(FLAT_ENV) FLAT_DIR=$(FLAT)/bad CORNER=SS PART_SPEF=$(FLAT)/bad/renamed.spef \
	    $(LAYOUT) flow/flat_timing.tcl > $(FLAT)/bad/flat_SS.log 2>&1
	grep -q '^FAIL .* warnings while the parasitics were read' $(FLAT)/bad/flat_SS.log
	grep -q '^FAIL .* loaded drivers without full parasitics' $(FLAT)/bad/flat_SS.log
	grep '^FAIL' $(FLAT)/bad/flat_SS.log
