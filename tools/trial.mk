# Metal-fix trial: synthesis of the trial RTL, the patch against the released build, and its proofs

TRIAL ?= $(BUILD)/trial
TRIAL_SYN ?= $(TRIAL)/syn
TRIAL_NETLIST ?= $(TRIAL_SYN)/dsmc_synth.v
TRIAL_DESIGN := trial/design.json
TRIAL_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(TRIAL_DESIGN)'))['files']))" 2>/dev/null)
TRIAL_CPUS ?= $(SYN_CPUS)
TRIAL_PIN = $(if $(TRIAL_CPUS),taskset -c $(TRIAL_CPUS))

# The released synthesis, and the routed netlist of the metal-only ECO's start that the patch binds to
RELEASE_NETLIST ?= $(SYN_NETLIST)
RELEASE_ROUTED ?= $(START)/final.v

.PHONY: trial-synth trial-changes trial-patch trial-patch-equiv trial-patch-selftest trial-bench trial-bench-locked

# Synthesis
# The same script and settings as the release, with the trial's two files in place.
trial-synth: $(TRIAL_NETLIST)

$(TRIAL_NETLIST): SYN_RTL := $(TRIAL_RTL)
$(TRIAL_NETLIST): SYN_CPUS := $(TRIAL_CPUS)
$(TRIAL_NETLIST): $(TRIAL_RTL) $(SYN_SDC) tools/synth.tcl tools/synth.mk $(TRIAL_DESIGN)
	$(if $(TRIAL_RTL),,$(error no RTL files read from $(TRIAL_DESIGN)))
	@mkdir -p $(TRIAL_SYN)
	rm -rf $@ $(TRIAL_SYN)/stages
	$(call syn_run,$(TRIAL_SYN),$@)
	@grep -h "FLOW-040\|SLVT" $(TRIAL_SYN)/synth.log

# Trial testbench on the released RTL and on the trial's
# It must fail on the release, whose map has no ERROR_SEEN, and pass on the trial.
TRIAL_SIM = $(TRIAL)/sim
TRIAL_SIM_CPUS ?= $(SIM_CPUS)
RELEASE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
trial_sim_sources = -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/models/fakeregfile_128x64.sv $(1) +incdir+tb

# $(1) log, $(2) RTL files, $(3) bench files and top, $(4) plusargs
trial_sim_run = $(if $(TRIAL_SIM_CPUS),taskset -c $(TRIAL_SIM_CPUS)) $(POPPY) sim $(call trial_sim_sources,$(2)) $(3) \
	--threads 1 --build-threads 1 --cache $(TRIAL_SIM)/cache --seed 1 $(4) +period_ns=1 > $(1) 2>&1; \
	echo "simulator exit $$?" >> $(1)

trial-bench:
	@mkdir -p $(TRIAL_SIM)
	@$(call trial_sim_run,$(TRIAL_SIM)/release_error_seen.log,$(RELEASE_RTL),tb/dsmc_tb_trial.sv --top dsmc_tb_trial,+test=error_seen)
	@$(call trial_sim_run,$(TRIAL_SIM)/trial_error_seen.log,$(TRIAL_RTL),tb/dsmc_tb_trial.sv --top dsmc_tb_trial,+test=error_seen)
	@grep -h "BENCH\|simulator exit" $(TRIAL_SIM)/release_error_seen.log | sed 's/^/release: /'
	@grep -h "BENCH\|simulator exit" $(TRIAL_SIM)/trial_error_seen.log | sed 's/^/trial: /'
	@grep -q "^BENCH FAIL" $(TRIAL_SIM)/release_error_seen.log || { echo "no BENCH FAIL from the released RTL"; exit 1; }
	@[ "$$(grep -v '^simulator exit' $(TRIAL_SIM)/trial_error_seen.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "BENCH FAIL" $(TRIAL_SIM)/trial_error_seen.log || { echo "the trial case failed on the trial RTL"; exit 1; }
	@echo "trial case fails on the released RTL and passes on the trial's"

# The locked bench's runs on the trial RTL, with the escape priority check of RTL runs
TRIAL_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' +', ',').lstrip('+') for a in json.load(open('design.json'))['bench']['plusargs']))" 2>/dev/null)

trial-bench-locked:
	@mkdir -p $(TRIAL_SIM)/locked
	@failed=0; for run in $(TRIAL_RUNS); do \
	    log=$(TRIAL_SIM)/locked/$$(echo $$run | tr '=,' '_-').log; \
	    $(call trial_sim_run,$$log,$(TRIAL_RTL),tb/dsmc_tb.sv tb/dsmc_tb_priority.sv --top dsmc_tb,$$(echo +$$run | sed 's/,/ +/g')); \
	    verdict=$$(grep -v '^simulator exit' $$log | tail -n 1); \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=$$((failed + 1)); fi; \
	    echo "$$run: $$verdict ($$(tail -n 1 $$log))"; \
	done; \
	echo "$(words $(TRIAL_RUNS)) locked runs on the trial RTL, $$failed failed"; [ $$failed -eq 0 ]

# Registers that the trial changes: the trial synthesis against the release's, register by register
TRIAL_CHANGES = $(TRIAL)/changes
PATCH_LIBERTY = "$(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*" "$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib"
SPARE_LIBS := $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 \
	OA_RVT_SS_nldm_211120,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
TRIAL_EQ_WALL_S ?= 1800

