# ============================================================================
# Makefile    Build targets of the position-loop engine
# ============================================================================

THREADS      ?= 8
SDC_FILE     ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SDC_DIR ?= /opt/signoff

MACROS       := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS   := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_GDS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS    := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
LAYER_MAP    := $(PLATFORM_DIR)/sg13g2.map

BUILD        ?= build/ple
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports
STAGES       := $(BUILD)/synth_stages
STAMPS       := $(BUILD)/stamps
IMAGE        := doc/images/ple_placed.png

comma := ,
space := $(empty) $(empty)

SIGNOFF      ?= signoff

include tools/flow.mk

.DEFAULT_GOAL := place

.PHONY: synth floorplan place picture ci-flow equivalence check-floorplan ci clean-layout tool-versions FORCE \
        scan cts route final gds signoff check-clock check-trunk check-topmetal2 picture-routed \
        check-scan check-reset check-em check-hold

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the hashes of its inputs and settings, and is
# rewritten only when they change, so a stage reruns on a change of content
# and not on a touched file. A missing input fails the stamp.
# $(1): stamp, $(2): input files, $(3): settings
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

LAYOUT_VIEWS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(PLATFORM_DIR)/setRC.tcl
FLOW_COMMON  := flow/settings.tcl flow/libraries.tcl flow/macro_pins.tcl flow/checks.tcl tools/flow.mk

$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILE) $(SLOW_LIBS) $(TECH_LEF) tools/synth.tcl tools/synth_messages.sh tools/flow.mk,$(RTL_FILES) $(THREADS))

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl,$(THREADS))

$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(FLOW_COMMON) flow/place.tcl,$(THREADS))

ROUTE_COMMON := $(FLOW_COMMON) $(SHIFT_SDC_FILE) $(FAST_LIBS) flow/scenes.tcl flow/reports.tcl tools/layout_hooks.tcl

$(STAMPS)/scan: $(BUILD)/3_place.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(FLOW_COMMON) flow/scan_stitch.tcl,$(THREADS))

$(STAMPS)/cts: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(ROUTE_COMMON) flow/clock_tree.tcl,$(THREADS))

$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(ROUTE_COMMON) flow/route.tcl,$(THREADS))

$(STAMPS)/final: $(BUILD)/5_route.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(ROUTE_COMMON) flow/final.tcl,$(THREADS))

$(STAMPS)/gds: $(BUILD)/6_final.def FORCE
	$(call stamp,$@,$< $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP) flow/gds.py,)

$(STAMPS)/picture: $(BUILD)/3_place.def FORCE
	$(call stamp,$@,$< $(LAYOUT_VIEWS) flow/picture.tcl,)

# ============================================================================
# Stages
# ============================================================================

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(call run_synthesis,$(RTL_FILES),$@,$(REPORTS),$(STAGES))
	ln -sf 1_synth.v $(BUILD)/synth.v

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_layout,flow/place.tcl,$(LOGS)/3_place.log)
	cat $(REPORTS)/3_summary.rpt

$(BUILD)/3_place.def $(BUILD)/3_place.v $(BUILD)/2_floorplan.def: | $(BUILD)/3_place.odb

scan: $(BUILD)/3_scan.odb

$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(call run_layout,flow/scan_stitch.tcl,$(LOGS)/3_scan.log)
	cat $(REPORTS)/3_scan_chains.rpt

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_layout,flow/clock_tree.tcl,$(LOGS)/4_cts.log)
	cat $(REPORTS)/4_timing.rpt

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run_layout,flow/route.tcl,$(LOGS)/5_route.log)
	cat $(REPORTS)/5_route.rpt

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_layout,flow/final.tcl,$(LOGS)/6_final.log)
	cat $(REPORTS)/6_timing.rpt

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: | $(BUILD)/6_final.odb

# The GDS is streamed from the final DEF with the platform's layer map, and
# the cells' and SRAMs' own layouts are merged in.
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(STAMPS)/gds
	klayout -zz -rd def_file=$(BUILD)/6_final.def -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	  -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	tail -3 $(LOGS)/6_gds.log

picture: $(IMAGE)

