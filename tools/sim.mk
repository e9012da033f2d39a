# Gate-level simulation of the scan chains and of reset, run by Poppy
#
# Netlists are read as they are. The kit's RVT models come from the platform at run time,
# LVT and SLVT cells are wrappers of them generated into the build folder, and the SRAM
# takes our own model. None of these runs rebuilds a netlist: they take what is there.

POPPY ?= poppy
SIM ?= $(BUILD)/sim
SIM_THREADS ?= 4
SIM_CPUS ?=
SIM_PIN = $(if $(SIM_CPUS),taskset -c $(SIM_CPUS))
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST ?= $(if $(wildcard $(PNR)/final.v),$(PNR)/final.v,$(PNR)/placed.v)
SCAN_LISTING ?= $(PNR)/scan_chains.txt
XPROP_SEED ?= 1

SIM_MODELS = $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)) $(KIT_MODELS)/empty.v \
	$(SIM)/vt_cells.v rtl/models/fakeregfile_128x64.sv

# $(1) sources, $(2) top, $(3) more options and plusargs
poppy_run = $(SIM_PIN) $(POPPY) sim $(SIM_MODELS) $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(3)

# Scan shift: the chains are traced in the netlist, then shifted through. $(1) folder, $(2) netlist
scan_sim = mkdir -p $(1) && start=$$(date +%s) && { \
	$(PYTHON) tests/scan/chains.py $(2) --listing $(SCAN_LISTING) --out $(1)/scan_chains.svh \
	    > $(1)/chains.log 2>&1; traced=$$?; \
	$(call poppy_run,$(2) tests/scan/scan_tb.sv,scan_tb,+incdir+$(1)) > $(1)/scan.log 2>&1; simulated=$$?; \
	cat $(1)/chains.log; tail -n 24 $(1)/scan.log; \
	echo "scan-sim on $(2): $$(( $$(date +%s) - start )) s"; \
	[ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN PASS' $(1)/scan.log; }

# Reset from the unknown state. $(1) folder, $(2) netlist, $(3) more options and plusargs
xprop_sim = mkdir -p $(1) && start=$$(date +%s) && { \
	$(call poppy_run,$(2) tests/xprop/xprop_tb.sv,xprop_tb,$(3)) > $(1)/xprop.log 2>&1; simulated=$$?; \
	tail -n 30 $(1)/xprop.log; \
	echo "xprop-sim on $(2) $(3): $$(( $$(date +%s) - start )) s"; \
	[ $$simulated -eq 0 ] && grep -q '^XPROP PASS' $(1)/xprop.log; }

.PHONY: scan-sim xprop-sim scan-sim-selftest xprop-sim-selftest

$(SIM)/vt_cells.v: tests/gatesim/vt_cells.py tests/gatesim/netlist.py
	$(PYTHON) tests/gatesim/vt_cells.py --models $(KIT_MODELS) --out $@

scan-sim: $(SIM)/vt_cells.v
	@$(call scan_sim,$(SIM)/scan_$(basename $(notdir $(NETLIST))),$(NETLIST))

# The synthesized netlist has no chains, so its random start comes from the simulator's
# random initial state of every flop and latch, and a stitched netlist loads random data
# through its chains.
xprop-sim: $(SIM)/vt_cells.v
	@status=0; \
	$(call xprop_sim,$(SIM)/xprop_synth,$(SYN_NETLIST),) || status=1; \
	$(call xprop_sim,$(SIM)/xprop_synth_random,$(SYN_NETLIST),-initreg random:$(XPROP_SEED)) || status=1; \
	$(call xprop_sim,$(SIM)/xprop_$(basename $(notdir $(NETLIST))),$(NETLIST),+scan_load +seed=$(XPROP_SEED)) || status=1; \
	exit $$status

# Each of these copies holds one fault, and the check must fail on it.
scan-sim-selftest: $(SIM)/vt_cells.v
	@for fault in cut scan-enable; do \
	    $(PYTHON) tests/scan/break_chain.py $(NETLIST) --listing $(SCAN_LISTING) --fault $$fault \
	        --out $(SIM)/faulty/$$fault.v || exit 1; \
	    if $(call scan_sim,$(SIM)/faulty/scan_$$fault,$(SIM)/faulty/$$fault.v); then \
	        echo "scan-sim passed a netlist with a $$fault fault"; exit 1; fi; \
	    grep -q '^ERROR: .*SCAN FAIL' $(SIM)/faulty/scan_$$fault/scan.log || exit 1; \
	    echo "scan-sim failed on the $$fault fault, as it must"; \
	done

xprop-sim-selftest: $(SIM)/vt_cells.v
	@for netlist in $(SYN_NETLIST) $(NETLIST); do \
	    name=$$(basename $$netlist .v); \
	    $(PYTHON) tests/xprop/cut_reset.py $$netlist --out $(SIM)/faulty/$$name.reset.v || exit 1; \
	    if $(call xprop_sim,$(SIM)/faulty/xprop_$$name,$(SIM)/faulty/$$name.reset.v,+scan_load); then \
	        echo "xprop-sim passed $$name with a register cut from its reset"; exit 1; fi; \
	    grep -q '^from power-on: east_req_valid unknown' $(SIM)/faulty/xprop_$$name/xprop.log || exit 1; \
	    echo "xprop-sim failed on $$name with a register cut from its reset, as it must"; \
	done

# Every bench run on the RTL from a random start of every register, one run per seed, with the
# escape priority check added. The seeds are fixed so that a failure repeats. RANDOM_RTL names
# another copy of rtl/, to see the target fail on a planted fault.
RANDOM_SEEDS ?= 5 41 977
RANDOM_RTL ?= rtl
RANDOM_SIM = $(SIM)/rtl_random
RANDOM_RTL_FILES = $(patsubst rtl/%,$(RANDOM_RTL)/%,$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RANDOM_SOURCES = -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/models/fakeregfile_128x64.sv \
	$(RANDOM_RTL_FILES) tb/dsmc_tb.sv tb/dsmc_tb_priority.sv +incdir+tb

.PHONY: rtl-random

rtl-random:
	@mkdir -p $(RANDOM_SIM) && rm -f $(RANDOM_SIM)/*.log && start=$$(date +%s) && \
	$(PYTHON) -c 'import json; [print(i, p) for i, p in enumerate(json.load(open("design.json"))["bench"]["plusargs"])]' | { \
	while read -r index plusargs; do \
	    for seed in $(RANDOM_SEEDS); do \
	        while [ $$(jobs -r | wc -l) -ge $(SIM_THREADS) ]; do sleep 1; done; \
	        log=$(RANDOM_SIM)/run$${index}_seed$${seed}.log; \
	        { echo "$$plusargs, random start $$seed" > $$log; \
	          $(SIM_PIN) $(POPPY) sim $(RANDOM_SOURCES) --top dsmc_tb --threads 1 --build-threads 1 --cache $(RANDOM_SIM)/cache \
	            --two-state=random:$$seed --two-state-module dsmc --seed $$seed $$plusargs +period_ns=1 >> $$log 2>&1 \
	            || echo "simulator exit $$?" >> $$log; } & \
	    done; \
	done; \
	wait; }; \
	expected=$$(( $$($(PYTHON) -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))') \
	    * $(words $(RANDOM_SEEDS)) )); \
	runs=$$(ls $(RANDOM_SIM)/run*.log 2>/dev/null | wc -l); \
	failed=$$(( expected - runs )); \
	for log in $(RANDOM_SIM)/run*.log; do \
	    if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        failed=$$((failed + 1)); echo "FAIL $$(head -n 1 $$log): see $$log"; \
	        grep -m 3 'BENCH FAIL\|rror' $$log; fi; \
	done; \
	echo "rtl-random on $(RANDOM_RTL), seeds $(RANDOM_SEEDS): $$runs of $$expected runs made, $$failed failed or missing, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]
