# ============================================================================
# flow.mk    Tool command lines of the layout flow
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy
IMAGE_TOOL  := openroad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1): RTL files, $(2): netlist, $(3): report folder, $(4): stage folder
define run_synthesis
	rm -rf $(4) && mkdir -p $(3) $(4) $(dir $(2))
	SYNTH_NETLIST=$(2) SYNTH_REPORTS=$(3) SYNTH_STAGES=$(4) \
	SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_RTL="$(1)" \
	SYNTH_SDC=$(SDC_FILE) SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(3)/synth.run.json tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { grep -E "ERROR|SDC-00" $(LOGS)/1_synth.log; tail -3 $(LOGS)/1_synth.log; exit 1; }
	tools/synth_messages.sh $(LOGS)/1_synth.log
	cat $(3)/synth_area.rpt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	FAST_LIBS="$(FAST_LIBS)" SDC_FILE=$(abspath $(SDC_FILE)) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC_FILE)) \
	LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl NETLIST=$(abspath $(BUILD))/1_synth.v \
	RESULTS_DIR=$(abspath $(BUILD)) REPORTS_DIR=$(abspath $(REPORTS))

# $(1): script, $(2): log
define run_layout
	mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -no_init -exit \
	  -log $(2) $(1) > /dev/null 2>&1 || { grep -E "ERROR|Error|FAIL" $(2) | tail -20; exit 1; }
endef

# $(1): logs and reports to read
define check_layout
	tools/layout_messages.sh $(1)
endef

# $(1): DEF, $(2): picture
define run_picture
	mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) DEF_FILE=$(abspath $(1)) IMAGE_FILE=$(abspath $(2)) \
	  $(IMAGE_TOOL) -threads $(THREADS) -no_splash -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Sign-off's timer
# ----------------------------------------------------------------------------

# The hand-off SPEF and SDC are made, and the views read back, in the open
# timer, whose extractor and choice of reference pins are those of sign-off.
# The router's extractor reads 5% more capacitance on the median net.
TIMER_TOOL := openroad

# $(1): script, $(2): log
define run_timer
	mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT_ENV) $(TIMER_TOOL) -threads $(THREADS) -no_splash -no_init -exit \
	  -log $(2) $(1) > /dev/null 2>&1 || { grep -E "ERROR|Error|FAIL" $(2) | tail -20; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real build folder with its inputs one folder below. The
# reference's only unknowns are the defaults of one-hot case statements, and
# they stay free (golden_x is not relaxed).
# $(1): RTL files, $(2): placed netlist, $(3): work folder
define run_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_TOOL) ref --top ple $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(3)/ref.findings -o $(3)/in/ref.v $(1) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	tools/eqcheck_netlist.py $(2) $(3)/in/placed.v ple scan_out
	cp -r $(STAGES) $(3)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ple'"; \
	  echo "verilog_design2_top: 'ple'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
	  tail -5 check.log; exit $$status
endef

# Netlist against netlist, register by register from any start, with scan_en
# low. Copies of a clock gate (the layout's clones) are taken to power up as
# the gate does (cloned_gates: allow). The macros are boxes, as the RTL proof
# lists them.
# $(1): golden netlist, $(2): candidate netlist, $(3): work folder, $(4): box list
define run_netlist_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	test -s $(4)
	tools/eqcheck_netlist.py $(1) $(3)/in/golden.v ple scan_out
	tools/eqcheck_netlist.py $(2) $(3)/in/candidate.v ple scan_out
	cp $(4) $(3)/in/boxes
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes']"; \
	  echo "  - ['in/candidate.v', 'in/boxes']"; \
	  echo "verilog_design1_top: 'ple'"; \
	  echo "verilog_design2_top: 'ple'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
	  tail -2 check.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Both runs are four-state with a fixed seed. The simulator exits non-zero on
# $error, and the wall-clock limit fails a run that hangs.
# $(1): top, $(2): sources, $(3): log
define run_rtl_simulation
	mkdir -p $(dir $(3))
	timeout $(SIM_SECONDS) $(SIM_TOOL) sim -DFUNCTIONAL --threads $(SIM_THREADS) --seed 1 \
	  --top $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# The netlist runs on the kit's cell models without their specify blocks.
# $(1): top, $(2): sources, $(3): plusarg file, $(4): log
define run_netlist_simulation
	mkdir -p $(dir $(4))
	timeout $(SIM_SECONDS) $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --seed 1 \
	  --top $(1) -f $(3) $(2) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(EQUIV_TOOL) --version

# ----------------------------------------------------------------------------
# Power and power grid analysis
# ----------------------------------------------------------------------------

# Power, static drop and supply currents of a simulated window run in
# OpenROAD, the sign-off command's own engine, so that they compare with the
# sign-off run's figures. laypnr takes the dump's window and nets
# (read_vcd -begin_time -end_time -nets), which OpenROAD's read_vcd lacks.
# On the step storm's activity laypnr's report_power gave 29.5 mW where
# OpenROAD gave 35.9 mW (half the clock pin energy of an idle flop), and its
# analyze_power_grid, on the sign-off run's instance powers, gave Metal1 20.4%
# of the derated limit where sign-off gave 36.8%.
POWER_TOOL  := openroad

# One shell command, so that several can run side by side.
# $(1): script, $(2): threads, $(3): log
run_power_analysis = $(POWER_TOOL) -threads $(2) -no_splash -no_init -exit $(1) > $(3) 2>&1 \
	|| { grep -E "ERROR|Error|FAIL" $(3) | tail -20; exit 1; }
