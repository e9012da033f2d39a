# Hold-repair cells by endpoint class, from laypnr sessions on the routed build and the tree before repair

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
