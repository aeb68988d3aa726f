# ============================================================================
# equivalence.mk : equivalence check of the placed partition
# ============================================================================

# The partition after global placement, with its chains stitched and repaired.
EQUIV_STAGE      ?= 9_repair
EQUIV_LEVEL      := build/wfs_part
EQUIV_CLOCKS     := clk
EQUIV_CONSTANTS  := scan_en=0
EQUIV_OMIT_PORTS := scan_out
EQUIV_BUDGET     ?= 300

EQUIV_ENV = EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
            EQUIV_OMIT_PORTS="$(EQUIV_OMIT_PORTS)" EQUIV_BUDGET=$(EQUIV_BUDGET) LAYOUT="$(LAYOUT)"

.PHONY: part-equiv part-equiv-bad

part-equiv: $(EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	$(PART_ENV) $(EQUIV_ENV) tools/equivalence.sh $(EQUIV_LEVEL)/equiv/check 2>&1 | tee $(EQUIV_LEVEL)/logs/equiv.log

# The check must find one gate changed in a copy of the netlist, and say so
# with exit 1 rather than with no answer.
part-equiv-bad: $(EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	status=0; \
	$(PART_ENV) $(EQUIV_ENV) tools/equivalence.sh --mutate $(EQUIV_LEVEL)/equiv/mutant > $(EQUIV_LEVEL)/logs/equiv_bad.log 2>&1 || status=$$?; \
	tail -n 2 $(EQUIV_LEVEL)/logs/equiv_bad.log; \
	test $$status -eq 1
