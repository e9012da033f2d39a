# Timing of the routed build with the kit update's extraction rules, run by laypnr

KIT_UPDATE ?= $(BUILD)/kit_update
KIT_THREADS ?= 4
KIT_CPUS ?=
KIT_PIN = $(if $(KIT_CPUS),taskset -c $(KIT_CPUS))

# one laypnr session for each corner and set of rules, in this order, since the first
# session with the updated rules extracts the SPEF that the later one reads
KIT_SESSIONS := SS:installed SS:updated FF:installed FF:updated

.PHONY: kit-timing

# The routed database is taken as it is and never rebuilt from here. Every session runs,
# and a miss with the updated rules fails the target once all are done.
kit-timing: kit-update
	@for file in $(PNR)/final.odb $(foreach corner,SS FF,$(PNR)/final_$(corner).spef); do \
	    [ -f $$file ] || { echo "kit-timing: $$file is missing"; exit 1; }; done
	@mkdir -p $(KIT_UPDATE)/logs
	@rm -f $(KIT_UPDATE)/final.spef
	@printf '%-6s %-9s %8s %9s %8s %10s %10s %9s %10s %10s\n' corner rules setup_ps tns_ps hold_ps \
	    insert_ps port_mean port_skew from_mean cfg_insert > $(KIT_UPDATE)/kit_timing.rpt
	@start=$$(date +%s); status=0; \
	for session in $(KIT_SESSIONS); do \
	    corner=$${session%:*}; rules=$${session#*:}; log=$(KIT_UPDATE)/logs/kit_timing_$${corner}_$$rules.log; \
	    echo "kit-timing: $$corner, $$rules rules"; \
	    STAGE_DB=$(PNR)/final.odb SDC=$(FUNC_SDC) THREADS=$(KIT_THREADS) CORNER=$$corner RULES=$$rules \
	    SPEF=$(PNR)/final_$$corner.spef KIT_UPDATE=$(KIT_UPDATE) REPORT=$(KIT_UPDATE)/timing_$${corner}_$$rules.rpt \
	        $(KIT_PIN) $(LAYPNR) -exit checks/kit_timing.tcl > $$log 2>&1 \
	        || { tail -n 5 $$log; status=1; }; \
	done; \
	cat $(KIT_UPDATE)/kit_timing.rpt; \
	echo "kit-timing: $$(( $$(date +%s) - start )) s"; \
	exit $$status
