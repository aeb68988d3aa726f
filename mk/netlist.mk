# ============================================================================
# netlist.mk : scan, reset, MBIST and virus runs on the layout netlists
# ============================================================================

include tools/simulate.mk

NETLIST_SIM := build/netlist_sim
SIM_STAGE   ?= place
SIM_TIMEOUT ?= 900
CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The runs of the whole bench take the patched bench and its cases, since
# the routed top carries the phase ECO.
ECO_BENCH   := $(addprefix $(ECO_TREE)/,$(BENCH_FILES))
ECO_CASES   := +cases=$(ECO_TREE)/tests/cases

# The checked release's own bench and cases
CHECK_BENCH  = $(addprefix $(CHECK_TREE)/,$(BENCH_FILES))
CHECK_CASES  = +cases=$(CHECK_TREE)/tests/cases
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

# The choice is made when a run starts, since make signoff writes the routed
# netlists after it has read this file.
PART_SOURCE = $(call level_source,$(CHECK_PART))
TOP_SOURCE  = $(call level_source,$(CHECK_TOP))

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
	$(call netlist_copy,CHECK_PART_ENV,wfs_part,$(PART_SOURCE))

$(NETLIST_SIM)/top/netlist.v: FORCE
	$(call netlist_copy,CHECK_TOP_ENV,wfs_top,$(TOP_SOURCE))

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
.PHONY: mbist-netlist mbist-netlist-bad netlist-checks scan-spare-bad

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
	grep -q 'BENCH FAIL' $(NETLIST_SIM)/part/bad/scan.log
	! grep -q '^BENCH PASS$$' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 0: no marker' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 1: length' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 2: carries the pattern of chain 3' $(NETLIST_SIM)/part/bad/scan.log
	grep -q 'BENCH FAIL chain 3: carries the pattern of chain 2' $(NETLIST_SIM)/part/bad/scan.log
	echo "scan-part-bad: PASS  the scan bench rejected the netlist with four chains broken or crossed"

# The spared partition's netlist must hold spare flip-flops off the chains,
# and a copy with one ordinary flip-flop taken off its chain, one with a
# spare group renamed and one with a spare flip-flop's SE on scan_en must
# each fail.
SPARE_BAD := $(NETLIST_SIM)/part/spare_bad

scan-spare-bad: $(NETLIST_SIM)/part/chains.txt
	mkdir -p $(SPARE_BAD)
	grep -q '^spare flip-flops off the chains: [1-9][0-9]*, accepted by name$$' $(NETLIST_SIM)/part/chains.log
	$(PYTHON) scripts/scan_chains.py part $(NETLIST_SIM)/part/netlist.v $(SPARE_BAD)/good.txt \
	    --unchain $(SPARE_BAD)/unchained.v > $(SPARE_BAD)/unchain.log
	sed 's/\bspare_g000_/extra_g000_/g' $(NETLIST_SIM)/part/netlist.v > $(SPARE_BAD)/renamed.v
	sed 's/\.SE(spare_g000_lo)/.SE(scan_en)/' $(NETLIST_SIM)/part/netlist.v > $(SPARE_BAD)/untied.v
	! cmp -s $(NETLIST_SIM)/part/netlist.v $(SPARE_BAD)/untied.v
	! $(PYTHON) scripts/scan_chains.py part $(SPARE_BAD)/unchained.v $(SPARE_BAD)/chains.txt > $(SPARE_BAD)/unchained.log
	grep -q '^FAIL  .*, 1 on none and not spare (first: ' $(SPARE_BAD)/unchained.log
	! $(PYTHON) scripts/scan_chains.py part $(SPARE_BAD)/renamed.v $(SPARE_BAD)/chains.txt > $(SPARE_BAD)/renamed.log
	grep -q '^FAIL  .*, 1 on none and not spare (first: extra_g000_sdf)$$' $(SPARE_BAD)/renamed.log
	! $(PYTHON) scripts/scan_chains.py part $(SPARE_BAD)/untied.v $(SPARE_BAD)/chains.txt > $(SPARE_BAD)/untied.log
	grep -q '^FAIL  spare flip-flop spare_g000_sdf off the chains: SE not tied$$' $(SPARE_BAD)/untied.log
	echo "scan-spare-bad: PASS  the chain check rejected all three copies, as it must"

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
	grep -q 'BENCH FAIL' $(NETLIST_SIM)/part/reset_bad.log
	grep -q 'BENCH FAIL' $(NETLIST_SIM)/top/reset_bad.log
	! grep -q '^BENCH PASS$$' $(NETLIST_SIM)/part/reset_bad.log $(NETLIST_SIM)/top/reset_bad.log
	grep -q 'BENCH FAIL: control outputs unknown' $(NETLIST_SIM)/part/reset_bad.log
	grep -q 'BENCH FAIL: control outputs unknown' $(NETLIST_SIM)/top/reset_bad.log
	echo "fourstate-bad: PASS  the reset benches rejected both levels run without a reset"