$(IMAGE): $(STAMPS)/picture
	$(call run_picture,$(BUILD)/3_place.def,$@)

# ============================================================================
# Checks
# ============================================================================

ci-flow: place
	$(call check_layout,$(LOGS)/1_synth.log $(LOGS)/2_floorplan.log $(LOGS)/3_place.log $(REPORTS)/3_check_setup.rpt)
	@echo "ci-flow: pass"

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --settings flow/settings.tcl --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

equivalence: place
	$(call run_equivalence,$(RTL_FILES),$(BUILD)/3_place.v,$(BUILD)/equivalence)

# ----------------------------------------------------------------------------
# Layout checks of the project's own
# ----------------------------------------------------------------------------

CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	DEF_FILE=$(BUILD)/6_final.def SPEF_FILE=$(BUILD)/6_final.spef

# Clock insertion and skew, one mode a run
check-clock: final
	$(CHECK_ENV) MODE=func MODE_SDC_FILE=$(SDC_FILE) REPORT=$(REPORTS)/clock_tree_func.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/clock_tree_check.tcl > $(LOGS)/clock_tree_func.log 2>&1 \
	  || { tail -20 $(LOGS)/clock_tree_func.log; exit 1; }
	$(CHECK_ENV) MODE=shift MODE_SDC_FILE=$(SHIFT_SDC_FILE) REPORT=$(REPORTS)/clock_tree_shift.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/clock_tree_check.tcl > $(LOGS)/clock_tree_shift.log 2>&1 \
	  || { tail -20 $(LOGS)/clock_tree_shift.log; exit 1; }
	cat $(REPORTS)/clock_tree_func.rpt $(REPORTS)/clock_tree_shift.rpt

# Trunk width and current, at the highest supply
check-trunk: final
	python3 scripts/trunk_check.py --def $(BUILD)/6_final.def --spef $(BUILD)/6_final.spef \
	  --tech-lef $(TECH_LEF) --liberty $(firstword $(FAST_LIBS)) --report $(REPORTS)/trunk_check.rpt

# Worst hold slack by path class at the fast corner, on the sign-off run's
# extracted parasitics, one mode a run
HOLD_SIGNOFF ?= build/signoff/ple

