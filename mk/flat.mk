# ============================================================================
# flat.mk : flat timing and IR drop of the top with its partitions
# ============================================================================

FLAT           := build/flat
FLAT_CORNERS   := SS FF
FLAT_PART_SPEF ?= $(CHECK_PART)/final.spef

# The run takes both levels' routed netlists and parasitics as the flow left
# them and never starts the flow, so a missing file fails the check.
FLAT_ENV = $(COMMON_ENV) NUM_THREADS=$(NUM_THREADS) TOP_DIR=$(CHECK_TOP) PART_DIR=$(CHECK_PART) SDC=$(CHECK_TREE)/constraints/wfs_top.sdc \
           TOP_MEMORIES="$(TOP_MACROS)" PART_MEMORIES="$(PART_MACROS)" \
           TOP_REPORT=build/signoff/$(CHECK_TOP_RUN)/report.json \
           PART_REPORT=build/signoff/$(CHECK_PART_RUN)/report.json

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
	sed '/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9]* \)/\1renamed_/' $(CHECK_PART)/final.spef > $(FLAT)/bad/renamed.spef
	! $(FLAT_ENV) FLAT_DIR=$(FLAT)/bad CORNER=SS PART_SPEF=$(FLAT)/bad/renamed.spef \
	    $(LAYOUT) flow/flat_timing.tcl > $(FLAT)/bad/flat_SS.log 2>&1
	grep -q '^FAIL .* warnings while the parasitics were read' $(FLAT)/bad/flat_SS.log
	grep -q '^FAIL .* loaded drivers without full parasitics' $(FLAT)/bad/flat_SS.log
	echo "flat-timing-bad: PASS  flat timing rejected the partitions' parasitics with renamed nets"

# ----------------------------------------------------------------------------
# Flat IR drop
# ----------------------------------------------------------------------------
# The run takes both levels' routed layouts and the power tables of their
# sign-off workload runs, and never starts either, so a missing file fails it.
# The bumps are placed afresh on the top's straps by the generator of the
# bump list.
FLAT_IR            ?= build/flat_ir
FLAT_IR_SCALE      := 1.25
FLAT_IR_NETS       := VDD VSS
FLAT_IR_THREADS    := 4
FLAT_IR_BUMP_GRID  ?= edges
FLAT_IR_TOP        ?= $(CHECK_TOP)
FLAT_IR_PART       ?= $(CHECK_PART)
FLAT_IR_TOP_POWER  ?= build/signoff/$(CHECK_TOP_RUN)/power/instances.tsv
FLAT_IR_PART_POWER ?= build/signoff/$(CHECK_PART_RUN)/power/instances.tsv
OPENROAD           ?= openroad

FLAT_IR_ENV = $(COMMON_ENV) NUM_THREADS=$(FLAT_IR_THREADS) TOP_DEF=$(FLAT_IR_TOP)/final.def \
              PART_DEF=$(FLAT_IR_PART)/final.def PART_LEF=$(FLAT_IR_PART)/wfs_part.lef \
              TOP_MEMORIES="$(TOP_MACROS)" PART_MEMORIES="$(PART_MACROS)"

# $(1) output folder, $(2) rails, $(3) case file or nothing. The verdict is
# drawn whatever the analysis left, so a missing result fails there too.
define flat_ir_run
	rm -rf $(1) && mkdir -p $(1); \
	$(PYTHON) flow/flat_ir.py prepare --out $(1) --top-def $(FLAT_IR_TOP)/final.def --part-def $(FLAT_IR_PART)/final.def \
	    --top-power $(FLAT_IR_TOP_POWER) --part-power $(FLAT_IR_PART_POWER) \
	    --top-limits signoff/$(CHECK_TOP_RUN).limits.toml --part-limits signoff/$(CHECK_PART_RUN).limits.toml \
	    --platform $(PLATFORM_DIR) --scale $(FLAT_IR_SCALE) --bump-grid $(FLAT_IR_BUMP_GRID) $(if $(3),--case $(3)) || exit 1; \
	status=0; \
	$(FLAT_IR_ENV) FLAT_IR_DIR=$(1) FLAT_IR_NETS="$(2)" \
	    $(OPENROAD) -no_splash -no_init -threads $(FLAT_IR_THREADS) -exit flow/flat_ir.tcl > $(1)/flat_ir.log 2>&1 \
	    || status=1; \
	$(PYTHON) flow/flat_ir.py judge --out $(1) --log $(1)/flat_ir.log --nets $(2) || status=1; \
	exit $$status
