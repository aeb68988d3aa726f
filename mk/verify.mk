# ============================================================================
# verify.mk : model, unit benches and sign-off checks
# ============================================================================

VERILATOR  ?= verilator
SIGNOFF    ?= signoff
CELL_LIB   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ALL_RTL  := rtl/wfs_pkg.sv $(filter-out rtl/wfs_pkg.sv,$(wildcard rtl/*.sv))
SIM_MODELS := $(wildcard tb/models/*.v)
UNIT       := build/unit

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
.PHONY: model-test cases-check model

model-test:
	$(PYTHON) tests/model/test_model.py

# The committed cases must equal a fresh run of their generator.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > /dev/null
	diff -r -q tests/cases build/cases

model: model-test cases-check

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
UNIT_BENCHES := wfs_geometry_tb wfs_part_tb wfs_tap_mbist_tb wfs_sram_models_tb
UNIT_SEEDS   := 1 2

$(UNIT)/%/Vtb: tests/unit/%.sv $(ALL_RTL) $(SIM_MODELS) tests/unit/wfs_pair_ref_pkg.sv
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-SPECIFYIGN --top-module $(shell grep -m1 -oP '^module \K\w+' $<) --prefix Vtb -Mdir $(@D) \
	    $(ALL_RTL) tests/unit/wfs_pair_ref_pkg.sv $(SIM_MODELS) $< -v $(CELL_LIB) > $(@D)/build.log 2>&1

$(UNIT)/%.pass: $(UNIT)/%/Vtb
	for seed in $(UNIT_SEEDS); do \
	    $< +verilator+seed+$$seed +verilator+rand+reset+2 > $(UNIT)/$*.$$seed.log 2>&1; \
	    grep -q '^BENCH PASS' $(UNIT)/$*.$$seed.log || { echo "FAIL $* seed $$seed"; exit 1; }; \
	    ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(UNIT)/$*.$$seed.log || { echo "FAIL $* seed $$seed"; exit 1; }; \
	done
	touch $@

.PHONY: unit
unit: $(foreach b,$(UNIT_BENCHES),$(UNIT)/$(b).pass)

.SECONDARY:

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
.PHONY: targets-part targets-top targets-bad

targets-part: build/wfs_part/place.odb
	$(PYTHON) scripts/check_targets.py part build/wfs_part/place.def --synth build/wfs_part/synth.v

targets-top: build/wfs_top/place.odb
	$(PYTHON) scripts/check_targets.py top build/wfs_top/place.def --lef build/wfs_part/wfs_part.lef

# The check must fail on a placed partition with one macro turned the wrong way
# and one chain cut.
targets-bad: build/wfs_part/place.odb
	sed -e '/u_driver_table.u_macro fakeram_256x64/s/ FN ;/ N ;/' \
	    -e '0,/ SI )/s/ SI )/ D )/' build/wfs_part/place.def > build/targets_bad.def
	! $(PYTHON) scripts/check_targets.py part build/targets_bad.def > build/targets_bad.log
	grep -q 'FAIL  macro orientation' build/targets_bad.log
	grep -q 'FAIL  chains' build/targets_bad.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each partial run gets its own folder, since a run empties the folder first.
SIGNOFF_JOBS ?= 4

.PHONY: bench-part bench-top mutants-top early-part early-top

bench-part:
	$(SIGNOFF) run signoff/wfs_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/bench_part

bench-top:
	$(SIGNOFF) run signoff/wfs_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/bench_top

mutants-top:
	$(SIGNOFF) run signoff/wfs_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_top

early-part: build/wfs_part/place.odb
	$(SIGNOFF) run signoff/wfs_part.toml --early build/wfs_part/place.def -j $(SIGNOFF_JOBS) --out build/ci/early_part

early-top: build/wfs_top/place.odb
	$(SIGNOFF) run signoff/wfs_top.toml --early build/wfs_top/place.def -j $(SIGNOFF_JOBS) --out build/ci/early_top

# ----------------------------------------------------------------------------
# Whole sign-off of both levels and the project's own checks
# ----------------------------------------------------------------------------
# Run with make -k, so that every check runs and each miss shows.
.PHONY: signoff signoff-part signoff-top own-checks vt-mix-final targets-final

signoff-part: part-final
	$(SIGNOFF) run signoff/wfs_part.toml -j 8

signoff-top: top-final signoff-part
	$(SIGNOFF) run signoff/wfs_top.toml -j 8

vt-mix-final: part-final top-final
	$(PYTHON) flow/vt_mix.py build/wfs_part/final.v
	$(PYTHON) flow/vt_mix.py build/wfs_top/final.v

targets-final: part-final top-final
	$(PYTHON) scripts/check_targets.py part build/wfs_part/final.def --synth build/wfs_part/synth.v
	$(PYTHON) scripts/check_targets.py top build/wfs_top/final.def --lef build/wfs_part/wfs_part.lef

own-checks: vt-mix-final targets-final netlist-checks flat-timing

signoff: signoff-part signoff-top own-checks