check-hold: final
	test -s $(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
	$(CHECK_ENV) SPEF_FILE=$(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef MODE=func MODE_SDC_FILE=$(SDC_FILE) \
	  REPORT=$(REPORTS)/hold_classes_func.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/hold_classes.tcl > $(LOGS)/hold_classes_func.log 2>&1 \
	  || { tail -20 $(LOGS)/hold_classes_func.log; exit 1; }
	$(CHECK_ENV) SPEF_FILE=$(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef MODE=shift MODE_SDC_FILE=$(SHIFT_SDC_FILE) \
	  REPORT=$(REPORTS)/hold_classes_shift.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/hold_classes.tcl > $(LOGS)/hold_classes_shift.log 2>&1 \
	  || { tail -20 $(LOGS)/hold_classes_shift.log; exit 1; }
	cat $(REPORTS)/hold_classes_func.rpt $(REPORTS)/hold_classes_shift.rpt
	grep -q '^hold_classes: pass' $(REPORTS)/hold_classes_func.rpt
	grep -q '^hold_classes: pass' $(REPORTS)/hold_classes_shift.rpt

check-topmetal2: gds
	python3 scripts/topmetal2_check.py --gds $(BUILD)/6_final.gds --layer-map $(LAYER_MAP) \
	  --report $(REPORTS)/topmetal2_check.rpt

# ----------------------------------------------------------------------------
# Simulation checks of the project's own
# ----------------------------------------------------------------------------

SIM_THREADS  ?= 4
SIM_SECONDS  ?= 1800
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS  := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS  ?= $(REPORTS)/3_scan_chains.rpt
SCAN_WORK    ?= $(BUILD)/scan_shift
SCAN_REPORT  ?= $(REPORTS)/scan_shift.rpt

# Scan shift through every chain of the final netlist. The flops of a copy of
# the cell models get a clock-to-output delay of 1 ns, because with a
# zero-delay clock tree a flop on a deeper branch could take its neighbour's
# new value and the chain would lose bits.
check-scan:
	@mkdir -p $(SCAN_WORK) $(dir $(SCAN_REPORT))
	python3 scripts/scan_chain_lengths.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --args $(SCAN_WORK)/chains.args
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #1 (\2, \3);/' \
	  $(CELL_MODELS)/sg13g2_stdcell.v > $(SCAN_WORK)/cells.v
	grep -q 'buf #1 (Q,' $(SCAN_WORK)/cells.v
	$(call run_netlist_simulation,ple_scan_tb,tests/ple_scan_tb.sv $(SCAN_NETLIST) \
	  $(CELL_MODELS)/sg13g2_udp.v $(SCAN_WORK)/cells.v $(SRAM_MODELS),$(SCAN_WORK)/chains.args,$(SCAN_WORK)/scan.log)
	sed -n '/^chain  length/,$$p' $(SCAN_WORK)/scan.log > $(SCAN_REPORT)
	cat $(SCAN_REPORT)
	grep -q '^scan: PASS' $(SCAN_REPORT)

RESET_WORK   ?= $(BUILD)/reset_check
RESET_REPORT ?= $(REPORTS)/reset_check.rpt

# Outputs after each reset from an unknown start, on the RTL
check-reset:
	@mkdir -p $(RESET_WORK) $(dir $(RESET_REPORT))
	$(call run_rtl_simulation,ple_reset_tb,$(RTL_FILES) tests/ple_reset_tb.sv \
	  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS),$(RESET_WORK)/reset.log)
	sed -n '/^copy  checks/,$$p' $(RESET_WORK)/reset.log > $(RESET_REPORT)
	cat $(RESET_REPORT)
	grep -q '^reset: PASS' $(RESET_REPORT)

# ----------------------------------------------------------------------------
# Current density
# ----------------------------------------------------------------------------

EM_SIGNOFF   ?= build/signoff/ple
EM_REPORT    ?= $(REPORTS)/em_check.rpt
EM_EXCERPT   ?= $(REPORTS)/em_check_excerpt.txt

# Supply current density of the sign-off run's static analysis at the
# step-storm power, per layer
check-em:
	@mkdir -p $(dir $(EM_REPORT)) $(dir $(EM_EXCERPT))
	python3 scripts/em_check.py --ir $(EM_SIGNOFF)/ir --signoff-report $(EM_SIGNOFF)/report.json \
	  --config signoff/ple.toml --def $(BUILD)/6_final.def --tech-lef $(TECH_LEF) --macro-lefs $(MACRO_LEFS) \
	  --report $(EM_REPORT) --excerpt $(EM_EXCERPT)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage is rebuilt where its inputs changed (all of them from a clean
# checkout), then the sign-off command and the project's own checks run. The
# checks all run, and the target fails after them if any failed.
signoff: gds
	status=0; \
	$(SIGNOFF) run signoff/ple.toml -j $(THREADS) --record || status=1; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) check-trunk || status=1; \
	$(MAKE) check-topmetal2 || status=1; \
	$(MAKE) check-em || status=1; \
	$(MAKE) check-hold || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-reset || status=1; \
	exit $$status

clean-layout:
	rm -rf $(BUILD)

FORCE:

# ============================================================================
# Landing checks
# ============================================================================

CI_CHECKS    ?= lock,design,bench,coverage,mutants

ci:
	python3 model/ple_model.py --self-test
	python3 model/ple_model.py --check tests/cases/*/
	$(SIGNOFF) run signoff/ple.toml --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) ci-flow check-floorplan equivalence
	$(SIGNOFF) run signoff/ple.toml --early $(BUILD)/3_place.def --out build/signoff/ci-early

# ----------------------------------------------------------------------------
# Picture of the routed block
# ----------------------------------------------------------------------------

ROUTED_IMAGE := doc/images/ple_routed.png

picture-routed: final
	ROUTED=1 $(MAKE) --no-print-directory -o final picture-file DEF=$(BUILD)/6_final.def IMAGE_OUT=$(ROUTED_IMAGE)

picture-file:
	$(call run_picture,$(DEF),$(IMAGE_OUT))
