# Timing of the routed build with the kit update's extraction rules, run by laypnr

KIT_UPDATE ?= $(BUILD)/kit_update
KIT_THREADS ?= 4
KIT_CPUS ?=
KIT_PIN = $(if $(KIT_CPUS),taskset -c $(KIT_CPUS))

.PHONY: kit-timing

# The routed database is taken as it is and never rebuilt from here.
kit-timing: kit-update
	@for file in $(PNR)/final.odb $(PNR)/final_SS.spef; do \
	    [ -f $$file ] || { echo "kit-timing: $$file is missing"; exit 1; }; done
	@mkdir -p $(KIT_UPDATE)/logs
	set -o pipefail; start=$$(date +%s); \
	RESULTS=$(KIT_UPDATE) STAGE_DB=$(PNR)/final.odb SDC=$(FUNC_SDC) MODE=func THREADS=$(KIT_THREADS) \
	KIT_UPDATE=$(KIT_UPDATE) SPEF=$(PNR)/final_SS.spef REPORT=$(KIT_UPDATE)/timing_SS.rpt \
	    $(KIT_PIN) $(LAYPNR) -exit checks/kit_timing.tcl > $(KIT_UPDATE)/logs/kit_timing.log 2>&1 \
	    || { tail -n 20 $(KIT_UPDATE)/logs/kit_timing.log; exit 1; }; \
	grep -A2 '^==' $(KIT_UPDATE)/timing_SS.rpt; \
	echo "kit-timing: $$(( $$(date +%s) - start )) s"
