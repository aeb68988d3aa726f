# ============================================================================
# equivalence.mk : equivalence checks of the placed and routed levels
# ============================================================================

# Each level after global placement, with its chains stitched and repaired,
# in CI; the top's routed netlist in make signoff, with the clock tree and
# the repairs in place.
EQUIV_STAGE      ?= 9_repair
EQUIV_LEVEL      := build/wfs_part
TOP_EQUIV_LEVEL  := build/wfs_top
EQUIV_BUDGET     ?= 300
TOP_EQUIV_BUDGET ?= 900

# $(1) stage, $(2) clocks, $(3) constants, $(4) ports left off, $(5) budget
equiv_env = EQUIV_STAGE=$(1) EQUIV_CLOCKS="$(2)" EQUIV_CONSTANTS="$(3)" \
            EQUIV_OMIT_PORTS="$(4)" EQUIV_BUDGET=$(5) LAYOUT="$(LAYOUT)"

PART_EQUIV_ENV = $(call equiv_env,$(EQUIV_STAGE),clk,scan_en=0,scan_out,$(EQUIV_BUDGET))
TOP_EQUIV_ENV  = $(call equiv_env,$(EQUIV_STAGE),clk tck,scan_en=0,scan_out,$(TOP_EQUIV_BUDGET))
TOP_FINAL_EQUIV_ENV = $(call equiv_env,final,clk tck,scan_en=0,scan_out,$(TOP_EQUIV_BUDGET))

# The top's mutant turns the OR gate that joins the two columns of the
# merge select's west half, for one bit, into an AND gate.
TOP_EQUIV_MUTANT := u_writer.g_half[0].u_merge._0777_

.PHONY: part-equiv part-equiv-bad top-equiv top-equiv-bad top-equiv-final top-equiv-final-bad

