# ============================================================================
# equivalence.mk : equivalence checks of the placed levels
# ============================================================================

# Each level after global placement, with its chains stitched and repaired.
# The partition's check runs in CI; the top's proves its rebuilt merge select
# in make signoff.
EQUIV_STAGE      ?= 9_repair
EQUIV_LEVEL      := build/wfs_part
TOP_EQUIV_LEVEL  := build/wfs_top
EQUIV_BUDGET     ?= 300
TOP_EQUIV_BUDGET ?= 900

# $(1) clocks, $(2) constants, $(3) ports left off, $(4) budget
equiv_env = EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_CLOCKS="$(1)" EQUIV_CONSTANTS="$(2)" \
            EQUIV_OMIT_PORTS="$(3)" EQUIV_BUDGET=$(4) LAYOUT="$(LAYOUT)"

PART_EQUIV_ENV = $(call equiv_env,clk,scan_en=0,scan_out,$(EQUIV_BUDGET))
TOP_EQUIV_ENV  = $(call equiv_env,clk tck,scan_en=0,scan_out,$(TOP_EQUIV_BUDGET))

# The top's mutant changes the rebuilt select's last gate of one bit.
TOP_EQUIV_MUTANT := merge_even_5_next_and2

.PHONY: part-equiv part-equiv-bad top-equiv top-equiv-bad

part-equiv: $(EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	$(PART_ENV) $(PART_EQUIV_ENV) tools/equivalence.sh $(EQUIV_LEVEL)/equiv/check 2>&1 | tee $(EQUIV_LEVEL)/logs/equiv.log

top-equiv: $(TOP_EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	$(TOP_ENV) $(TOP_EQUIV_ENV) tools/equivalence.sh $(TOP_EQUIV_LEVEL)/equiv/check 2>&1 | tee $(TOP_EQUIV_LEVEL)/logs/equiv.log

# Each check must find one gate changed in a copy of the netlist, and say
# so with exit 1 rather than with no answer.
part-equiv-bad: $(EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	status=0; \
	$(PART_ENV) $(PART_EQUIV_ENV) tools/equivalence.sh --mutate $(EQUIV_LEVEL)/equiv/mutant > $(EQUIV_LEVEL)/logs/equiv_bad.log 2>&1 || status=$$?; \
	tail -n 2 $(EQUIV_LEVEL)/logs/equiv_bad.log; \
	test $$status -eq 1

top-equiv-bad: $(TOP_EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	status=0; \
	$(TOP_ENV) $(TOP_EQUIV_ENV) EQUIV_MUTANT=$(TOP_EQUIV_MUTANT) tools/equivalence.sh --mutate $(TOP_EQUIV_LEVEL)/equiv/mutant > $(TOP_EQUIV_LEVEL)/logs/equiv_bad.log 2>&1 || status=$$?; \
	tail -n 2 $(TOP_EQUIV_LEVEL)/logs/equiv_bad.log; \
	test $$status -eq 1
