# Padstow-DSMC build
#
# Every result is rebuilt from committed files into build/, which may be a
# link to a cache folder. Tool-specific rules live in tools/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/dsmc.toml
ECO_CONFIG := signoff/dsmc_eco.toml

include $(sort $(wildcard tools/*.mk))

.PHONY: all test ci function early checks model kit-update kit-cells kit-selftest selftest floorplan-check \
	clock-check floorplan-check-routed floorplan-check-selftest eco-changes eco-changes-selftest own-checks own-checks-eco signoff clean rtl-random

all: place

# checks that CI runs on every landing
test: ci

ci:
	bash .ci/run

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

checks: place
	$(PYTHON) checks/floorplan_check.py --def $(PLACED_DEF) --settings flow/settings.tcl
	$(MAKE) --no-print-directory port-budget-check
	$(PYTHON) -m pytest -q tests

# kit update, made from the installed kit, and the count of banned cells in the netlist
# The routed build is made with the kit as issued, so its banned instances are counted
# for the ECO and do not fail here; the ECO's netlist is held to none by kit-cells.
kit-update:
	$(PYTHON) kit/update.py --out $(KIT_UPDATE) --netlist $(NETLIST) --allow-banned

# the kit update alone, for the ECO
$(KIT_UPDATE)/banned_cells.txt: kit/update.py flow/settings.tcl
	$(PYTHON) kit/update.py --out $(KIT_UPDATE)

# banned cells and the SLVT share of a netlist, with the kit left as it is
kit-cells:
	$(PYTHON) kit/update.py --netlist $(NETLIST)

# Each bad copy must fail: the ECO's netlist with one banned cell (kit-cells), one with
# every logic cell in SLVT, and the clocks 10% faster. The routed build keeps some 22 ps
# of setup slack on the updated kit in our timing, far less than 10% of the period takes
# away. The routed build's count (kit-update) must report the banned cell and pass.
KIT_SELFTEST_NETLIST ?= $(ECO)/final.v
kit-selftest:
	@mkdir -p $(BUILD)/kit_bad
	awk '!done && /^ *AOI22x1_ASAP7_75t_R / { sub(/AOI22x1/, "AOI221x1"); done = 1 } { print }' \
	    $(KIT_SELFTEST_NETLIST) > $(BUILD)/kit_bad/banned.v
	if $(PYTHON) kit/update.py --netlist $(BUILD)/kit_bad/banned.v; then \
	    echo "kit-cells passed a netlist with a banned cell"; exit 1; fi
	set -o pipefail; $(PYTHON) kit/update.py --out $(BUILD)/kit_bad/kit_update --netlist $(BUILD)/kit_bad/banned.v \
	    --allow-banned | tee $(BUILD)/kit_bad/banned.log
	grep -q '^1 banned instances counted' $(BUILD)/kit_bad/banned.log
	sed -E '/^ *(DFF|SDF|ICG|DHL|DLL)/! s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(NETLIST) > $(BUILD)/kit_bad/slvt.v
	set -o pipefail; if $(PYTHON) kit/update.py --netlist $(BUILD)/kit_bad/slvt.v | tee $(BUILD)/kit_bad/slvt.log; then \
	    echo "kit-cells passed a netlist with every logic cell in SLVT"; exit 1; fi
	grep -q '^SLVT share .* is over 32%' $(BUILD)/kit_bad/slvt.log
	sed 's/-period 1000 /-period 900 /; s/-period 2000 /-period 1800 /' $(FUNC_SDC) > $(BUILD)/kit_bad/fast.sdc
	if $(MAKE) --no-print-directory kit-timing FUNC_SDC=$(BUILD)/kit_bad/fast.sdc \
	    KIT_UPDATE=$(BUILD)/kit_bad/kit_update NETLIST=$(NETLIST); then \
	    echo "kit-timing passed with the clocks 10% faster"; exit 1; fi
	@echo "kit-update, kit-cells and kit-timing failed on their bad inputs, as they must"

# The ECO's count of changed instances must fail on a copy of its layout with every
# tenth cell one site further east.
eco-changes-selftest:
	@mkdir -p $(BUILD)/eco_bad
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && /PLACED/ && !/(FILLER|DECAP|TAPCELL)/ && ++count % 10 == 0 { \
	        for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } { print }' \
	    $(ECO)/final.def > $(BUILD)/eco_bad/moved.def
	set -o pipefail; if $(PYTHON) checks/eco_changes.py --start $(ECO_START) --final $(BUILD)/eco_bad/moved.def \
	    --limit $(ECO_CHANGE_LIMIT) | tee $(BUILD)/eco_bad/moved.log; then \
	    echo "eco-changes passed a layout with a tenth of its cells moved"; exit 1; fi
	grep -q '^FAIL: ' $(BUILD)/eco_bad/moved.log
	@echo "eco-changes failed on its bad input, as it must"

selftest: scan-sim-selftest xprop-sim-selftest kit-selftest eco-changes-selftest port-budget-selftest \
	floorplan-check-selftest spare-list-selftest

# The project's own checks beside the sign-off command. Every one runs, and any failure
# fails the whole.
# rtl-random repeats every bench run on the RTL from random register states
OWN_CHECKS := scan-sim xprop-sim kit-timing floorplan-check floorplan-check-routed clock-check rtl-random

# The ECO's build takes the same targets on its own folder. Its chains are the signed-off
# build's, and its floorplan is held by the sign-off's frozen check instead.
ECO_OWN_CHECKS := scan-sim xprop-sim clock-check kit-cells eco-changes
# They name the ECO's files one by one: setting PNR to the ECO's folder would give two
# recipes to the same targets.
ECO_CHECK_VARS = NETLIST=$(ECO)/final.v SIM=$(BUILD)/sim_eco SCAN_LISTING=$(PNR)/scan_chains.txt \
	CLOCK_REPORTS=$(ECO)/reports CLOCK_CORNERS="$(ECO_CORNERS)" ECO_START=$(PNR)/final.def

floorplan-check:
	$(PYTHON) checks/floorplan_check.py --def $(PLACED_DEF) --settings flow/settings.tcl

# The chains are stitched again along the clock tree, so the routed layout is held to the
# same rules as the placed one.
floorplan-check-routed:
	$(PYTHON) checks/floorplan_check.py --def $(PNR)/final.def --floorplan-def $(PNR)/floorplan.def \
	    --settings flow/settings.tcl

# The floorplan check must fail on a copy of the placed layout without spare cluster 1 4,
# and on one in which an input of a spare gate is cut from its tie net.
floorplan-check-selftest: $(PLACED_DEF)
	@mkdir -p $(BUILD)/floorplan_bad
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- spare_1_4_/)' \
	    $(PLACED_DEF) > $(BUILD)/floorplan_bad/no_cluster.def
	test $$(grep -c '^ *- spare_1_4_.*_ASAP7_' $(PLACED_DEF)) -gt 0
	! grep -q '^ *- spare_1_4_.*_ASAP7_' $(BUILD)/floorplan_bad/no_cluster.def
	set -o pipefail; if $(PYTHON) checks/floorplan_check.py --def $(BUILD)/floorplan_bad/no_cluster.def \
	    --floorplan-def $(PNR)/floorplan.def --settings flow/settings.tcl | tee $(BUILD)/floorplan_bad/no_cluster.log; then \
	    echo "floorplan-check passed a layout without spare cluster 1 4"; exit 1; fi
	grep -q '^FAIL  spare clusters' $(BUILD)/floorplan_bad/no_cluster.log
	sed 's/ ( spare_2_5_nand2_0 A )//' $(PLACED_DEF) > $(BUILD)/floorplan_bad/untied.def
	grep -q ' ( spare_2_5_nand2_0 A )' $(PLACED_DEF)
	! grep -q ' ( spare_2_5_nand2_0 A )' $(BUILD)/floorplan_bad/untied.def
	set -o pipefail; if $(PYTHON) checks/floorplan_check.py --def $(BUILD)/floorplan_bad/untied.def \
	    --floorplan-def $(PNR)/floorplan.def --settings flow/settings.tcl | tee $(BUILD)/floorplan_bad/untied.log; then \
	    echo "floorplan-check passed a layout with spare_2_5_nand2_0/A untied"; exit 1; fi
	grep -q '^FAIL  spare ties .*spare_2_5_nand2_0/A' $(BUILD)/floorplan_bad/untied.log
	@echo "floorplan-check failed on its bad inputs, as it must"

# skew at the port registers, from the routed build's own reports
CLOCK_CORNERS ?= $(CORNERS)
CLOCK_REPORTS ?= $(PNR)/reports
clock-check:
	grep -H '^PASS at' $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORTS)/final_clock_$(corner).rpt)

# instances that the ECO changed, against the signed-off layout
ECO_START ?= $(PNR)/final.def
ECO_CHANGE_LIMIT := 5
eco-changes:
	@mkdir -p $(ECO)/reports
	set -o pipefail; $(PYTHON) checks/eco_changes.py --start $(ECO_START) --final $(ECO)/final.def \
	    --limit $(ECO_CHANGE_LIMIT) | tee $(ECO)/reports/changes.rpt

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

own-checks-eco:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_CHECK_VARS)

# Full rebuild to GDS and hand-off views, the kit-update ECO on that, then the sign-off
# command on both builds and our own checks. SIGNOFF_FLAGS passes one more option to the
# sign-off command, --release or --record (the command refuses both in one run).
# The two configurations are judged side by side, SIGNOFF_JOBS threads each.
# A verdict of OPEN, where everything that failed is on the pending list, does not fail
# the target, as it does not fail the command. It is printed, and it is no sign-off.
SIGNOFF_BUILD ?= synth place cts route views
SIGNOFF_ECO ?= eco
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7

signoff:
	$(MAKE) $(SIGNOFF_BUILD) $(SIGNOFF_ECO)
	@status=0; pids=""; \
	for config in $(CONFIG) $(ECO_CONFIG); do \
	    log=$(BUILD)/$$(basename $$config .toml)_signoff.log; \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $$log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for config in $(CONFIG) $(ECO_CONFIG); do \
	    log=$(BUILD)/$$(basename $$config .toml)_signoff.log; \
	    grep -E '^(FAIL|OPEN|ERROR) ' $$log || true; \
	    tail -n 1 $$log; \
	    tail -n 1 $$log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# Murphi models, outside CI
model:
	bash model/run_models.sh

clean:
	rm -rf $(BUILD)/*

# the README's picture, reduced from the routed layout's picture
doc/images/dsmc_routed.png: $(PNR)/final.png
	pngquant --quality=40-80 --speed 1 --force --output $@ $<
