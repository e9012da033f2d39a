# Clock tree and routing, run by laypnr; the GDS merge and the picture by KLayout
# and openroad.

KLAYOUT ?= klayout
CORNERS := SS FF

PNR_CTS_INPUTS := $(PNR)/place.sum $(FUNC_SDC) flow/settings.tcl flow/setup.tcl \
	flow/reports.tcl flow/scan.tcl flow/cts.tcl tools/route.mk
PNR_ROUTE_INPUTS := $(PNR)/cts.sum $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/setup.tcl \
	flow/reports.tcl flow/route.tcl flow/hold_gates.tcl tools/route.mk

.PHONY: cts route gds clock-report

cts: $(PNR)/cts.odb $(PNR)/reports/clock_SS.rpt $(PNR)/reports/clock_FF.rpt

route: $(PNR)/final.odb $(PNR)/route_gr.odb $(PNR)/final.def $(PNR)/final.gds $(PNR)/final.png \
	$(PNR)/reports/final_clock_SS.rpt $(PNR)/reports/final_clock_FF.rpt

gds: $(PNR)/final.gds

$(PNR)/cts.sum: $(PNR_CTS_INPUTS) FORCE
	$(call pnr_sum,cts,$(PNR_CTS_INPUTS))

$(PNR)/route.sum: $(PNR_ROUTE_INPUTS) FORCE
	$(call pnr_sum,route,$(PNR_ROUTE_INPUTS))

$(PNR)/cts.odb: $(PNR)/cts.sum | $(PNR)/placed.odb
	$(call pnr_run,cts,RESULTS=$(PNR) STAGE_DB=$(PNR)/placed.odb SDC=$(FUNC_SDC) MODE=func,flow/cts.tcl)

$(PNR)/cts.def: $(PNR)/cts.odb

# skew and insertion at the port registers, one corner a session
$(PNR)/reports/clock_%.rpt: $(PNR)/cts.def checks/clock_report.tcl
	$(call pnr_run,clock_$*,DEF=$(PNR)/cts.def CORNER=$* SDC=$(FUNC_SDC) REPORT=$@,checks/clock_report.tcl)

$(PNR)/reports/final_clock_%.rpt: $(PNR)/final.def $(PNR)/final_%.spef checks/clock_report.tcl
	$(call pnr_run,final_clock_$*,DEF=$(PNR)/final.def SPEF=$(PNR)/final_$*.spef CORNER=$* SDC=$(FUNC_SDC) REPORT=$@,checks/clock_report.tcl)

# routing; the timing at both corners is written from the extracted parasitics
# The shift constraints serve one hold repair of scan_en's fan-out on the global routes.
$(PNR)/final.odb: $(PNR)/route.sum | $(PNR)/cts.odb
	$(call pnr_run,route,RESULTS=$(PNR) STAGE_DB=$(PNR)/cts.odb SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) MODE=func,flow/route.tcl)

# the repaired global routes, written by the same run ahead of fill and detailed routing
$(PNR)/route_gr.odb $(PNR)/final.def $(PNR)/final.v $(PNR)/final_SS.spef $(PNR)/final_FF.spef: $(PNR)/final.odb

$(PNR)/final.gds: $(PNR)/final.def flow/gds.py
	@mkdir -p $(PNR)/logs
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PNR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(PNR)/logs/gds.log

$(PNR)/final.png: $(PNR)/final.def flow/picture.tcl
	DEF=$(PNR)/final.def PICTURE=$@ WIDTH=400 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl
