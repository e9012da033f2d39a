# Kit-update ECO on the signed-off routed database, run by laypnr; the GDS merge by KLayout
#
# This file is read ahead of pnr.mk and kit.mk, so the folders that its targets name are
# set here too, with the same defaults.

PNR ?= $(BUILD)/pnr
KIT_UPDATE ?= $(BUILD)/kit_update
ECO ?= $(BUILD)/eco
ECO_THREADS ?= 4
ECO_CPUS ?=
ECO_PIN = $(if $(ECO_CPUS),taskset -c $(ECO_CPUS))
ECO_CORNERS := SS TT FF
ECO_INPUTS = flow/eco.tcl flow/settings.tcl kit/update.py $(FUNC_SDC) $(SHIFT_SDC) tools/eco.mk

.PHONY: eco eco-clean

eco: $(ECO)/final.odb $(ECO)/final.gds \
	$(foreach corner,$(ECO_CORNERS),$(ECO)/reports/start_clock_$(corner).rpt $(ECO)/reports/final_clock_$(corner).rpt)
	@grep -h '^eco: \(banned\|repairs\|instances\|the signed-off\)' $(ECO)/logs/eco.log
	@$(MAKE) --no-print-directory eco-changes

# runs a step with its log, and adds its wall time to logs/times.txt
# A step that fails has written its target already, so the target is set aside as
# TARGET.failed, and the next make runs the step again.
define eco_run
	@mkdir -p $(ECO)/logs
	set -o pipefail; start=$$(date +%s); \
	$(2) $(ECO_PIN) $(LAYPNR) -exit $(3) 2>&1 | tee $(ECO)/logs/$(1).log; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s$$( [ $$status -eq 0 ] || echo ', failed')" >> $(ECO)/logs/times.txt; \
	if [ $$status -ne 0 ] && [ -f $@ ]; then mv -f $@ $@.failed; fi; \
	exit $$status
endef

# content sum of the inputs, rewritten only when it changes
$(ECO)/eco.sum: FORCE
	@mkdir -p $(@D)
	@{ $(LAYPNR) -version; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The signed-off database is made by its own rules first and only read here.
$(ECO)/final.odb: $(ECO)/eco.sum $(PNR)/final.odb | $(KIT_UPDATE)/banned_cells.txt
	rm -f $(ECO)/logs/times.txt
	$(call eco_run,eco,RESULTS=$(ECO) START_DB=$(PNR)/final.odb THREADS=$(ECO_THREADS) \
	    KIT_LIBERTY_DIR=$(KIT_UPDATE)/lib KIT_RC_DIR=$(KIT_UPDATE) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC),flow/eco.tcl)

$(ECO)/final.def $(ECO)/final.v $(ECO)/start.spef $(foreach corner,$(ECO_CORNERS),$(ECO)/final_$(corner).spef): $(ECO)/final.odb

$(ECO)/final.gds: $(ECO)/final.def flow/gds.py
	@mkdir -p $(ECO)/logs
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(ECO)/logs/gds.log

# skew and insertion at the port registers, one corner a session, before and after the ECO
$(ECO)/reports/start_clock_%.rpt: $(ECO)/start.spef $(PNR)/final.def checks/clock_report.tcl
	$(call eco_run,start_clock_$*,DEF=$(PNR)/final.def SPEF=$(ECO)/start.spef CORNER=$* SDC=$(FUNC_SDC) REPORT=$@,checks/clock_report.tcl)

$(ECO)/reports/final_clock_%.rpt: $(ECO)/final.def $(ECO)/final_%.spef checks/clock_report.tcl
	$(call eco_run,final_clock_$*,DEF=$(ECO)/final.def SPEF=$(ECO)/final_$*.spef CORNER=$* SDC=$(FUNC_SDC) REPORT=$@,checks/clock_report.tcl)

eco-clean:
	rm -rf $(ECO)

# Trial of the replacement: a start made from the routed build with ECO_TRIAL_CELLS of its
# AO221x1 cells turned into AOI221x1 (flow/eco_trial.tcl), the ECO on it, and the sign-off
# command's frozen check and goals on the pair. Not part of the build: the trial is not
# the design.
ECO_TRIAL ?= $(BUILD)/eco_trial
ECO_TRIAL_CELLS ?= 24

.PHONY: eco-trial
eco-trial: $(PNR)/final.odb $(KIT_UPDATE)/banned_cells.txt
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)/logs
	set -o pipefail; RESULTS=$(ECO_TRIAL)/start START_DB=$(PNR)/final.odb THREADS=$(ECO_THREADS) \
	    TRIAL_CELLS=$(ECO_TRIAL_CELLS) $(ECO_PIN) $(LAYPNR) -exit flow/eco_trial.tcl 2>&1 | tee $(ECO_TRIAL)/logs/start.log
	set -o pipefail; RESULTS=$(ECO_TRIAL)/eco START_DB=$(ECO_TRIAL)/start/final.odb THREADS=$(ECO_THREADS) \
	    KIT_LIBERTY_DIR=$(KIT_UPDATE)/lib KIT_RC_DIR=$(KIT_UPDATE) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    $(ECO_PIN) $(LAYPNR) -exit flow/eco.tcl 2>&1 | tee $(ECO_TRIAL)/logs/eco.log
	$(PYTHON) checks/eco_changes.py --start $(ECO_TRIAL)/start/final.def --final $(ECO_TRIAL)/eco/final.def \
	    --limit $(ECO_CHANGE_LIMIT) | tee $(ECO_TRIAL)/changes.rpt
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) --only frozen -j $(ECO_THREADS) \
	    -D eco=$(ECO_TRIAL)/eco -D start=$(ECO_TRIAL)/start --out $(ECO_TRIAL)/signoff 2>&1 | tee $(ECO_TRIAL)/signoff.log
