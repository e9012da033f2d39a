# Hand-off views of the routed build and of the kit-update ECO build. laypnr writes
# the LEF and Liberty; the rest are copies of each build's own files.

VIEWS ?= $(BUILD)/views
ECO ?= $(BUILD)/eco
ECO_CORNERS ?= SS TT FF
VIEW_THREADS ?= 2
VIEW_LIB_CORNERS := SS FF
PNR_VIEWS := $(VIEWS)/dsmc
ECO_VIEWS := $(VIEWS)/dsmc_eco
VIEW_LOGS := $(VIEWS)/logs

view_files = $(1)/dsmc.gds $(1)/dsmc.lef $(1)/dsmc.v \
	$(foreach corner,$(VIEW_LIB_CORNERS),$(1)/dsmc_$(corner).lib) \
	$(foreach corner,$(2),$(1)/dsmc_$(corner).spef) \
	$(1)/dsmc_func.sdc $(1)/dsmc_shift.sdc $(1)/dsmc_scan_chains.txt $(1)/dsmc_spares.txt

.PHONY: views views-dsmc views-dsmc-eco pin-table spare-list-selftest

views: views-dsmc views-dsmc-eco

views-dsmc: $(call view_files,$(PNR_VIEWS),$(CORNERS))

# The ECO build has its own rules, which these views wait for.
views-dsmc-eco: $(call view_files,$(ECO_VIEWS),$(ECO_CORNERS))

# writes one LEF or Liberty view with its log
# $(1) log name, $(2) environment, $(3) the build's database
define view_run
	@mkdir -p $(@D) $(VIEW_LOGS)
	start=$$(date +%s); \
	$(2) VIEW_NAME=$(notdir $(@D)) STAGE_DB=$(3) WORK=$(VIEW_LOGS) THREADS=$(VIEW_THREADS) OUT=$@ \
	    $(LAYPNR) -exit flow/views.tcl > $(VIEW_LOGS)/$(1).log 2>&1; status=$$?; \
	tail -n 3 $(VIEW_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s$$( [ $$status -eq 0 ] || echo ', failed')" >> $(VIEW_LOGS)/times.txt; \
	exit $$status
endef

define view_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# routed build, installed kit
$(PNR_VIEWS)/dsmc.gds: $(PNR)/final.gds
	$(view_copy)

$(PNR_VIEWS)/dsmc.v: $(PNR)/final.v
	$(view_copy)

$(PNR_VIEWS)/dsmc_%.spef: $(PNR)/final_%.spef
	$(view_copy)

$(PNR_VIEWS)/dsmc_%.sdc: constraints/dsmc_%.sdc
	$(view_copy)

# The chain listing changes with every build, so it goes with the netlist.
$(PNR_VIEWS)/dsmc_scan_chains.txt: $(PNR)/scan_chains.txt
	$(view_copy)

# It fails on a layout without spare cells, which every release from 1.4 on must have.
$(PNR_VIEWS)/dsmc_spares.txt: $(PNR)/final.def checks/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) checks/spare_list.py --def $< --out $@

$(PNR_VIEWS)/dsmc.lef: $(PNR)/final.odb flow/views.tcl
	$(call view_run,dsmc_lef,VIEW=lef,$(PNR)/final.odb)

$(PNR_VIEWS)/dsmc_%.lib: $(PNR)/final.odb $(PNR)/final_%.spef $(FUNC_SDC) flow/views.tcl
	$(call view_run,dsmc_lib_$*,VIEW=lib CORNER=$* SDC=$(FUNC_SDC) SPEF=$(PNR)/final_$*.spef,$(PNR)/final.odb)

# ECO build, updated kit
$(ECO_VIEWS)/dsmc.gds: $(ECO)/final.gds
	$(view_copy)

$(ECO_VIEWS)/dsmc.v: $(ECO)/final.v
	$(view_copy)

$(ECO_VIEWS)/dsmc_%.spef: $(ECO)/final_%.spef
	$(view_copy)

$(ECO_VIEWS)/dsmc_%.sdc: constraints/dsmc_%.sdc
	$(view_copy)

# The ECO changes no sequential cell, so it keeps the routed build's chains.
$(ECO_VIEWS)/dsmc_scan_chains.txt: $(PNR)/scan_chains.txt
	$(view_copy)

$(ECO_VIEWS)/dsmc_spares.txt: $(ECO)/final.def checks/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) checks/spare_list.py --def $< --out $@

$(ECO_VIEWS)/dsmc.lef: $(ECO)/final.odb flow/views.tcl
	$(call view_run,dsmc_eco_lef,VIEW=lef KIT_LIBERTY_DIR=$(KIT_UPDATE)/lib,$(ECO)/final.odb)

$(ECO_VIEWS)/dsmc_%.lib: $(ECO)/final.odb $(ECO)/final_%.spef $(FUNC_SDC) flow/views.tcl
	$(call view_run,dsmc_eco_lib_$*,VIEW=lib CORNER=$* SDC=$(FUNC_SDC) SPEF=$(ECO)/final_$*.spef \
	    KIT_LIBERTY_DIR=$(KIT_UPDATE)/lib,$(ECO)/final.odb)

# pin order in the integration notes
# The table is rewritten from the routed DEF, and the target fails when it differed, so
# that a change of pins shows up as a change of the committed notes.
PIN_DEF ?= $(PNR)/final.def
PIN_DOC ?= doc/integration.rst

pin-table:
	$(PYTHON) checks/pin_table.py --def $(PIN_DEF) --doc $(PIN_DOC) --label build/pnr/final.def

# The spare list must pass on a made-up DEF with spares and fail on one without.
spare-list-selftest:
	$(PYTHON) checks/spare_list_selftest.py --work $(BUILD)/spare_list_test
