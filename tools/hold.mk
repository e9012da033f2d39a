# Hold-repair cells by endpoint class, and the hold slack lost between stages, from laypnr sessions

HOLD_DIR ?= $(BUILD)/hold_classes
HOLD_THREADS ?= 4
TREE_DB ?= $(PNR)/cts_tree.odb
POWER_TSV ?= $(BUILD)/signoff/dsmc/power/instances.tsv
POWER_REPORT ?= $(dir $(POWER_TSV))../report.json
POWER_LIMITS ?= signoff/dsmc.limits.toml

.PHONY: hold-classes

# Takes the databases as they are and rebuilds nothing, so it runs on any build folder.
hold-classes:
	@for file in $(PNR)/final.odb $(TREE_DB) $(SCAN_LISTING) $(POWER_TSV) $(POWER_REPORT) $(POWER_LIMITS); do \
	    [ -f $$file ] || { echo "hold-classes: $$file is missing"; exit 1; }; done
	@mkdir -p $(HOLD_DIR)/logs
	@start=$$(date +%s); \
	STEP=cells ROUTED_DB=$(PNR)/final.odb HOLD_DIR=$(HOLD_DIR) \
	    $(LAYPNR) -exit checks/hold_classes.tcl > $(HOLD_DIR)/logs/cells.log 2>&1 \
	    || { tail -n 5 $(HOLD_DIR)/logs/cells.log; exit 1; }; \
	STEP=slack STAGE_DB=$(TREE_DB) RESULTS=$(HOLD_DIR) SDC=$(FUNC_SDC) MODE=func THREADS=$(HOLD_THREADS) \
	HOLD_DIR=$(HOLD_DIR) $(LAYPNR) -exit checks/hold_classes.tcl > $(HOLD_DIR)/logs/slack.log 2>&1 \
	    || { tail -n 5 $(HOLD_DIR)/logs/slack.log; exit 1; }; \
	$(PYTHON) checks/hold_classes.py --cells $(HOLD_DIR)/hold_cells.tsv --registers $(HOLD_DIR)/registers.tsv \
	    --slack $(HOLD_DIR)/hold_slack.tsv --scan $(SCAN_LISTING) --power $(POWER_TSV) \
	    --signoff-report $(POWER_REPORT) --limits $(POWER_LIMITS) --out $(HOLD_DIR)/hold_classes.rpt \
	    || exit 1; \
	echo "hold-classes: $$(( $$(date +%s) - start )) s"

# Hold slack at FF of every endpoint at five points of one build, each in a laypnr session
# of its own, and what each later stage takes from the ends near the margin

MARGIN_DIR ?= $(BUILD)/hold_margin
HOLD_SIGNOFF_SPEF ?= $(BUILD)/signoff/dsmc/parasitics/FF.spef
HOLD_KIT_SPEF ?= $(KIT_UPDATE)/final.spef
HOLD_KIT_LIBERTY ?= $(KIT_UPDATE)/lib
# The layout that the two SPEFs were extracted from, when they come from another clone.
# It must equal this build's final.def byte for byte.
HOLD_SPEF_DEF ?= $(PNR)/final.def

# point:database:SPEF:Liberty folder, with - for a point that estimates its wires
HOLD_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
MARGIN_POINTS = tree:$(PNR)/cts.odb:-:$(HOLD_LIBERTY) \
	global_route:$(PNR)/route_gr.odb:-:$(HOLD_LIBERTY) \
	own:$(PNR)/final.odb:$(PNR)/final_FF.spef:$(HOLD_LIBERTY) \
	signoff:$(PNR)/final.odb:$(HOLD_SIGNOFF_SPEF):$(HOLD_LIBERTY) \
	kit:$(PNR)/final.odb:$(HOLD_KIT_SPEF):$(HOLD_KIT_LIBERTY)

.PHONY: hold-margins

# Takes the databases and SPEFs as they are and rebuilds nothing.
hold-margins:
	@for file in $(PNR)/cts.odb $(PNR)/route_gr.odb $(PNR)/final.odb $(PNR)/final.def $(PNR)/final_FF.spef \
	    $(HOLD_SIGNOFF_SPEF) $(HOLD_KIT_SPEF) $(HOLD_SPEF_DEF); do \
	    [ -f $$file ] || { echo "hold-margins: $$file is missing"; exit 1; }; done
	@ls $(HOLD_KIT_LIBERTY)/asap7sc7p5t_*_FF_*.lib > /dev/null 2>&1 \
	    || { echo "hold-margins: no FF Liberty of the kit update in $(HOLD_KIT_LIBERTY)"; exit 1; }
	@cmp -s $(HOLD_SPEF_DEF) $(PNR)/final.def \
	    || { echo "hold-margins: $(HOLD_SPEF_DEF) differs from $(PNR)/final.def"; exit 1; }
	@mkdir -p $(MARGIN_DIR)/logs
	@start=$$(date +%s); \
	for entry in $(MARGIN_POINTS); do \
	    IFS=: read point database spef liberty <<< "$$entry"; log=$(MARGIN_DIR)/logs/$$point.log; \
	    echo "hold-margins: $$point"; \
	    POINT=$$point STAGE_DB=$$database SPEF=$$spef LIBERTY_DIR=$$liberty SDC=$(FUNC_SDC) \
	    THREADS=$(HOLD_THREADS) TSV=$(MARGIN_DIR)/$$point.tsv \
	        $(LAYPNR) -exit checks/hold_margin.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	done; \
	$(PYTHON) checks/hold_margin.py $(foreach point,tree global-route own signoff kit,--$(point) \
	    $(MARGIN_DIR)/$(subst -,_,$(point)).tsv) --out $(MARGIN_DIR)/hold_margin.rpt || exit 1; \
	echo "hold-margins: $$(( $$(date +%s) - start )) s"