# ----------------------------------------------------------------------------
# MBIST through the TAP at 1.0625 GHz
# ----------------------------------------------------------------------------
# The fault text must match exactly one SRAM model's instance path, and the
# fail map must then hold that macro alone.
MBIST_FAULT     ?= u_part2.u_coef_table
MBIST_FAULT_BIT ?= 26
MBIST_PERIOD    := +period_ns=0.941176

mbist-netlist: $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/netlist.v $(CHECK_DESIGN)
	$(call file_list,$(NETLIST_SIM)/top/bench.f,$(CHECK_BENCH) $(TOP_NET))
	$(SIMULATE) wfs_tb $(NETLIST_SIM)/top/bench.f $(NETLIST_SIM)/top/mbist.log +test=mbist $(MBIST_PERIOD) $(CHECK_CASES)
	$(call verdict,$(NETLIST_SIM)/top/mbist.log)
	$(SIMULATE) wfs_tb $(NETLIST_SIM)/top/bench.f $(NETLIST_SIM)/top/mbist_fault.log +test=mbist_fault \
	    +mem_fault=$(MBIST_FAULT) +fault_bit=$(MBIST_FAULT_BIT) $(MBIST_PERIOD) $(CHECK_CASES)
	$(call verdict,$(NETLIST_SIM)/top/mbist_fault.log)
	grep 'stuck at 1' $(NETLIST_SIM)/top/mbist_fault.log
	test $$(grep -c 'stuck at 1' $(NETLIST_SIM)/top/mbist_fault.log) -eq 1

# The passing run, given a faulty macro, must fail on the fail map.
mbist-netlist-bad: $(NETLIST_SIM)/top/netlist.v $(NETLIST_SIM)/part/netlist.v $(CHECK_DESIGN)
	$(call file_list,$(NETLIST_SIM)/top/bench.f,$(CHECK_BENCH) $(TOP_NET))
	$(SIMULATE) wfs_tb $(NETLIST_SIM)/top/bench.f $(NETLIST_SIM)/top/mbist_bad.log +test=mbist \
	    +mem_fault=$(MBIST_FAULT) $(MBIST_PERIOD) $(CHECK_CASES)
	grep -q 'BENCH FAIL' $(NETLIST_SIM)/top/mbist_bad.log
	! grep -q '^BENCH PASS$$' $(NETLIST_SIM)/top/mbist_bad.log
	grep -q "MBIST fail map $$(printf '%09x' $$((1 << $(MBIST_FAULT_BIT))))" $(NETLIST_SIM)/top/mbist_bad.log
	echo "mbist-netlist-bad: PASS  the passing MBIST run rejected the netlist with a faulty macro on its fail map"

# Each run takes the threads that it is given, so the checks run one at a time.
.NOTPARALLEL: netlist-checks

netlist-checks: check-levels $(CHECK_DESIGN)
netlist-checks: scan-part scan-top fourstate-part fourstate-top mbist-netlist
netlist-checks: scan-part-bad scan-spare-bad fourstate-bad mbist-netlist-bad

# ----------------------------------------------------------------------------
# Power virus on the routed netlists
# ----------------------------------------------------------------------------
# The workload runs twice with the virus monitor bound in. The first run gives
# the verdict and the figures, the window among them. The second records the
# activity from virus_from_ns and stops at the end of the window, because the
# simulator can start its record at a given time but not end it. The
# simulation copies give every cell its RVT name, so the activity and power
# are taken onto the routed netlists themselves, with their parasitics.
VIRUS_FINAL     := build/virus/final
VIRUS_THREADS   ?= 4
VIRUS_MIN_SHARE ?= 0.90
VIRUS_FIGURES   := frames pairs_min slew_objects_min noise_objects_min delay_step_max \
                   sample_high_min sample_low_max from_ns to_ns
VIRUS_POWER_ENV  = $(COMMON_ENV) NUM_THREADS=$(VIRUS_THREADS) SDC=$(CHECK_TREE)/constraints/wfs_top.sdc \
                   TOP_MEMORIES="$(TOP_MACROS)" PART_MEMORIES="$(PART_MACROS)" \
                   TOP_NETLIST=$(CHECK_TOP)/final.v PART_NETLIST=$(CHECK_PART)/final.v \
                   TOP_SPEF=$(CHECK_TOP)/final.spef PART_SPEF=$(CHECK_PART)/final.spef \
                   ACTIVITY_SCOPE=wfs_tb/dut MIN_SHARE=$(VIRUS_MIN_SHARE)

# $(1) log, $(2) figure: its value
log_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(1))

# $(1) log of the activity run: the time at which it stopped, in ns
virus_window_end = $$(awk '/^virus: run ended with the power window at/ { print $$(NF - 1) }' $(1))

# $(1) log: fails on the first figure of the virus that is missing
virus_figures = for figure in $(VIRUS_FIGURES); do \
	    grep -q "^FIGURE virus_$$figure " $(1) || { echo "FAIL  no FIGURE virus_$$figure in $(1)"; exit 1; }; \
	done

$(VIRUS_FINAL)/top.v: $(CHECK_TOP)/final.v scripts/netlist_copy.py
	mkdir -p $(@D)
	$(PYTHON) scripts/netlist_copy.py $< $@

