# Synthesis (gatesyn) and equivalence (eqcheck) of dsmc

BUILD ?= build
SYN_DIR ?= $(BUILD)/syn
SYN_NETLIST ?= $(SYN_DIR)/dsmc_synth.v
SYN_SDC ?= constraints/dsmc_func.sdc
SYN_THREADS ?= 4
SYN_CPUS ?=
SYN_PIN = $(if $(SYN_CPUS),taskset -c $(SYN_CPUS))

design_field = $(shell python3 -c "import json; value = json.load(open('design.json'))['$(1)']; print(' '.join(value) if isinstance(value, list) else value)")
SYN_TOP := $(call design_field,top)
SYN_RTL := $(call design_field,files)
SYN_INC := $(call design_field,inc)

# Libraries at SS
# The first file sets the time unit, so a ps library leads and the SRAM's, in ns, comes last.
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYN_LIBS := $(strip $(foreach vt,RVT LVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib)

# Synthesis
syn_run = $(SYN_PIN) gatesyn tools/synth.tcl \
    top=$(SYN_TOP) rtl="$(SYN_RTL)" inc="$(SYN_INC)" libs="$(SYN_LIBS)" sdc=$(SYN_SDC) \
    threads=$(SYN_THREADS) out=$(2) reports=$(1)/reports stages=$(1)/stages $(3) \
    > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; false; }

.PHONY: synth equiv

synth: $(SYN_NETLIST)

# The sum of the inputs' content is rewritten only when it changes, so a newer
# date alone never redoes synthesis.
SYN_INPUTS := $(SYN_RTL) $(SYN_SDC) tools/synth.tcl tools/synth.mk design.json

$(SYN_DIR)/synth.sum: $(SYN_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(SYN_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN_NETLIST): $(SYN_DIR)/synth.sum
	@mkdir -p $(SYN_DIR)
	rm -rf $@ $(SYN_DIR)/stages
	$(call syn_run,$(SYN_DIR),$@)
	@grep -h "FLOW-040\|SLVT" $(SYN_DIR)/synth.log

# Size at another response depth, for the count only
$(SYN_DIR)/depth%/dsmc_synth.v: $(SYN_RTL) $(SYN_SDC) tools/synth.tcl tools/synth.mk design.json
	@mkdir -p $(@D)
	rm -rf $@ $(@D)/stages
	$(call syn_run,$(@D),$@,params=RSP_DEPTH=$*)
	@grep -h "FLOW-040\|SLVT" $(@D)/synth.log

# Equivalence of a netlist with the RTL
# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder with its inputs in in/ below.
EQ_NETLIST ?= $(SYN_NETLIST)
EQ_DIR ?= $(SYN_DIR)/eqcheck
EQ_WALL_S ?= 3600

equiv: $(EQ_NETLIST) $(SYN_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYN_TOP) $(addprefix --lib ,$(SYN_LIBS)) $(addprefix -I ,$(SYN_INC)) \
	    --remove-port scan_out --findings $(EQ_DIR)/ref.findings -o $(EQ_DIR)/in/ref.v $(SYN_RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -n 40 $(EQ_DIR)/ref.log; false; }
	tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(EQ_NETLIST) $(SYN_DIR)/stages $(EQ_WALL_S) $(SYN_THREADS) $(SYN_LIBS)
	cd $$(realpath $(EQ_DIR)) && $(SYN_PIN) eqcheck --config job.yaml
