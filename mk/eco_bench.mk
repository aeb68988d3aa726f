# ============================================================================
# eco_bench.mk : patched testbench against release 1.1's RTL
# ============================================================================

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

.PHONY: eco-bench-old

eco-bench-old: $(ECO_OLD)/Vtb
	for test in $(ECO_OLD_TESTS); do \
	    $< +test=$$test $(ECO_OLD_RUN) > $(ECO_OLD)/$$test.log 2>&1 || true; \
	    grep -m 2 'BENCH FAIL driver stream: frame [0-9]* beat [0-9]* carries phase 0, the frame ran at phase [1-9]' \
	        $(ECO_OLD)/$$test.log || { echo "FAIL  $$test: no phase failure in $(ECO_OLD)/$$test.log"; exit 1; }; \
	    ! grep -q 'BENCH PASS' $(ECO_OLD)/$$test.log || { echo "FAIL  $$test passed on release 1.1"; exit 1; }; \
	done