$(VIRUS_FINAL)/part.v: $(CHECK_PART)/final.v scripts/netlist_copy.py
	mkdir -p $(@D)
	$(PYTHON) scripts/netlist_copy.py $< $@

.PHONY: virus-final virus-final-bad

virus-final: private NUM_THREADS = $(VIRUS_THREADS)
virus-final: $(VIRUS_FINAL)/top.v $(VIRUS_FINAL)/part.v $(CHECK_TOP)/final.spef $(CHECK_PART)/final.spef $(CHECK_DESIGN)
	rm -f $(VIRUS_FINAL)/*.log $(VIRUS_FINAL)/*.saif $(VIRUS_FINAL)/power.rpt $(VIRUS_FINAL)/manifest.txt
	$(call file_list,$(VIRUS_FINAL)/bench.f,$(CHECK_BENCH) $(CHECK_TREE)/tb/wfs_tb_virus.sv $(filter %.v,$^) $(TOP_MODELS))

	$(SIMULATE) wfs_tb $(VIRUS_FINAL)/bench.f $(VIRUS_FINAL)/workload.log +test=workload $(CHECK_CASES)
	$(call verdict,$(VIRUS_FINAL)/workload.log)
	$(call virus_figures,$(VIRUS_FINAL)/workload.log)
	grep '^FIGURE virus_' $(VIRUS_FINAL)/workload.log

	from=$(call log_figure,$(VIRUS_FINAL)/workload.log,virus_from_ns); \
	$(SIMULATE) wfs_tb $(VIRUS_FINAL)/bench.f $(VIRUS_FINAL)/window.log +test=workload +virus_window $(CHECK_CASES) \
	    $(call SIM_ACTIVITY,$(VIRUS_FINAL)/activity_nets.saif,wfs_tb.dut,$$from)
	! grep 'BENCH FAIL' $(VIRUS_FINAL)/window.log
	grep '^virus: run ended with the power window at' $(VIRUS_FINAL)/window.log

	$(PYTHON) scripts/saif_pins.py $(VIRUS_FINAL)/activity_nets.saif $(VIRUS_FINAL)/activity.saif \
	    $(CHECK_TOP)/final.v $(CHECK_PART)/final.v --scope wfs_tb/dut --top wfs_top --window-ns \
	    $(call log_figure,$(VIRUS_FINAL)/workload.log,virus_from_ns) $(call virus_window_end,$(VIRUS_FINAL)/window.log)

	cp $(CHECK_TREE)/tests/cases/workload/stim.mem $(VIRUS_FINAL)/stim.mem
	{ echo "virus vectors of wfs_top on its routed netlists, written by make virus-final"; \
	  echo "test     workload, seed 1, clk period 0.941176 ns"; \
	  echo "window   $(call log_figure,$(VIRUS_FINAL)/workload.log,virus_from_ns) ns to $(call virus_window_end,$(VIRUS_FINAL)/window.log) ns"; \
	  echo "scope    wfs_tb/dut"; \
	  echo "files    activity.saif by cell pin, activity_nets.saif by net as simulated, stim.mem as run"; \
	  ( cd $(VIRUS_FINAL) && sha256sum stim.mem activity.saif activity_nets.saif ); \
	  sha256sum $(CHECK_TOP)/final.v $(CHECK_PART)/final.v; } > $(VIRUS_FINAL)/manifest.txt
	cat $(VIRUS_FINAL)/manifest.txt

	$(VIRUS_POWER_ENV) ACTIVITY=$(VIRUS_FINAL)/activity.saif POWER_REPORT=$(VIRUS_FINAL)/power.rpt \
	    $(LAYOUT) flow/virus_power.tcl > $(VIRUS_FINAL)/power.log 2>&1 || { tail -n 3 $(VIRUS_FINAL)/power.log; exit 1; }
	cat $(VIRUS_FINAL)/power.rpt
	grep -q '^PASS annotated share' $(VIRUS_FINAL)/power.rpt

# A log without virus_to_ns must fail the figures, and the simulator's own
# file, whose nets name no cell pin, the annotated share.
virus-final-bad: virus-final
	mkdir -p $(VIRUS_FINAL)/bad
	grep -v '^FIGURE virus_to_ns' $(VIRUS_FINAL)/workload.log > $(VIRUS_FINAL)/bad/workload.log
	! ( $(call virus_figures,$(VIRUS_FINAL)/bad/workload.log) ) > $(VIRUS_FINAL)/bad/figures.log
	grep -q 'FAIL  no FIGURE virus_to_ns' $(VIRUS_FINAL)/bad/figures.log
	! $(VIRUS_POWER_ENV) ACTIVITY=$(VIRUS_FINAL)/activity_nets.saif POWER_REPORT=$(VIRUS_FINAL)/bad/power.rpt \
	    $(LAYOUT) flow/virus_power.tcl > $(VIRUS_FINAL)/bad/power.log 2>&1
	grep -q '^FAIL annotated share' $(VIRUS_FINAL)/bad/power.rpt
	echo "virus-final-bad: PASS  the figures of a log without virus_to_ns and the power from the simulator's own activity file were rejected"
