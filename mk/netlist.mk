# ============================================================================
# netlist.mk : scan, reset and MBIST runs on the layout netlists
# ============================================================================

include tools/simulate.mk

NETLIST_SIM := build/netlist_sim
SIM_STAGE   ?= place
SIM_TIMEOUT ?= 900
CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PART_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/sram_model.v
TOP_MODELS  := $(wildcard tb/models/*.v)
export SIM_TIMEOUT

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A level's routed netlist where the flow has written it, else the netlist of
# SIM_STAGE written from that stage's database. The runs take the netlists as
# the flow left them and never start the flow.
level_source = $(if $(wildcard $(1)/final.v),$(1)/final,$(1)/$(SIM_STAGE))

PART_SOURCE := $(call level_source,$(PART))
TOP_SOURCE  := $(call level_source,$(TOP))

# $(1) level settings, $(2) design, $(3) source without its extension
define netlist_copy
	mkdir -p $(@D)
	if [ "$(notdir $(3))" = final ]; then \
	    test -f $(3).v || { echo "netlist: no $(3).v"; exit 1; }; \
	    $(PYTHON) scripts/netlist_copy.py $(3).v $@; \
	else \
	    test -f $(3).odb || { echo "netlist: neither the routed netlist nor $(3).odb"; exit 1; }; \
	    $($(1)) NETLIST_STAGE=$(notdir $(3)) NETLIST_DIR=$(@D) OMIT_PORTS= $(LAYOUT) flow/netlist.tcl > $(@D)/netlist.log 2>&1; \
	    $(PYTHON) scripts/netlist_copy.py $(@D)/$(2)_check.v $@; \
	fi
endef

$(NETLIST_SIM)/part/netlist.v: FORCE
	$(call netlist_copy,PART_ENV,wfs_part,$(PART_SOURCE))

$(NETLIST_SIM)/top/netlist.v: FORCE
	$(call netlist_copy,TOP_ENV,wfs_top,$(TOP_SOURCE))

# ----------------------------------------------------------------------------
# Chain tables
# ----------------------------------------------------------------------------
# Lengths and inversions are traced in the netlist, and again in the DEF of
# the same stage, which must agree.
$(NETLIST_SIM)/part/chains.txt: $(NETLIST_SIM)/part/netlist.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py part $< $@ --def $(PART_SOURCE).def | tee $(@D)/chains.log

$(NETLIST_SIM)/top/chains.txt: $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/chains.txt scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py top $< $@ --part-table $(NETLIST_SIM)/part/chains.txt \
	    --def $(TOP_SOURCE).def | tee $(@D)/chains.log

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(1) file list, $(2) sources, the PDK's cell models following
define file_list
	mkdir -p $(dir $(1))
	printf '%s\n' $(2) $(foreach model,$(CELL_MODELS),'-v $(model)') > $(1)
endef

# A run passes on a clean exit with BENCH PASS and no BENCH FAIL in its log.
# $(1) log
define verdict
	grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1) || \
	    { grep -m 8 'BENCH FAIL' $(1) || true; echo "FAIL  $(1)"; exit 1; }
	echo "PASS  $(1)"
endef

PART_SCAN  := tests/scan/scan_shift.sv tests/scan/wfs_part_scan_tb.sv
TOP_SCAN   := tests/scan/scan_shift.sv tests/scan/wfs_top_scan_tb.sv
PART_NET   := $(NETLIST_SIM)/part/netlist.v $(PART_MODELS)
TOP_NET    := $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/netlist.v $(TOP_MODELS)

.PHONY: scan-part scan-top scan-part-bad fourstate-part fourstate-top fourstate-bad
.PHONY: mbist-netlist mbist-netlist-bad netlist-checks

# ----------------------------------------------------------------------------
# Scan shift at 100 MHz
# ----------------------------------------------------------------------------
scan-part: $(NETLIST_SIM)/part/chains.txt
	$(call file_list,$(NETLIST_SIM)/part/scan.f,$(PART_SCAN) $(PART_NET))
	$(SIMULATE) wfs_part_scan_tb $(NETLIST_SIM)/part/scan.f $(NETLIST_SIM)/part/scan.log +chains=$<
	$(call verdict,$(NETLIST_SIM)/part/scan.log)
	test $$(grep -c '^chain ' $(NETLIST_SIM)/part/scan.log) -eq 4

scan-top: $(NETLIST_SIM)/top/chains.txt
	$(call file_list,$(NETLIST_SIM)/top/scan.f,$(TOP_SCAN) $(TOP_NET))
	$(SIMULATE) wfs_top_scan_tb $(NETLIST_SIM)/top/scan.f $(NETLIST_SIM)/top/scan.log +chains=$<
	$(call verdict,$(NETLIST_SIM)/top/scan.log)
	test $$(grep -c '^chain ' $(NETLIST_SIM)/top/scan.log) -eq 20

# A copy of the partition with chain 0 cut, chain 1 one flip-flop short and
# chains 2 and 3 swapped must fail on each, against the good netlist's table.
scan-part-bad: $(NETLIST_SIM)/part/chains.txt
	mkdir -p $(NETLIST_SIM)/part/bad
	$(PYTHON) scripts/scan_chains.py part $(NETLIST_SIM)/part/netlist.v $(NETLIST_SIM)/part/bad/chains.txt \
	    --break $(NETLIST_SIM)/part/bad/netlist.v > $(NETLIST_SIM)/part/bad/break.log
	$(call file_list,$(NETLIST_SIM)/part/bad/scan.f,$(PART_SCAN) $(NETLIST_SIM)/part/bad/netlist.v $(PART_MODELS))
	$(SIMULATE) wfs_part_scan_tb $(NETLIST_SIM)/part/bad/scan.f $(NETLIST_SIM)/part/bad/scan.log +chains=$<
	grep 'BENCH FAIL' $(NETLIST_SIM)/part/bad/scan.log
	! grep -q '^BENCH PASS$$' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 0: no marker' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 1: length' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 2: carries the pattern of chain 3' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 3: carries the pattern of chain 2' $(NETLIST_SIM)/part/bad/scan.log

# ----------------------------------------------------------------------------
# Outputs known after reset, from an unknown start
# ----------------------------------------------------------------------------
fourstate-part: $(NETLIST_SIM)/part/netlist.v
	$(call file_list,$(NETLIST_SIM)/part/reset.f,tests/fourstate/wfs_part_reset_tb.sv $(PART_NET))
	$(SIMULATE) wfs_part_reset_tb $(NETLIST_SIM)/part/reset.f $(NETLIST_SIM)/part/reset.log
	$(call verdict,$(NETLIST_SIM)/part/reset.log)

fourstate-top: $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/netlist.v
	$(call file_list,$(NETLIST_SIM)/top/reset.f,tests/fourstate/wfs_top_reset_tb.sv $(TOP_NET))
	$(SIMULATE) wfs_top_reset_tb $(NETLIST_SIM)/top/reset.f $(NETLIST_SIM)/top/reset.log
	$(call verdict,$(NETLIST_SIM)/top/reset.log)

# Without rst_n the control outputs stay unknown at both levels, which the
# check must report.
fourstate-bad: $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/netlist.v
	$(call file_list,$(NETLIST_SIM)/part/reset.f,tests/fourstate/wfs_part_reset_tb.sv $(PART_NET))
	$(call file_list,$(NETLIST_SIM)/top/reset.f,tests/fourstate/wfs_top_reset_tb.sv $(TOP_NET))
	$(SIMULATE) wfs_part_reset_tb $(NETLIST_SIM)/part/reset.f $(NETLIST_SIM)/part/reset_bad.log +reset_cycles=0
	$(SIMULATE) wfs_top_reset_tb $(NETLIST_SIM)/top/reset.f $(NETLIST_SIM)/top/reset_bad.log +reset_cycles=0
	grep 'BENCH FAIL' $(NETLIST_SIM)/part/reset_bad.log $(NETLIST_SIM)/top/reset_bad.log
	! grep -q '^BENCH PASS$$' $(NETLIST_SIM)/part/reset_bad.log $(NETLIST_SIM)/top/reset_bad.log
	grep -q 'BENCH FAIL: control outputs unknown' $(NETLIST_SIM)/part/reset_bad.log
	grep -q 'BENCH FAIL: control outputs unknown' $(NETLIST_SIM)/top/reset_bad.log

# ----------------------------------------------------------------------------
# MBIST through the TAP at 1.0625 GHz
# ----------------------------------------------------------------------------
# The fault text must match exactly one SRAM model's instance path, and the
# fail map must then hold that macro alone.
MBIST_FAULT     ?= u_part2.u_coef_table
MBIST_FAULT_BIT ?= 26
MBIST_PERIOD    := +period_ns=0.941176

mbist-netlist: $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/netlist.v
	$(call file_list,$(NETLIST_SIM)/top/bench.f,$(BENCH_FILES) $(TOP_NET))
	$(SIMULATE) wfs_tb $(NETLIST_SIM)/top/bench.f $(NETLIST_SIM)/top/mbist.log +test=mbist $(MBIST_PERIOD)
	$(call verdict,$(NETLIST_SIM)/top/mbist.log)
	$(SIMULATE) wfs_tb $(NETLIST_SIM)/top/bench.f $(NETLIST_SIM)/top/mbist_fault.log +test=mbist_fault \
	    +mem_fault=$(MBIST_FAULT) +fault_bit=$(MBIST_FAULT_BIT) $(MBIST_PERIOD)
	$(call verdict,$(NETLIST_SIM)/top/mbist_fault.log)
	grep 'stuck at 1' $(NETLIST_SIM)/top/mbist_fault.log
	test $$(grep -c 'stuck at 1' $(NETLIST_SIM)/top/mbist_fault.log) -eq 1

# The passing run, given a faulty macro, must fail on the fail map.
mbist-netlist-bad: $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/netlist.v
	$(call file_list,$(NETLIST_SIM)/top/bench.f,$(BENCH_FILES) $(TOP_NET))
	$(SIMULATE) wfs_tb $(NETLIST_SIM)/top/bench.f $(NETLIST_SIM)/top/mbist_bad.log +test=mbist \
	    +mem_fault=$(MBIST_FAULT) $(MBIST_PERIOD)
	grep 'BENCH FAIL' $(NETLIST_SIM)/top/mbist_bad.log
	! grep -q '^BENCH PASS$$' $(NETLIST_SIM)/top/mbist_bad.log
	grep -q "MBIST fail map $$(printf '%09x' $$((1 << $(MBIST_FAULT_BIT))))" $(NETLIST_SIM)/top/mbist_bad.log

# Each run takes the threads that it is given, so the checks run one at a time.
.NOTPARALLEL: netlist-checks

netlist-checks: scan-part scan-top fourstate-part fourstate-top mbist-netlist
netlist-checks: scan-part-bad fourstate-bad mbist-netlist-bad
