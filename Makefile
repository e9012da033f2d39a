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

include $(sort $(wildcard tools/*.mk))

.PHONY: all test ci function early checks model kit-update kit-selftest selftest floorplan-check \
	clock-check own-checks signoff clean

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
	$(PYTHON) -m pytest -q tests

# kit update, made from the installed kit, and the count of banned cells in the netlist
kit-update:
	$(PYTHON) kit/update.py --out $(KIT_UPDATE) --netlist $(NETLIST)

# Each bad copy must fail: a netlist with one banned cell, and the clocks 2% faster.
kit-selftest:
	@mkdir -p $(BUILD)/kit_bad
	awk '!done && /^ *AOI22x1_ASAP7_75t_R / { sub(/AOI22x1/, "AOI221x1"); done = 1 } { print }' \
	    $(NETLIST) > $(BUILD)/kit_bad/banned.v
	if $(PYTHON) kit/update.py --out $(BUILD)/kit_bad/kit_update --netlist $(BUILD)/kit_bad/banned.v; then \
	    echo "kit-update passed a netlist with a banned cell"; exit 1; fi
	sed 's/-period 1000 /-period 980 /; s/-period 2000 /-period 1960 /' $(FUNC_SDC) > $(BUILD)/kit_bad/fast.sdc
	if $(MAKE) --no-print-directory kit-timing FUNC_SDC=$(BUILD)/kit_bad/fast.sdc \
	    KIT_UPDATE=$(BUILD)/kit_bad/kit_update NETLIST=$(NETLIST); then \
	    echo "kit-timing passed with the clocks 2% faster"; exit 1; fi
	@echo "kit-update and kit-timing failed on their bad inputs, as they must"

selftest: scan-sim-selftest xprop-sim-selftest kit-selftest

# The project's own checks beside the sign-off command. Every one runs, and any failure
# fails the whole.
OWN_CHECKS := scan-sim xprop-sim kit-timing floorplan-check clock-check

floorplan-check:
	$(PYTHON) checks/floorplan_check.py --def $(PLACED_DEF) --settings flow/settings.tcl

# skew at the port registers, from the routed build's own reports
clock-check:
	grep -H '^PASS at' $(foreach corner,$(CORNERS),$(PNR)/reports/final_clock_$(corner).rpt)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Full rebuild to GDS and hand-off views, then the sign-off command and our own checks.
# SIGNOFF_ECO names the ECO's targets once it has them.
SIGNOFF_BUILD ?= synth place cts route views
SIGNOFF_ECO ?=

signoff:
	$(MAKE) $(SIGNOFF_BUILD) $(SIGNOFF_ECO)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 2>&1 | tee $(BUILD)/signoff.log; \
	tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Murphi models, outside CI
model:
	bash model/run_models.sh

clean:
	rm -rf $(BUILD)/*

# the README's picture, reduced from the routed layout's picture
doc/images/dsmc_routed.png: $(PNR)/final.png
	pngquant --quality=40-80 --speed 1 --force --output $@ $<