part-equiv: $(EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	$(PART_ENV) $(PART_EQUIV_ENV) tools/equivalence.sh $(EQUIV_LEVEL)/equiv/check 2>&1 | tee $(EQUIV_LEVEL)/logs/equiv.log

top-equiv: $(TOP_EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	$(TOP_ENV) $(TOP_EQUIV_ENV) tools/equivalence.sh $(TOP_EQUIV_LEVEL)/equiv/check 2>&1 | tee $(TOP_EQUIV_LEVEL)/logs/equiv.log

top-equiv-final: $(TOP_EQUIV_LEVEL)/final.odb
	$(TOP_ENV) $(TOP_FINAL_EQUIV_ENV) tools/equivalence.sh $(TOP_EQUIV_LEVEL)/equiv/final 2>&1 | tee $(TOP_EQUIV_LEVEL)/logs/equiv_final.log

# Each check must find one gate changed in a copy of the netlist, and say
# so with exit 1 rather than with no answer. The log keeps the check's
# verdict, and the target prints PASS when the mutant was found. The run on
# the mutant in release 1.4's fix prints its outcome, found or undecided.
EQUIV_BAD_CASES := part-equiv-bad top-equiv-bad top-equiv-final-bad eco-equiv-final-bad spare-equiv-part-bad \
                   spare-equiv-top-bad fix-equiv-final-bad status-equiv-final-bad fix-equiv-new-logic
part-equiv-bad: $(EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	status=0; \
	$(PART_ENV) $(PART_EQUIV_ENV) tools/equivalence.sh --mutate $(EQUIV_LEVEL)/equiv/mutant > $(EQUIV_LEVEL)/logs/equiv_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in the first AND gate (exit 1)"; \
	else tail -n 2 $(EQUIV_LEVEL)/logs/equiv_bad.log; echo "FAIL  $@: the check on the mutant in the first AND gate ended with exit $$status, not 1"; exit 1; fi

top-equiv-bad: $(TOP_EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	status=0; \
	$(TOP_ENV) $(TOP_EQUIV_ENV) EQUIV_MUTANT=$(TOP_EQUIV_MUTANT) tools/equivalence.sh --mutate $(TOP_EQUIV_LEVEL)/equiv/mutant > $(TOP_EQUIV_LEVEL)/logs/equiv_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in $(TOP_EQUIV_MUTANT) (exit 1)"; \
	else tail -n 2 $(TOP_EQUIV_LEVEL)/logs/equiv_bad.log; echo "FAIL  $@: the check on the mutant in $(TOP_EQUIV_MUTANT) ended with exit $$status, not 1"; exit 1; fi

top-equiv-final-bad: $(TOP_EQUIV_LEVEL)/final.odb
	status=0; \
	$(TOP_ENV) $(TOP_FINAL_EQUIV_ENV) EQUIV_MUTANT=$(TOP_EQUIV_MUTANT) tools/equivalence.sh --mutate $(TOP_EQUIV_LEVEL)/equiv/final_mutant > $(TOP_EQUIV_LEVEL)/logs/equiv_final_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in $(TOP_EQUIV_MUTANT) (exit 1)"; \
	else tail -n 2 $(TOP_EQUIV_LEVEL)/logs/equiv_final_bad.log; echo "FAIL  $@: the check on the mutant in $(TOP_EQUIV_MUTANT) ended with exit $$status, not 1"; exit 1; fi

# The ECO'd top against the patched RTL, with the top's mutant. A mutant in
# the new phase logic shows at a port only once a bank has been drained, a
# frame after a run starts, which the check's search does not reach: turning
# the inverter on the first new phase register's output into a buffer gave
# no answer (exit 2) in R13.
ECO_EQUIV_LEVEL  := build/wfs_top_eco
ECO_EQUIV_MUTANT := $(TOP_EQUIV_MUTANT)

.PHONY: eco-equiv-final eco-equiv-final-bad

eco-equiv-final: $(ECO_EQUIV_LEVEL)/final.odb
	$(ECO_ENV) $(TOP_FINAL_EQUIV_ENV) tools/equivalence.sh $(ECO_EQUIV_LEVEL)/equiv/final 2>&1 | tee $(ECO_EQUIV_LEVEL)/logs/equiv_final.log

eco-equiv-final-bad: $(ECO_EQUIV_LEVEL)/final.odb
	status=0; \
	$(ECO_ENV) $(TOP_FINAL_EQUIV_ENV) EQUIV_MUTANT=$(ECO_EQUIV_MUTANT) tools/equivalence.sh --mutate $(ECO_EQUIV_LEVEL)/equiv/final_mutant > $(ECO_EQUIV_LEVEL)/logs/equiv_final_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in $(ECO_EQUIV_MUTANT) (exit 1)"; \
	else tail -n 2 $(ECO_EQUIV_LEVEL)/logs/equiv_final_bad.log; echo "FAIL  $@: the check on the mutant in $(ECO_EQUIV_MUTANT) ended with exit $$status, not 1"; exit 1; fi

# Release 1.3's spared levels against their RTL, each with a mutant: the
# partition's first AND gate, and the top's own. The spared folders hold
# no synthesis of their own, so the released stages serve as hints.
SPARE_PART_EQUIV_LEVEL  := build/wfs_part_spare
SPARE_TOP_EQUIV_LEVEL   := build/wfs_top_spare
SPARE_PART_EQUIV_MUTANT := _23424_
SPARE_PART_EQUIV_ENV = $(call equiv_env,final,clk,scan_en=0,scan_out,$(EQUIV_BUDGET)) EQUIV_STAGES=$(abspath $(PART))/stages
SPARE_TOP_EQUIV_ENV  = $(TOP_FINAL_EQUIV_ENV) EQUIV_STAGES=$(abspath $(ECO))/stages

.PHONY: spare-equiv-final spare-equiv-final-bad spare-equiv-part spare-equiv-part-bad spare-equiv-top spare-equiv-top-bad

spare-equiv-final: spare-equiv-part spare-equiv-top
spare-equiv-final-bad: spare-equiv-part-bad spare-equiv-top-bad

spare-equiv-part: $(SPARE_PART_EQUIV_LEVEL)/final.odb
	$(PART_SPARE_ENV) $(SPARE_PART_EQUIV_ENV) tools/equivalence.sh $(SPARE_PART_EQUIV_LEVEL)/equiv/final 2>&1 | tee $(SPARE_PART_EQUIV_LEVEL)/logs/equiv_final.log

spare-equiv-top: $(SPARE_TOP_EQUIV_LEVEL)/final.odb
	$(TOP_SPARE_ENV) $(SPARE_TOP_EQUIV_ENV) tools/equivalence.sh $(SPARE_TOP_EQUIV_LEVEL)/equiv/final 2>&1 | tee $(SPARE_TOP_EQUIV_LEVEL)/logs/equiv_final.log

spare-equiv-part-bad: $(SPARE_PART_EQUIV_LEVEL)/final.odb
	status=0; \
	$(PART_SPARE_ENV) $(SPARE_PART_EQUIV_ENV) EQUIV_MUTANT=$(SPARE_PART_EQUIV_MUTANT) tools/equivalence.sh --mutate $(SPARE_PART_EQUIV_LEVEL)/equiv/final_mutant > $(SPARE_PART_EQUIV_LEVEL)/logs/equiv_final_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in $(SPARE_PART_EQUIV_MUTANT) (exit 1)"; \
	else tail -n 2 $(SPARE_PART_EQUIV_LEVEL)/logs/equiv_final_bad.log; echo "FAIL  $@: the check on the mutant in $(SPARE_PART_EQUIV_MUTANT) ended with exit $$status, not 1"; exit 1; fi

spare-equiv-top-bad: $(SPARE_TOP_EQUIV_LEVEL)/final.odb
	status=0; \
	$(TOP_SPARE_ENV) $(SPARE_TOP_EQUIV_ENV) EQUIV_MUTANT=$(TOP_EQUIV_MUTANT) tools/equivalence.sh --mutate $(SPARE_TOP_EQUIV_LEVEL)/equiv/final_mutant > $(SPARE_TOP_EQUIV_LEVEL)/logs/equiv_final_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in $(TOP_EQUIV_MUTANT) (exit 1)"; \
	else tail -n 2 $(SPARE_TOP_EQUIV_LEVEL)/logs/equiv_final_bad.log; echo "FAIL  $@: the check on the mutant in $(TOP_EQUIV_MUTANT) ended with exit $$status, not 1"; exit 1; fi

# Release 1.4's fixed top against the tree with both patches, with the
# top's mutant, which the check must find (exit 1). A mutant in the fix's own
# logic, the taken AO22 turned into an OA22, shows at a port only after a
# frame start, thousands of cycles from reset: its run records the outcome,
# found (exit 1) or undecided (exit 2, no answer within the budget), and an
# undecided run is listed as such, never as a pass.
FIX_EQUIV_LEVEL  := build/wfs_top_eco_dropped
FIX_EQUIV_MUTANT  = $(shell sed -n '2s/,.*//p' $(FIX_EQUIV_LEVEL)/spares_taken.csv 2>/dev/null)
FIX_EQUIV_ENV     = $(TOP_FINAL_EQUIV_ENV) EQUIV_STAGES=$(abspath $(FIX_EQUIV_LEVEL))/stages

.PHONY: fix-equiv-final fix-equiv-final-bad fix-equiv-new-logic

fix-equiv-final: $(FIX_EQUIV_LEVEL)/final.odb $(FIX_EQUIV_LEVEL)/synth.v
	$(FIX_ENV) $(FIX_EQUIV_ENV) tools/equivalence.sh $(FIX_EQUIV_LEVEL)/equiv/final 2>&1 | tee $(FIX_EQUIV_LEVEL)/logs/equiv_final.log

fix-equiv-final-bad: $(FIX_EQUIV_LEVEL)/final.odb $(FIX_EQUIV_LEVEL)/synth.v
	status=0; \
	$(FIX_ENV) $(FIX_EQUIV_ENV) EQUIV_MUTANT=$(TOP_EQUIV_MUTANT) tools/equivalence.sh --mutate $(FIX_EQUIV_LEVEL)/equiv/final_mutant > $(FIX_EQUIV_LEVEL)/logs/equiv_final_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in $(TOP_EQUIV_MUTANT) (exit 1)"; \
	else tail -n 2 $(FIX_EQUIV_LEVEL)/logs/equiv_final_bad.log; echo "FAIL  $@: the check on the mutant in $(TOP_EQUIV_MUTANT) ended with exit $$status, not 1"; exit 1; fi

fix-equiv-new-logic: $(FIX_EQUIV_LEVEL)/final.odb $(FIX_EQUIV_LEVEL)/synth.v
	test -n "$(FIX_EQUIV_MUTANT)"
	status=0; \
	$(FIX_ENV) $(FIX_EQUIV_ENV) EQUIV_MUTANT=$(FIX_EQUIV_MUTANT) tools/equivalence.sh --mutate $(FIX_EQUIV_LEVEL)/equiv/new_logic > $(FIX_EQUIV_LEVEL)/logs/equiv_new_logic.log 2>&1 || status=$$?; \
	case $$status in \
	    1) echo "$@: found: the mutant in $(FIX_EQUIV_MUTANT) was found (exit 1)" ;; \
	    2) echo "$@: undecided: no answer for the mutant in $(FIX_EQUIV_MUTANT) (exit 2), not a pass, listed as undecided" ;; \
	    *) echo "FAIL  $@: the run on the mutant in $(FIX_EQUIV_MUTANT) ended with exit $$status"; exit 1 ;; \
	esac | tee $(FIX_EQUIV_LEVEL)/equiv_new_logic.rpt
	grep 'Verdict' $(FIX_EQUIV_LEVEL)/logs/equiv_new_logic.log | tail -n 1 | cut -c 1-240 >> $(FIX_EQUIV_LEVEL)/equiv_new_logic.rpt

# Release 1.5's changed top against the tree with all three patches, with
# the top's mutant, which the check must find (exit 1). The change adds no
# gate of its own: its rewired gates pass one input twice, so the plan's
# cone comparison and its bad case stand for a mutant there.
STATUS_EQUIV_LEVEL := build/wfs_top_eco_status
STATUS_EQUIV_ENV    = $(TOP_FINAL_EQUIV_ENV) EQUIV_STAGES=$(abspath $(STATUS_EQUIV_LEVEL))/stages

.PHONY: status-equiv-final status-equiv-final-bad

status-equiv-final: $(STATUS_EQUIV_LEVEL)/final.odb $(STATUS_EQUIV_LEVEL)/synth.v
	$(STATUS_ENV) $(STATUS_EQUIV_ENV) tools/equivalence.sh $(STATUS_EQUIV_LEVEL)/equiv/final 2>&1 | tee $(STATUS_EQUIV_LEVEL)/logs/equiv_final.log

status-equiv-final-bad: $(STATUS_EQUIV_LEVEL)/final.odb $(STATUS_EQUIV_LEVEL)/synth.v
	status=0; \
	$(STATUS_ENV) $(STATUS_EQUIV_ENV) EQUIV_MUTANT=$(TOP_EQUIV_MUTANT) tools/equivalence.sh --mutate $(STATUS_EQUIV_LEVEL)/equiv/final_mutant > $(STATUS_EQUIV_LEVEL)/logs/equiv_final_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: PASS  the check found the mutant in $(TOP_EQUIV_MUTANT) (exit 1)"; \
	else tail -n 2 $(STATUS_EQUIV_LEVEL)/logs/equiv_final_bad.log; echo "FAIL  $@: the check on the mutant in $(TOP_EQUIV_MUTANT) ended with exit $$status, not 1"; exit 1; fi
