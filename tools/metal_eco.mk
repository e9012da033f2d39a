# Metal-only ECO on a routed build with spare cells, run by laypnr; the GDS merge by KLayout

PATCH ?= $(BUILD)/trial/patch.json
# The start is the build that the masks were made from, build/pnr on the installed kit or
# build/eco on the kit update, and the fix is timed on that kit's Liberty and extraction
# rules (METAL_ECO_KIT, installed or updated).
START ?= $(BUILD)/pnr
METAL_ECO_KIT ?= installed
METAL_ECO ?= $(BUILD)/metal_eco
METAL_ECO_THREADS ?= 4
METAL_ECO_CPUS ?=
METAL_ECO_ROUNDS ?= 3
# hold slack in ps that new nets must keep; empty takes the flow's margin
METAL_ECO_HOLD_MARGIN ?=
METAL_ECO_PIN = $(if $(METAL_ECO_CPUS),taskset -c $(METAL_ECO_CPUS))
METAL_ECO_CORNERS := SS TT FF
METAL_ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_final.tcl flow/metal_eco_timing.tcl \
	flow/metal_eco_extract.tcl \
	flow/metal_eco_patch.py flow/metal_eco_splice.py flow/metal_eco_hold.py flow/settings.tcl tools/metal_eco.mk
# read ahead of pnr.mk, which sets FUNC_SDC and SHIFT_SDC
METAL_ECO_SDCS := constraints/dsmc_func.sdc constraints/dsmc_shift.sdc
METAL_ECO_VIEWS := $(METAL_ECO)/views/dsmc.lef $(METAL_ECO)/views/dsmc_SS.lib $(METAL_ECO)/views/dsmc_FF.lib
# the released floorplan, which the ECO build shares
METAL_ECO_FLOORPLAN ?= $(PNR)/floorplan.def

