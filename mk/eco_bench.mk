# ============================================================================
# eco_bench.mk : checks of the phase ECO's model and testbench
# ============================================================================

# ----------------------------------------------------------------------------
# Patched model
# ----------------------------------------------------------------------------
.PHONY: eco-model-test eco-model-bad

eco-model-test: build/eco/design.json
	$(PYTHON) $(ECO_TREE)/tests/model/test_model.py

# The model's end check excuses only banks whose frame a stop ended. In the
# back-pressure case that is bank 6, and bank 5 before it, marked unsent, must
# fail the check with its own message.
ECO_MODEL_BAD    := build/eco/model_bad
ECO_MODEL_DAMAGE  = import sys; sys.path.insert(0, "$(ECO_TREE)/model"); import gen_cases; \
                    case = gen_cases.case_backpressure(); \
                    print("stopped banks", [bank.index for bank in case.model.banks if bank.stopped]); \
                    case.model.banks[5].sent = False; case.model.finish(case.frames)

eco-model-bad: build/eco/design.json
	mkdir -p $(ECO_MODEL_BAD)
	! $(PYTHON) -c '$(ECO_MODEL_DAMAGE)' > $(ECO_MODEL_BAD)/finish.log 2>&1
	grep -q -x 'stopped banks \[6\]' $(ECO_MODEL_BAD)/finish.log
	grep -q -x 'wfs_model.ModelError: bank 5 is never sent' $(ECO_MODEL_BAD)/finish.log
	echo "eco-model-bad: PASS  the patched model's end check rejected the case in which bank 5 is never sent"

# ----------------------------------------------------------------------------
# Patched bench against release 1.1's RTL
# ----------------------------------------------------------------------------
ECO_OLD       := build/eco/bench_old
ECO_OLD_BENCH := $(addprefix $(ECO_TREE)/tb/,wfs_tb_pkg.sv wfs_tb_source.sv wfs_tb_sink.sv wfs_tb_tap.sv wfs_tb.sv)
ECO_OLD_RUN   := +verilator+seed+1 +verilator+rand+reset+2 +period_ns=0.941176 +cases=$(ECO_TREE)/tests/cases
ECO_OLD_TESTS := pattern reset_clk

# The frozen RTL sends zero in the phase field, so the patched bench must
# fail on it with the phase check's own message.
$(ECO_OLD)/Vtb: build/eco/design.json $(ALL_RTL) $(SIM_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --x-initial unique --x-assign unique --top-module wfs_tb --prefix Vtb -Mdir $(@D) \
	    $(ALL_RTL) $(SIM_MODELS) $(ECO_OLD_BENCH) -v $(CELL_LIB) > $(@D)/build.log 2>&1

.PHONY: eco-bench-old eco-bench-bad

eco-bench-old: $(ECO_OLD)/Vtb
	for test in $(ECO_OLD_TESTS); do \
	    $< +test=$$test $(ECO_OLD_RUN) > $(ECO_OLD)/$$test.log 2>&1 || true; \
	    grep -q 'BENCH FAIL driver stream: frame [0-9]* beat [0-9]* carries phase 0, the frame ran at phase [1-9]' \
	        $(ECO_OLD)/$$test.log || { echo "FAIL  $$test: no phase failure in $(ECO_OLD)/$$test.log"; exit 1; }; \
	    ! grep -q 'BENCH PASS' $(ECO_OLD)/$$test.log || { echo "FAIL  $$test passed on release 1.1"; exit 1; }; \
	done
	echo "eco-bench-old: PASS  the patched bench rejected release 1.1's RTL on the phase in $(ECO_OLD_TESTS)"

# ----------------------------------------------------------------------------
# Patched bench against a header fault
# ----------------------------------------------------------------------------
# A copy of the patched RTL drives header bit 197 high, which the bench's
# zero check must report. The pattern run offers the first bank soonest, and
# the bench stops after 32 errors, so the run ends within that bank.
ECO_BAD     := build/eco/bench_bad
ECO_BAD_RTL  = $(patsubst $(ECO_TREE)/rtl/%,$(ECO_BAD)/rtl/%,$(ECO_RTL))

eco-bench-bad: build/eco/design.json
	mkdir -p $(ECO_BAD)/rtl
	cp $(ECO_RTL) $(ECO_BAD)/rtl/
	sed -i "s/drv_data\[197\]     <= 1'b0;/drv_data[197]     <= 1'b1;/" $(ECO_BAD)/rtl/wfs_out_merge.sv
	test $$(grep -c "drv_data\[197\]     <= 1'b1;" $(ECO_BAD)/rtl/wfs_out_merge.sv) -eq 1
	$(call file_list,$(ECO_BAD)/bench.f,$(ECO_BAD_RTL) $(SIM_MODELS) $(ECO_BENCH))
	$(SIMULATE) wfs_tb $(ECO_BAD)/bench.f $(ECO_BAD)/pattern.log +test=pattern +period_ns=0.941176 \
	    +cases=$(ECO_TREE)/tests/cases || true
	grep -q 'BENCH FAIL driver stream: beat [0-9]* offered in frame [0-9]* with header bit 197 set' $(ECO_BAD)/pattern.log
	! grep -q 'BENCH PASS' $(ECO_BAD)/pattern.log
	echo "eco-bench-bad: PASS  the patched bench rejected the copy that sets header bit 197"