endef

.PHONY: flat-ir flat-ir-before flat-ir-bad

flat-ir:
	$(call flat_ir_run,$(FLAT_IR),$(FLAT_IR_NETS),)

# The map before the bump grid reached the die's edges (R9). Its drop is over
# the limit, so only the maps and the report are kept: the run's output goes
# to its log, and the target fails only where the maps are missing.
flat-ir-before:
	@status=0; \
	$(MAKE) --no-print-directory -o signoff-top-status -o signoff-part-spare flat-ir FLAT_IR=$(FLAT_IR)_before \
	    FLAT_IR_BUMP_GRID=inset > $(FLAT_IR)_before.log 2>&1 || status=$$?; \
	test -f $(FLAT_IR)_before/VDD.map.png && test -f $(FLAT_IR)_before/VSS.map.png || \
	    { tail -n 5 $(FLAT_IR)_before.log; echo "FAIL  flat-ir-before: no maps in $(FLAT_IR)_before"; exit 1; }; \
	if [ $$status -ne 0 ]; then verdict="over the limit, as before R9's bump change"; else verdict="within the limit"; fi; \
	echo "flat-ir-before: maps drawn with the bumps inset, $$verdict (report $(FLAT_IR)_before/flat_ir.rpt, log $(FLAT_IR)_before.log)"

# The check must fail where the bumps stand at four times their pitch, one
# rail being enough to show it.
flat-ir-bad:
	! ( $(call flat_ir_run,$(FLAT_IR)_bad,VDD,tests/cases/flat_ir_sparse_bumps/case.toml) ) > $(FLAT_IR)_bad.log 2>&1
	grep -q '^FAIL VDD: worst drop .* over the limit' $(FLAT_IR)_bad/flat_ir.rpt
	echo "flat-ir-bad: PASS  the flat IR check rejected VDD with the bumps at four times their pitch, $$(sed -n 's/^FAIL VDD: worst drop \([^ ]* [^ ]*\).*/worst drop \1/p' $(FLAT_IR)_bad/flat_ir.rpt)"

# ----------------------------------------------------------------------------
# Leakage
# ----------------------------------------------------------------------------
# Each level's own cells at SS and TT from its final database, and the flat
# block as the top with four partitions.
LEAKAGE         := build/leakage
LEAKAGE_CORNERS := SS TT

.PHONY: leakage

leakage: check-levels
	mkdir -p $(LEAKAGE)
	for corner in $(LEAKAGE_CORNERS); do \
	    $(CHECK_PART_ENV) CORNER=$$corner $(LAYOUT) flow/leakage.tcl > $(LEAKAGE)/wfs_part_$$corner.log 2>&1 || exit 1; \
	    $(CHECK_TOP_ENV) CORNER=$$corner $(LAYOUT) flow/leakage.tcl > $(LEAKAGE)/wfs_top_$$corner.log 2>&1 || exit 1; \
	done
	grep -h '^leakage wfs_' $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE)/wfs_part_$(corner).log $(LEAKAGE)/wfs_top_$(corner).log) | \
	    awk '{ value[$$2 " " $$3] = $$4; print } \
	         END { n = split("$(LEAKAGE_CORNERS)", corners, " "); \
	               for (i = 1; i <= n; i++) { \
	                   c = corners[i]; \
	                   if (!((("wfs_top " c) in value) && (("wfs_part " c) in value))) { print "leakage: no figure at " c; exit 1 } \
	                   printf "leakage flat %s %.3f mW\n", c, value["wfs_top " c] + 4 * value["wfs_part " c] } }' \
	    | tee $(LEAKAGE)/leakage.rpt