ifeq ($(METAL_ECO_KIT),updated)
METAL_ECO_KIT_ENV = KIT_LIBERTY_DIR=$(KIT_UPDATE)/lib KIT_RC_DIR=$(KIT_UPDATE)
METAL_ECO_KIT_FILES = $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules $(wildcard $(KIT_UPDATE)/lib/*.lib)
else ifeq ($(METAL_ECO_KIT),installed)
METAL_ECO_KIT_ENV =
METAL_ECO_KIT_FILES = $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
else
$(error METAL_ECO_KIT is installed or updated, not $(METAL_ECO_KIT))
endif

.PHONY: metal-eco metal-eco-checks metal-eco-clean metal-eco-selftest

metal-eco: $(METAL_ECO)/final.gds $(METAL_ECO_VIEWS)
	$(MAKE) --no-print-directory metal-eco-checks

# one laypnr session with its log
# $(1) log name, $(2) environment, $(3) script
define metal_eco_run
	env $(2) THREADS=$(METAL_ECO_THREADS) $(METAL_ECO_PIN) $(LAYPNR) -exit $(3) \
	    > $(METAL_ECO)/logs/$(1).log 2>&1 || { tail -n 20 $(METAL_ECO)/logs/$(1).log; exit 1; }
endef

# timing of one database at every corner, one session a corner
# $(1) label, $(2) database, $(3) SPEF of every corner, $(4) report folder, $(5) more environment
define metal_eco_timing
	for corner in $(METAL_ECO_CORNERS); do \
	    $(call metal_eco_run,timing_$(1)_$$corner,CORNER=$$corner LABEL=$(1) REPORTS=$(4) DB=$(2) SPEF=$(3) \
	        FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(if $(METAL_ECO_HOLD_MARGIN),HOLD_MARGIN=$(METAL_ECO_HOLD_MARGIN)) \
	        $(METAL_ECO_KIT_ENV) $(5),flow/metal_eco_timing.tcl); \
	done
endef

# content sum of the released build and of the kit, rewritten only when it changes
# The released build is only read here. Naming its files as prerequisites would let the
# routing rules build it anew, which must never happen after tape-out.
$(METAL_ECO)/start.sum: FORCE
	@mkdir -p $(@D)
	@for file in final.odb final.def final.v final_SS.spef; do \
	    test -f $(START)/$$file || { echo "$(START)/$$file is missing"; exit 1; }; \
	done
	@{ echo "kit $(METAL_ECO_KIT)"; sha256sum $(START)/final.odb $(START)/final.def $(START)/final.v \
	    $(START)/final_SS.spef $(METAL_ECO_KIT_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each round maps the patch onto spares, routes the changed nets with every other wire
# held, splices their wiring into the patched layout and times it. A round whose new
# nets miss hold writes the patch of the next one with spare delay cells put in, and
# the next round starts again from the released layout.
$(METAL_ECO)/final.def: $(PATCH) $(METAL_ECO)/start.sum $(METAL_ECO_SCRIPTS) $(METAL_ECO_SDCS) \
	$(if $(METAL_ECO_KIT_ENV),| $(KIT_UPDATE)/banned_cells.txt)
	rm -rf $(METAL_ECO)/work $(METAL_ECO)/reports $(METAL_ECO)/logs $(METAL_ECO)/final.*
	mkdir -p $(METAL_ECO)/work $(METAL_ECO)/reports/start $(METAL_ECO)/logs
	$(call metal_eco_run,extract_start,DB=$(START)/final.odb SPEF=$(METAL_ECO)/work/start.spef $(METAL_ECO_KIT_ENV),\
	    flow/metal_eco_extract.tcl)
	$(call metal_eco_timing,before,$(START)/final.odb,$(METAL_ECO)/work/start.spef,$(METAL_ECO)/reports/start)
	cp $(PATCH) $(METAL_ECO)/work/patch_1.json
	set -e; for round in $$(seq 1 $(METAL_ECO_ROUNDS)); do \
	    work=$(METAL_ECO)/work/round_$$round; \
	    reports=$(METAL_ECO)/reports/round_$$round; \
	    mkdir -p $$work $$reports; \
	    cp $(METAL_ECO)/reports/start/* $$reports/; \
	    $(PYTHON) flow/metal_eco_patch.py --patch $(METAL_ECO)/work/patch_$$round.json --start-netlist $(START)/final.v \
	        --out $$work/patch.tcl; \
	    $(call metal_eco_run,patch_$$round,WORK=$$work REPORTS=$$reports PATCH_TCL=$$work/patch.tcl \
	        START_DB=$(START)/final.odb,flow/metal_eco.tcl); \
	    $(call metal_eco_run,route_$$round,WORK=$$work PATCHED_DEF=$$work/patched.def \
	        CHANGED_NETS=$$work/changed_nets.txt,flow/metal_eco_route.tcl); \
	    $(PYTHON) flow/metal_eco_splice.py --patched $$work/patched.def --scratch $$work/scratch.def \
	        --changed $$work/changed_nets.txt --out $$work/spliced.def; \
	    $(call metal_eco_run,final_$$round,RESULTS=$(METAL_ECO) REPORTS=$$reports SPLICED_DEF=$$work/spliced.def \
	        $(METAL_ECO_KIT_ENV),flow/metal_eco_final.tcl); \
	    cat $(METAL_ECO)/logs/route_$$round.log $(METAL_ECO)/logs/final_$$round.log | grep '^metal eco:' \
	        > $$reports/route.rpt; \
	    $(call metal_eco_timing,after,$(METAL_ECO)/final.odb,$(METAL_ECO)/final_SS.spef,$$reports,\
	        NEW_REGISTERS=$$reports/new_registers.txt); \
	    $(PYTHON) flow/metal_eco_hold.py --patch $(METAL_ECO)/work/patch_$$round.json --spares $$reports/spares.rpt \
	        --free $$reports/free_spares.txt --before '$(METAL_ECO)/reports/start/misses_before_*.txt' \
	        --after "$$reports/misses_after_*.txt" --changed $$work/changed_nets.txt \
	        --out $(METAL_ECO)/work/patch_$$((round + 1)).json \
	        | tee $$reports/hold.rpt || true; \
	    cp $$reports/* $(METAL_ECO)/reports/; \
	    cp $$work/changed_nets.txt $(METAL_ECO)/changed_nets.txt; \
	    echo $$round > $(METAL_ECO)/rounds.txt; \
	    [ -f $(METAL_ECO)/work/patch_$$((round + 1)).json ] || break; \
	done

$(METAL_ECO)/final.odb $(METAL_ECO)/final.v $(foreach corner,$(METAL_ECO_CORNERS),$(METAL_ECO)/final_$(corner).spef): \
	$(METAL_ECO)/final.def

$(METAL_ECO)/final.gds: $(METAL_ECO)/final.def flow/gds.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(METAL_ECO)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(METAL_ECO)/logs/gds.log

$(METAL_ECO)/views/dsmc.lef: $(METAL_ECO)/final.odb flow/views.tcl
	mkdir -p $(@D)
	$(call metal_eco_run,view_lef,VIEW=lef STAGE_DB=$(METAL_ECO)/final.odb WORK=$(@D) OUT=$@,flow/views.tcl)

$(METAL_ECO)/views/dsmc_%.lib: $(METAL_ECO)/final.odb $(METAL_ECO)/final_%.spef $(METAL_ECO_SDCS) flow/views.tcl
	mkdir -p $(@D)
	$(call metal_eco_run,view_lib_$*,VIEW=lib CORNER=$* SDC=$(FUNC_SDC) SPEF=$(METAL_ECO)/final_$*.spef \
	    STAGE_DB=$(METAL_ECO)/final.odb WORK=$(@D) OUT=$@ $(METAL_ECO_KIT_ENV),flow/views.tcl)

# wiring and base cells against the start, the floorplan and scan rules with the new
# registers as the only flops off the chains, then the summary; every part runs before
# the target fails
metal-eco-checks:
	status=0; \
	$(PYTHON) checks/floorplan_check.py --def $(METAL_ECO)/final.def --floorplan-def $(METAL_ECO_FLOORPLAN) \
	    --settings flow/settings.tcl --non-scan $(METAL_ECO)/reports/new_registers.txt \
	    > $(METAL_ECO)/reports/floorplan.rpt || status=1; \
	$(PYTHON) checks/metal_eco_wiring.py --start $(START)/final.def --final $(METAL_ECO)/final.def \
	    --changed $(METAL_ECO)/changed_nets.txt --tech-lef $(METAL_ECO_TECH_LEF) > $(METAL_ECO)/reports/wiring.rpt || status=1; \
	$(PYTHON) checks/metal_eco_cells.py --start $(START)/final.def --final $(METAL_ECO)/final.def \
	    > $(METAL_ECO)/reports/cells.rpt || status=1; \
	$(PYTHON) flow/metal_eco_report.py --reports $(METAL_ECO)/reports --changed $(METAL_ECO)/changed_nets.txt \
	    --rounds $$(cat $(METAL_ECO)/rounds.txt) --kit $(METAL_ECO_KIT) --start $(START) \
	    --out $(METAL_ECO)/reports/metal_eco.rpt || status=1; \
	exit $$status

# Both comparisons must fail on a copy of the ECO's layout with one held net's first
# wire a track further up, and with one fill cell a site further east. The wiring
# comparison must also fail on the layout itself when its layers are cut to M1 to M3,
# the patch must be refused when it is bound to another routed netlist, the floorplan
# check must fail on the layout when its new registers are left off the non-scan list,
# and the summary must fail when one released endpoint's setup slack at SS is -1 ps.
metal-eco-selftest:
	@mkdir -p $(METAL_ECO)/bad
	$(PYTHON) -c "import json; patch = json.load(open('$(PATCH)')); patch['routed_netlist_sha256'] = '0' * 64; \
	    json.dump(patch, open('$(METAL_ECO)/bad/patch.json', 'w'))"
	if $(PYTHON) flow/metal_eco_patch.py --patch $(METAL_ECO)/bad/patch.json --start-netlist $(START)/final.v \
	    --out $(METAL_ECO)/bad/patch.tcl > $(METAL_ECO)/bad/patch.log 2>&1; then \
	    echo "the patch check passed a patch bound to another netlist"; exit 1; fi
	grep -q "bound to another routed netlist" $(METAL_ECO)/bad/patch.log
	awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
	    inside && !done && /^    - / { name = $$2 } \
	    inside && !done && /\+ ROUTED M[0-9] \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ && name !~ /^eco_/ { \
	        $$6 += 36; done = 1; print name > "$(METAL_ECO)/bad/net.txt" } { print }' \
	    $(METAL_ECO)/final.def > $(METAL_ECO)/bad/wire.def
	test -s $(METAL_ECO)/bad/net.txt
	if $(PYTHON) checks/metal_eco_wiring.py --start $(START)/final.def --final $(METAL_ECO)/bad/wire.def \
	    --changed $(METAL_ECO)/changed_nets.txt --tech-lef $(METAL_ECO_TECH_LEF) > $(METAL_ECO)/bad/wire.rpt; then \
	    echo "the wiring comparison passed a moved wire"; exit 1; fi
	grep -q "^  NETS $$(cat $(METAL_ECO)/bad/net.txt)$$" $(METAL_ECO)/bad/wire.rpt
	if $(PYTHON) checks/metal_eco_wiring.py --start $(START)/final.def --final $(METAL_ECO)/final.def \
	    --changed $(METAL_ECO)/changed_nets.txt --tech-lef $(METAL_ECO_TECH_LEF) --layers M1 M2 M3 V1 V2 \
	    > $(METAL_ECO)/bad/layers.rpt; then \
	    echo "the wiring comparison passed changes above M3 with M1 to M3 allowed"; exit 1; fi
	grep -q "^FAIL: layers other than M1 M2 M3 V1 V2 changed" $(METAL_ECO)/bad/layers.rpt
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && /FILLER_ASAP7/ && /PLACED/ { \
	        for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break }; done = 1 } { print }' \
	    $(METAL_ECO)/final.def > $(METAL_ECO)/bad/fill.def
	if $(PYTHON) checks/metal_eco_cells.py --start $(START)/final.def --final $(METAL_ECO)/bad/fill.def \
	    > $(METAL_ECO)/bad/fill.rpt; then \
	    echo "the base cell comparison passed a moved fill cell"; exit 1; fi
	grep -q "moved or turned 1," $(METAL_ECO)/bad/fill.rpt
	test -s $(METAL_ECO)/reports/new_registers.txt
	: > $(METAL_ECO)/bad/non_scan.txt
	if $(PYTHON) checks/floorplan_check.py --def $(METAL_ECO)/final.def --floorplan-def $(METAL_ECO_FLOORPLAN) \
	    --settings flow/settings.tcl --non-scan $(METAL_ECO)/bad/non_scan.txt > $(METAL_ECO)/bad/floorplan.rpt; then \
	    echo "the floorplan check passed a used spare flop that is on no list of non-scan registers"; exit 1; fi
	grep -q "^FAIL  scan chains .*$$(head -n 1 $(METAL_ECO)/reports/new_registers.txt | cut -d ' ' -f 1)" \
	    $(METAL_ECO)/bad/floorplan.rpt
	rm -rf $(METAL_ECO)/bad/reports && cp -r $(METAL_ECO)/reports $(METAL_ECO)/bad/reports
	awk '!done && $$2 == "max" && $$4 > 0 { $$4 = "-1.00"; done = 1 } { print }' $(METAL_ECO)/reports/slacks_after_SS.txt \
	    > $(METAL_ECO)/bad/reports/slacks_after_SS.txt
	if $(PYTHON) flow/metal_eco_report.py --reports $(METAL_ECO)/bad/reports --changed $(METAL_ECO)/changed_nets.txt \
	    --rounds $$(cat $(METAL_ECO)/rounds.txt) --kit $(METAL_ECO_KIT) --start $(START) \
	    --out $(METAL_ECO)/bad/metal_eco.rpt > /dev/null; then \
	    echo "the summary passed a released endpoint at -1 ps of setup slack"; exit 1; fi
	grep -q "^FAIL: .*1 released endpoints below zero slack" $(METAL_ECO)/bad/metal_eco.rpt
	@echo "the comparisons, the floorplan check and the summary failed on their bad inputs, as they must"

metal-eco-clean:
	rm -rf $(METAL_ECO)
