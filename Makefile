# ============================================================================
# Makefile    Build targets of the position-loop engine
# ============================================================================

THREADS      ?= 8
SDC_FILE     ?= constraints/func.sdc
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SDC_DIR ?= /opt/signoff

MACROS       := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS   := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

BUILD        ?= build/ple
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports
STAGES       := $(BUILD)/synth_stages
STAMPS       := $(BUILD)/stamps
IMAGE        := doc/images/ple_placed.png

comma := ,
space := $(empty) $(empty)

include tools/flow.mk

.DEFAULT_GOAL := place

.PHONY: synth floorplan place picture ci-flow equivalence check-floorplan ci clean-layout tool-versions FORCE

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

clean-layout:
	rm -rf $(BUILD)

FORCE:

# ============================================================================
# Landing checks
# ============================================================================

SIGNOFF      ?= signoff
CI_CHECKS    ?= lock,design,bench

ci:
	python3 model/ple_model.py --self-test
	python3 model/ple_model.py --check tests/cases/*/
	$(SIGNOFF) run signoff/ple.toml --only $(CI_CHECKS)
	$(MAKE) ci-flow check-floorplan equivalence
	$(SIGNOFF) run signoff/ple.toml --early $(BUILD)/3_place.def