# $(1) folder, $(2) golden, $(3) candidate, $(4) more job lines
trial_eq_job = rm -rf $(1) && mkdir -p $(1)/in/golden && \
	tclsh tools/eqcheck_job.tcl $(1)/in/golden $(2) $(TRIAL_SYN)/stages 0 1 && mv $(1)/in/golden/in/net.v $(1)/in/golden.v && \
	tclsh tools/eqcheck_job.tcl $(1) $(3) $(TRIAL_SYN)/stages 0 1 && mv $(1)/in/net.v $(1)/in/candidate.v && \
	rm -rf $(1)/in/golden $(1)/in/stages && \
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: 'dsmc'"; echo "verilog_design2_top: 'dsmc'"; \
	  echo "liberty_files: [$$(for library in $(SYN_LIBS); do printf "'%s', " $$(realpath $$library); done | sed 's/, $$//')]"; \
	  echo "clock: ['clk_core', 'clk_cfg']"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
	  echo "report_json: 'report.json'"; echo "log_file: 'eqcheck.log'"; echo "threads: 1"; \
	  echo "budget_wall_s: $(TRIAL_EQ_WALL_S)"; $(4) } > $(1)/job.yaml

# The checker's exit is 1 or 2 here by design: the script reads its report and stops on
# anything short of a full diagnosis.
trial-changes: $(TRIAL_CHANGES)/registers.txt

$(TRIAL_CHANGES)/registers.txt: $(TRIAL_NETLIST) checks/patch_trial.py
	@$(call trial_eq_job,$(TRIAL_CHANGES),$(RELEASE_NETLIST),$(TRIAL_NETLIST),echo "registers: paired"; echo "max_reported_differences: 64";)
	cd $$(realpath $(TRIAL_CHANGES)) && $(TRIAL_PIN) eqcheck --config job.yaml > run.log 2>&1; echo "eqcheck exit $$?" >> run.log
	$(TRIAL_PIN) $(PYTHON) checks/patch_trial.py changes --report $(TRIAL_CHANGES)/report.json --trial $(TRIAL_NETLIST) \
	    --liberty $(PATCH_LIBERTY) --out $@

# Patch logic in the spare cells' functions, and its description for the layout
trial-patch: $(TRIAL)/patch.json

# Every library cell but the spare cells' functions is barred.
SPARE_CELLS := INVx1 NAND2xp5 NOR2xp33 AOI22xp5 OAI22xp5 XOR2xp5 BUFx2

$(TRIAL)/patch/patch_synth.v: trial/patch.sv tools/trial.mk
	@mkdir -p $(@D)
	$(TRIAL_PIN) gatesyn -e 'foreach library {$(SPARE_LIBS)} { read_liberty $$library }' \
	    'set spares [lmap cell {$(SPARE_CELLS)} { string cat $$cell _ASAP7_75t_R }]' \
	    'set_dont_use -quiet [lmap cell [get_lib_cells */*] { set name [get_property $$cell name]; if {$$name in $$spares} continue; set name }]' \
	    'read_rtl -top dsmc_trial_patch trial/patch.sv' 'synthesize -effort high' \
	    'report_cell_usage > $(@D)/patch_cells.txt' 'write_netlist $@' > $(@D)/patch_synth.log 2>&1 \
	    || { tail -n 20 $(@D)/patch_synth.log; false; }

$(TRIAL)/patch.json: $(TRIAL)/patch/patch_synth.v trial/patch_points.json $(TRIAL_CHANGES)/registers.txt checks/patch_trial.py
	$(TRIAL_PIN) $(PYTHON) checks/patch_trial.py build --patch-netlist $< --points trial/patch_points.json \
	    --changes $(TRIAL_CHANGES)/registers.txt --routed $(RELEASE_ROUTED) --liberty $(PATCH_LIBERTY) --out $@

# The released routed netlist with the patch, against the trial synthesis
$(TRIAL)/patched.v: $(TRIAL)/patch.json
	$(TRIAL_PIN) $(PYTHON) checks/patch_trial.py patched --patch $< --routed $(RELEASE_ROUTED) \
	    --liberty $(PATCH_LIBERTY) --out $@

trial-patch-equiv: $(TRIAL)/patched.v
	@$(call trial_eq_job,$(TRIAL)/equiv,$(TRIAL_NETLIST),$<,echo "registers: paired";)
	cd $$(realpath $(TRIAL)/equiv) && $(TRIAL_PIN) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; exit $$status

# The same proof must fail with one patch gate of another function
TRIAL_FLIP_GATE ?= 5

trial-patch-selftest: $(TRIAL)/patch.json
	$(TRIAL_PIN) $(PYTHON) checks/patch_trial.py patched --patch $< --routed $(RELEASE_ROUTED) \
	    --liberty $(PATCH_LIBERTY) --flip-gate $(TRIAL_FLIP_GATE) --out $(TRIAL)/patched_flipped.v
	@$(call trial_eq_job,$(TRIAL)/equiv_flipped,$(TRIAL_NETLIST),$(TRIAL)/patched_flipped.v,echo "registers: paired";)
	@cd $$(realpath $(TRIAL)/equiv_flipped) && $(TRIAL_PIN) eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; \
	    if [ $$status -eq 1 ]; then echo "the proof failed on the changed gate, as it must"; \
	    else echo "eqcheck exit $$status on a patch with a changed gate, where 1 is expected"; exit 1; fi
