# Layout through global placement and global route, run by laypnr.
#
# Each stage has a content sum of its inputs (and of the tool's version). The sum file is
# rewritten only when that content changes, so a stage is redone for a real change and
# never for a newer date alone.

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR ?= $(BUILD)/pnr
SYN_NETLIST ?= $(BUILD)/syn/dsmc_synth.v
FUNC_SDC := constraints/dsmc_func.sdc
SHIFT_SDC := constraints/dsmc_shift.sdc
PLACED_DEF := $(PNR)/placed.def
PNR_PICTURE := $(PNR)/placed.png

PNR_FLOORPLAN_INPUTS := $(SYN_NETLIST) $(FUNC_SDC) flow/settings.tcl flow/setup.tcl \
	flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl tools/pnr.mk
PNR_PLACE_INPUTS := $(PNR)/floorplan.sum $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl \
	flow/setup.tcl flow/scan.tcl flow/place.tcl flow/spares.tcl flow/reports.tcl flow/timing.tcl tools/pnr.mk

# runs a stage with its log, and adds its wall time to logs/times.txt
define pnr_run
	@mkdir -p $(PNR)/logs
	set -o pipefail; start=$$(date +%s); \
	$(2) $(LAYPNR) -exit $(3) 2>&1 | tee $(PNR)/logs/$(1).log; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s$$( [ $$status -eq 0 ] || echo ', failed')" >> $(PNR)/logs/times.txt; \
	exit $$status
endef

define pnr_sum
	@mkdir -p $(@D)
	@{ $(LAYPNR) -version; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan place picture pnr-clean FORCE

floorplan: $(PNR)/floorplan.odb

place: $(PNR)/placed.odb $(PLACED_DEF) $(PNR)/reports/timing_shift.rpt

picture: $(PNR_PICTURE)

$(PNR)/floorplan.sum: $(PNR_FLOORPLAN_INPUTS) FORCE
	$(call pnr_sum,floorplan,$(PNR_FLOORPLAN_INPUTS))

$(PNR)/place.sum: $(PNR_PLACE_INPUTS) FORCE
	$(call pnr_sum,place,$(PNR_PLACE_INPUTS))

$(PNR)/floorplan.odb: $(PNR)/floorplan.sum
	$(call pnr_run,floorplan,RESULTS=$(PNR) NETLIST=$(SYN_NETLIST) SDC=$(FUNC_SDC),flow/floorplan.tcl)

$(PNR)/placed.odb: $(PNR)/place.sum | $(PNR)/floorplan.odb
	$(call pnr_run,place,RESULTS=$(PNR) STAGE_DB=$(PNR)/floorplan.odb SDC=$(FUNC_SDC) MODE=func,flow/place.tcl)

$(PLACED_DEF): $(PNR)/placed.odb

$(PNR)/reports/timing_shift.rpt: $(PNR)/placed.odb
	$(call pnr_run,place_shift,RESULTS=$(PNR) STAGE_DB=$(PNR)/placed.odb SDC=$(SHIFT_SDC) MODE=shift,flow/timing.tcl)

$(PNR_PICTURE): $(PLACED_DEF) flow/picture.tcl
	DEF=$(PLACED_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

pnr-clean:
	rm -rf $(PNR)

# Setup slack of the port groups at SS on the placed database, against the budgets
.PHONY: port-budget-check port-budget-selftest
port-budget-check: $(PNR)/placed.odb
	$(call pnr_run,port_budgets,RESULTS=$(PNR) STAGE_DB=$(PNR)/placed.odb SDC=$(FUNC_SDC) MODE=func \
	    REPORT=$(PNR)/reports/port_budgets.rpt,checks/port_budgets.tcl)

# It must fail with the west inputs arriving 500 ps later than their budget allows.
port-budget-selftest: $(PNR)/placed.odb
	@mkdir -p $(BUILD)/port_bad
	sed 's/-max 450 $$west_in/-max 950 $$west_in/' $(FUNC_SDC) > $(BUILD)/port_bad/late.sdc
	grep -q -- '-max 950 $$west_in' $(BUILD)/port_bad/late.sdc
	if RESULTS=$(BUILD)/port_bad STAGE_DB=$(PNR)/placed.odb SDC=$(BUILD)/port_bad/late.sdc MODE=func \
	    REPORT=$(BUILD)/port_bad/port_budgets.rpt $(LAYPNR) -exit checks/port_budgets.tcl > $(BUILD)/port_bad/log 2>&1; then \
	    echo "port-budget-check passed with the west inputs 500 ps late"; exit 1; fi
	grep -q '^FAIL: ' $(BUILD)/port_bad/port_budgets.rpt
	@echo "port-budget-check failed on its bad input, as it must"
