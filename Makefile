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

.PHONY: all test ci function early checks model signoff clean

all: place

# checks that CI runs on every landing
test: ci

ci:
	bash .ci/run

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

checks: place
	$(PYTHON) checks/floorplan_check.py --def $(PLACED_DEF) --settings flow/settings.tcl
	$(PYTHON) -m pytest -q tests

# Murphi models, outside CI
model:
	bash model/run_models.sh

clean:
	rm -rf $(BUILD)/*

# the README's picture, reduced from the placement picture
doc/images/dsmc_placed.png: $(PNR_PICTURE)
	pngquant --quality=40-80 --speed 1 --force --output $@ $<
