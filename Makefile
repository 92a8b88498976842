# ============================================================================
# Makefile    Build targets of the position-loop engine
# ============================================================================

THREADS      ?= 8
SDC_FILE     ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
DESIGN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES    ?= $(DESIGN_RTL_FILES)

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

.PHONY: synth floorplan place clones picture ci-flow equivalence check-floorplan ci clean-layout tool-versions FORCE signoff-checks \
	estimate-compare \
        scan cts route eco final gds signoff check-clock check-clock-cases clock-slew-table check-clock-slew-table check-trunk check-topmetal2 picture-routed \
        check-scan check-reset check-bridge-crossing check-em check-hold check-exception-cover check-exception-cover-cases check-die check-bank-reads check-sram-power check-home storm-breakdown \
        eco-extractions check-eco-extractions stage-timing parasitics-table setup-attribution placer-trace placer-trace-one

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

LAYOUT_VIEWS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIBS) flow/parasitics.tcl
FLOW_COMMON  := flow/settings.tcl flow/libraries.tcl flow/macro_pins.tcl flow/checks.tcl tools/flow.mk

$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILE) $(SLOW_LIBS) $(TECH_LEF) tools/synth.tcl tools/synth_messages.sh tools/flow.mk,$(RTL_FILES) $(THREADS))

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl signoff/ple_outline_1_1.def,$(THREADS))

$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(FLOW_COMMON) flow/place.tcl,$(THREADS))

ROUTE_COMMON := $(FLOW_COMMON) $(SHIFT_SDC_FILE) $(FAST_LIBS) flow/scenes.tcl flow/reports.tcl tools/layout_hooks.tcl

$(STAMPS)/clones: $(BUILD)/3_place.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(FLOW_COMMON) flow/gate_clones.tcl,$(THREADS))

$(STAMPS)/scan: $(BUILD)/3_clones.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(FLOW_COMMON) flow/scan_stitch.tcl,$(THREADS))

$(STAMPS)/cts: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(ROUTE_COMMON) flow/clock_tree.tcl,$(THREADS))

$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(ROUTE_COMMON) flow/route.tcl,$(THREADS))

$(STAMPS)/eco: $(BUILD)/5_route.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(ROUTE_COMMON) flow/eco.tcl,$(THREADS))

$(STAMPS)/final: $(BUILD)/5_eco.odb $(REPORTS)/5_eco_extractions.rpt FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(LAYOUT_VIEWS) $(ROUTE_COMMON) flow/final.tcl,$(THREADS))

$(STAMPS)/gds: $(BUILD)/6_final.def FORCE
	$(call stamp,$@,$< $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP) flow/gds.py,)

$(STAMPS)/fill: $(BUILD)/6_unfilled.gds FORCE
	$(call stamp,$@,$< $(LAYER_MAP) flow/fill.py,$(MACROS))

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

# Gates whose registers spread wider than the reach split into clones, each
# placed among its own registers
clones: $(BUILD)/3_clones.odb

$(BUILD)/3_clones.odb: $(STAMPS)/clones
	$(call run_layout,flow/gate_clones.tcl,$(LOGS)/3_clones.log)
	head -1 $(REPORTS)/3_gate_clones.rpt
	cat $(REPORTS)/3_clones_timing.rpt

$(BUILD)/3_clones.def $(BUILD)/3_clones.v: | $(BUILD)/3_clones.odb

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

# The route stage's estimate after repair on global routes against the
# router's extraction of the routed layout, worst slack at the slow corner in
# function mode within 0.10 ns, with the 20 worst endpoints of either view
estimate-compare: export ROUTED_DB     = $(abspath $(BUILD)/5_route.odb)
estimate-compare: export ESTIMATE_SPEF = $(abspath $(BUILD)/5_2_estimate_func_slow.spef)
estimate-compare: export ROUTER_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
estimate-compare: export COMPARE_DIR   = $(abspath $(BUILD)/estimate_compare)

estimate-compare: route
	rm -rf $(BUILD)/estimate_compare && mkdir -p $(BUILD)/estimate_compare
	$(call run_layout,scripts/estimate_compare.tcl,$(LOGS)/estimate_compare.log)
	python3 scripts/estimate_compare.py --table $(BUILD)/estimate_compare/compare.tsv \
	  --report $(REPORTS)/5_estimate_compare.rpt --limit 0.10

# Setup, hold, slew and capacitance repairs on the extracted wires of the
# routed layout, with only the changed nets routed again
eco: $(BUILD)/5_eco.odb

$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(call run_layout,flow/eco.tcl,$(LOGS)/5_eco.log)
	sed -n '1,/^nets_removed/p' $(REPORTS)/5_eco_changes.rpt
	tail -1 $(REPORTS)/5_eco_changes.rpt

$(BUILD)/5_eco.def $(BUILD)/5_eco.spef: | $(BUILD)/5_eco.odb

# The repaired layout is extracted again by sign-off's extractor, and each
# mode and corner is timed on both extractions, one session each. A missed
# target is reported here and failed by check-eco-extractions.
ECO_WORK            := $(BUILD)/eco_extractions
ECO_SETUP_TARGET    ?= 0.45
ECO_HOLD_TARGET     ?= 0.0
ECO_SESSIONS        := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach extraction,router signoff,$(mode):$(corner):$(extraction))))

eco-extractions: $(REPORTS)/5_eco_extractions.rpt

$(REPORTS)/5_eco_extractions.rpt: $(BUILD)/5_eco.odb scripts/eco_extractions.tcl scripts/eco_extractions.py
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(LOGS)
	$(CHECK_ENV) ECO_STEP=extract ECO_WORK=$(ECO_WORK) DEF_FILE=$(BUILD)/5_eco.def ROUTER_SPEF=$(BUILD)/5_eco.spef \
	  RCX_RULES=$(RCX_RULES) openroad -threads $(THREADS) -no_splash -no_init -exit scripts/eco_extractions.tcl \
	  > $(LOGS)/eco_extract.log 2>&1 || { tail -20 $(LOGS)/eco_extract.log; exit 1; }
	echo $(ECO_SESSIONS) | tr ' ' '\n' | xargs -P $(THREADS) -I{} sh -c 'set -- $$(echo {} | tr : " "); \
	  case $$1 in func) sdc=$(SDC_FILE);; *) sdc=$(SHIFT_SDC_FILE);; esac; \
	  case $$2 in slow) libs="$(SLOW_LIBS)";; *) libs="$(FAST_LIBS)";; esac; \
	  $(CHECK_ENV) ECO_STEP=time ECO_WORK=$(ECO_WORK) DEF_FILE=$(BUILD)/5_eco.def ECO_MODE=$$1 ECO_CORNER=$$2 \
	    ECO_EXTRACTION=$$3 MODE_SDC_FILE=$$sdc CORNER_LIBS="$$libs" \
	    openroad -threads 1 -no_splash -no_init -exit scripts/eco_extractions.tcl \
	    > $(LOGS)/eco_time_$$1_$$2_$$3.log 2>&1 || { tail -20 $(LOGS)/eco_time_$$1_$$2_$$3.log; exit 255; }'
	python3 scripts/eco_extractions.py --work $(ECO_WORK) --setup-target $(ECO_SETUP_TARGET) \
	  --hold-target $(ECO_HOLD_TARGET) --report $@.new; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 3 ]; then rm -f $@.new; exit 1; fi
	mv $@.new $@

check-eco-extractions: $(REPORTS)/5_eco_extractions.rpt
	grep -q '^eco_extractions: PASS' $<

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_layout,flow/final.tcl,$(LOGS)/6_final.log)
	cat $(REPORTS)/6_timing.rpt

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: | $(BUILD)/6_final.odb

# The GDS is streamed from the final DEF with the platform's layer map, and
# the cells' and SRAMs' own layouts are merged in. Metal and device fill is
# then added to its top cell alone, so the database and its DEF hold none.
gds: $(BUILD)/6_final.gds

$(BUILD)/6_unfilled.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	klayout -zz -rd def_file=$(BUILD)/6_final.def -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	  -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	tail -3 $(LOGS)/6_gds.log

$(BUILD)/6_final.gds: $(STAMPS)/fill
	klayout -zz -rd source=$(BUILD)/6_unfilled.gds -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd macros="$(MACROS)" -rd threads=$(THREADS) \
	  -r flow/fill.py > $(LOGS)/6_fill.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/6_fill.log; exit 1; }
	grep -A8 '^fill: layer' $(LOGS)/6_fill.log

# The wire and via values of the flow against a least-squares fit of a
# sign-off run's extraction, written as the specification's table. The
# table in doc/ comes from release 1.3's run (run 41).
PARASITICS_SIGNOFF     ?= build/signoff/ple
PARASITICS_ROUTER_SPEF ?= $(BUILD)/6_final.spef
PARASITICS_TABLE       ?= $(REPORTS)/parasitics_table.rst
PARASITICS_LAYOUT      ?= the routed layout of this build

parasitics-table:
	@mkdir -p $(REPORTS) $(BUILD)/parasitics_fit
	python3 scripts/parasitics_fit.py --odb $(PARASITICS_SIGNOFF)/layout/final.odb \
	  --lengths $(BUILD)/parasitics_fit/lengths.txt \
	  --spef $(PARASITICS_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  --slow-spef $(PARASITICS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  --fast-spef $(PARASITICS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  --router-spef $(PARASITICS_ROUTER_SPEF) --platform-rc $(PLATFORM_DIR)/setRC.tcl \
	  --tech-lef $(TECH_LEF) --table $(PARASITICS_TABLE) --layout-name "$(PARASITICS_LAYOUT)"

# The placer's first repair with and without the constraints' clock slew
# limit, on the floorplan: a repair outside the placer, plain and with
# margins, and a timing-driven placement with no repair kept, each compared
# between the two sets
TRACE_FLOORPLAN ?= $(BUILD)/2_floorplan.odb
TRACE_WORK      ?= $(BUILD)/placer_trace

placer-trace:
	rm -rf $(TRACE_WORK) && mkdir -p $(TRACE_WORK)
	cp $(SDC_FILE) $(TRACE_WORK)/with_limit.sdc
	grep -v "set_max_transition -clock_path" $(SDC_FILE) > $(TRACE_WORK)/without_limit.sdc
	for step in repair placer; do \
	  for set in with_limit without_limit; do \
	    $(MAKE) --no-print-directory placer-trace-one TRACE_STEP=$$step \
	      TRACE_SDC=$(TRACE_WORK)/$$set.sdc TRACE_OUT=$(TRACE_WORK)/$$step.$$set || exit 1; \
	  done; \
	done
	for file in repair.%.before.rpt repair.%.after.rpt repair.%.timing.rpt repair.%.plain.tsv repair.%.margins.tsv placer.%.places.tsv; do \
	  if cmp -s $(TRACE_WORK)/$$(echo $$file | sed s/%/with_limit/) $(TRACE_WORK)/$$(echo $$file | sed s/%/without_limit/); \
	  then echo "placer-trace: $$file equal with and without the limit"; \
	  else echo "placer-trace: $$file differs with and without the limit"; fi; \
	done

placer-trace-one: export TRACE_DB   = $(abspath $(TRACE_FLOORPLAN))
placer-trace-one: export TRACE_SDC  := $(abspath $(TRACE_SDC))
placer-trace-one: export TRACE_STEP := $(TRACE_STEP)
placer-trace-one: export TRACE_OUT  := $(abspath $(TRACE_OUT))

placer-trace-one:
	$(call run_layout,scripts/clock_limit_repair_trace.tcl,$(TRACE_OUT).log)

# The 20 worst setup paths of a sign-off run at the slow corner in function
# mode, stage by stage, with each operand stage and its hold, timed on the
# run's own libraries and SPEF as sign-off times them; and the placed cell
# area of a DEF by unit and cell class
ATTRIBUTION_SIGNOFF ?= build/signoff/ple
ATTRIBUTION_SDC     ?= $(SDC_FILE)
ATTRIBUTION_DEF     ?= $(BUILD)/6_final.def

setup-attribution:
	@mkdir -p $(REPORTS)
	LAYOUT_ODB=$(ATTRIBUTION_SIGNOFF)/layout/final.odb SPEF_FILE=$(ATTRIBUTION_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  SDC_FILE=$(ATTRIBUTION_SDC) CORNER_LIBS="$$(grep -o '"[^"]*\.lib"' $(ATTRIBUTION_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tcl | tr -d '"' | tr '\n' ' ')" \
	  REPORT=$(REPORTS)/setup_attribution.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/setup_attribution.tcl \
	  > $(LOGS)/setup_attribution.log 2>&1 || { tail -20 $(LOGS)/setup_attribution.log; exit 1; }
	python3 scripts/unit_area.py --def $(ATTRIBUTION_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --report $(REPORTS)/unit_area.rpt --table $(REPORTS)/unit_area.tsv

# Any saved stage timed on this flow's estimates, such as an earlier run's
# clock tree stage beside this one's (STAGE_DB, STAGE_NAME)
stage-timing: export STAGE_DB := $(abspath $(STAGE_DB))
stage-timing: export STAGE_NAME := $(STAGE_NAME)
stage-timing:
	test -s $(STAGE_DB)
	$(call run_layout,flow/stage_timing.tcl,$(LOGS)/$(STAGE_NAME)_stage_timing.log)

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

# Every shape of the final layout and of its GDS inside the die
check-die: gds
	python3 scripts/check_floorplan.py --def $(BUILD)/6_final.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --settings flow/settings.tcl --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(BUILD)/6_final.gds

# The placed netlist against the RTL, and the netlist with the gate clones
# against the placed one, register by register. The clones are proved in
# this second step, because the RTL proof frees the registers and its search
# did not end in 10 minutes with 163 gate cells for 54.
equivalence: clones
	$(call run_equivalence,$(RTL_FILES),$(BUILD)/3_place.v,$(BUILD)/equivalence)
	$(call run_netlist_equivalence,$(BUILD)/3_place.v,$(BUILD)/3_clones.v,$(BUILD)/equivalence_clones,$(BUILD)/equivalence/in/ref.v.boxes)

# The final netlist against the placed one, register by register, which
# closes the chain from the RTL proofs of the placed netlist
.PHONY: equivalence-final

equivalence-final: equivalence final
	$(call run_netlist_equivalence,$(BUILD)/3_place.v,$(BUILD)/6_final.v,$(BUILD)/equivalence_final,$(BUILD)/equivalence/in/ref.v.boxes)

# ----------------------------------------------------------------------------
# Equivalence with release 1.1
# ----------------------------------------------------------------------------

# The proofs against the RTL of releases 1.1, 1.2 and 1.3 held up to release
# 1.6.1. Release 1.7 changes the function on purpose, so they no longer apply
# and make signoff no longer runs them.

# The placed netlist against release 1.1's RTL with scan_en held low, and
# through equivalence-final the final one. That RTL is rebuilt from the history, at the
# release's commit with its own ECO 1 patch. Release 1.1 loads its registers
# by enables behind one gate a unit, and the proof relates each register
# behind a group gate to its enabled twin with no relaxed setting.
RELEASE11_COMMIT  ?= a1500cce93042d280889600901f19bb45f01223a
RELEASE11_WORK    ?= $(BUILD)/release11
RELEASE11_SOURCE  := $(RELEASE11_WORK)/source
RELEASE11_NETLIST ?= $(BUILD)/3_place.v

.PHONY: release11-source equivalence-release11

release11-source:
	@git cat-file -e $(RELEASE11_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release11-source: FAIL, release 1.1 (commit $(RELEASE11_COMMIT)) is not in this checkout's history; a full clone is needed"; \
	  exit 1; }
	rm -rf $(RELEASE11_SOURCE) && mkdir -p $(RELEASE11_SOURCE)
	git archive -o $(RELEASE11_WORK)/release11.tar $(RELEASE11_COMMIT) design.json rtl eco/eco1_rtl.patch
	tar -xf $(RELEASE11_WORK)/release11.tar -C $(RELEASE11_SOURCE)
	patch -p1 --no-backup-if-mismatch -s -d $(RELEASE11_SOURCE) < $(RELEASE11_SOURCE)/eco/eco1_rtl.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); \
	  print("\n".join(sys.argv[1] + "/" + f for f in d["files"]))' $(RELEASE11_SOURCE) > $(RELEASE11_SOURCE)/files.txt

equivalence-release11: release11-source equivalence-final
	test -s $(RELEASE11_NETLIST)
	$(call run_equivalence,$$(cat $(RELEASE11_SOURCE)/files.txt),$(RELEASE11_NETLIST),$(RELEASE11_WORK)/check)

# The placed netlist against release 1.2's RTL, rebuilt from its commit, with
# scan_en low, and through equivalence-final the final one. The operand holds
# pass their operands there.
RELEASE12_COMMIT  ?= 3e522f7457b140b5ddbfe34087ab68628a423c50
RELEASE12_WORK    ?= $(BUILD)/release12
RELEASE12_SOURCE  := $(RELEASE12_WORK)/source
RELEASE12_NETLIST ?= $(BUILD)/3_place.v

.PHONY: release12-source equivalence-release12

release12-source:
	@git cat-file -e $(RELEASE12_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release12-source: FAIL, release 1.2 (commit $(RELEASE12_COMMIT)) is not in this checkout's history; a full clone is needed"; \
	  exit 1; }
	rm -rf $(RELEASE12_SOURCE) && mkdir -p $(RELEASE12_SOURCE)
	git archive -o $(RELEASE12_WORK)/release12.tar $(RELEASE12_COMMIT) design.json rtl
	tar -xf $(RELEASE12_WORK)/release12.tar -C $(RELEASE12_SOURCE)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); \
	  print("\n".join(sys.argv[1] + "/" + f for f in d["files"]))' $(RELEASE12_SOURCE) > $(RELEASE12_SOURCE)/files.txt

equivalence-release12: release12-source equivalence-final
	test -s $(RELEASE12_NETLIST)
	$(call run_equivalence,$$(cat $(RELEASE12_SOURCE)/files.txt),$(RELEASE12_NETLIST),$(RELEASE12_WORK)/check)

# The placed netlist against release 1.3's RTL, rebuilt from its commit, with
# scan_en low, and through equivalence-final the final one. Release 1.4 keeps
# that RTL, and the proof holds it to it.
RELEASE13_COMMIT  ?= 135577182de7d7787fd25bddf54cdae3c009609a
RELEASE13_WORK    ?= $(BUILD)/release13
RELEASE13_SOURCE  := $(RELEASE13_WORK)/source
RELEASE13_NETLIST ?= $(BUILD)/3_place.v

.PHONY: release13-source equivalence-release13

release13-source:
	@git cat-file -e $(RELEASE13_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release13-source: FAIL, release 1.3 (commit $(RELEASE13_COMMIT)) is not in this checkout's history; a full clone is needed"; \
	  exit 1; }
	rm -rf $(RELEASE13_SOURCE) && mkdir -p $(RELEASE13_SOURCE)
	git archive -o $(RELEASE13_WORK)/release13.tar $(RELEASE13_COMMIT) design.json rtl
	tar -xf $(RELEASE13_WORK)/release13.tar -C $(RELEASE13_SOURCE)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); \
	  print("\n".join(sys.argv[1] + "/" + f for f in d["files"]))' $(RELEASE13_SOURCE) > $(RELEASE13_SOURCE)/files.txt

equivalence-release13: release13-source equivalence-final
	test -s $(RELEASE13_NETLIST)
	$(call run_equivalence,$$(cat $(RELEASE13_SOURCE)/files.txt),$(RELEASE13_NETLIST),$(RELEASE13_WORK)/check)

# ----------------------------------------------------------------------------
# Layout checks of the project's own
# ----------------------------------------------------------------------------

CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	DEF_FILE=$(BUILD)/6_final.def SPEF_FILE=$(BUILD)/6_final.spef

# Sign-off's extraction of the final layout, one SPEF a corner, already
# scaled for that corner's capacitance
SIGNOFF_PARASITICS = $(HOLD_SIGNOFF)/parasitics
CLOCK_CORNERS      := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C

# Clock insertion, skew and slew on sign-off's extraction, one mode and one
# corner a run. Every run reports before the target fails.
check-clock: final
	status=0; \
	for mode in func shift; do \
	  sdc=$(SDC_FILE); test $$mode = shift && sdc=$(SHIFT_SDC_FILE); \
	  for entry in $(CLOCK_CORNERS); do \
	    corner=$${entry%%:*}; spef=$(SIGNOFF_PARASITICS)/$${entry#*:}.spef; \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    log=$(LOGS)/clock_tree_$${mode}_$$corner.log; report=$(REPORTS)/clock_tree_$${mode}_$$corner.rpt; \
	    rm -f $$report; \
	    $(CHECK_ENV) SPEF_FILE=$$spef CORNER=$$corner CORNER_LIBS="$$libs" MODE=$$mode MODE_SDC_FILE=$$sdc \
	      CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	      REPORT=$$report openroad -threads $(THREADS) -no_splash -no_init -exit scripts/clock_tree_check.tcl \
	      > $$log 2>&1 || { status=1; grep -E "FAIL|ERROR|Error" $$log | tail -5; }; \
	    test -s $$report && cat $$report || { echo "check-clock: FAIL no report for $$mode at $$corner"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The clock slew limit that the specification derives, in ps
CLOCK_SLEW_LIMIT_PS := $(shell sed -n 's/^Derived limit:.*, rounded down to a [0-9]* ps step, \([0-9]*\) ps\..*/\1/p' doc/clock_slew_table.rst)

# The clock check fails with the limit set below the tree's slowest edge at
# the slow corner, and with ring_clk's limit left out of the function mode
# constraints
CLOCK_CASE_LIMIT ?= 0.150

check-clock-cases: final
	$(CHECK_ENV) SPEF_FILE=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" \
	  CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) THREADS=$(THREADS) \
	  tests/clock_check/run.sh $(SDC_FILE) $(BUILD)/clock_check_cases $(CLOCK_CASE_LIMIT)

# The tables from which the specification derives the clock slew limit, read
# from the libraries. The committed copy in doc/ must equal a fresh one.
CLOCK_SLEW_TABLE := $(REPORTS)/clock_slew_table.rst
TREE_CELLS       := $(shell sed -n 's/^set cts_cells *{\(.*\)}/\1/p' flow/settings.tcl)

clock-slew-table:
	@mkdir -p $(REPORTS)
	test -n "$(TREE_CELLS)"
	python3 scripts/clock_slew_derivation.py --slow $(SLOW_LIBS) --typical $(TYPICAL_LIBS) --fast $(FAST_LIBS) \
	  --tree-cells $(TREE_CELLS) --port-cells sg13g2_buf_2 --gate-cells sg13g2_slgcp_1 --mux-cells sg13g2_mux2_2 \
	  --register-cells sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
	  --macro RM_IHPSG13_1P_512x64_c2_bm_bist A_CLK --macro RM_IHPSG13_1P_64x64_c2_bm_bist A_CLK \
	  --macro RM_IHPSG13_2P_512x32_c2_bm_bist A_CLK B_CLK --out $(CLOCK_SLEW_TABLE)

check-clock-slew-table: clock-slew-table
	diff -u doc/clock_slew_table.rst $(CLOCK_SLEW_TABLE)
	derived=$$(sed -n 's/^Derived limit:.*, rounded down to a [0-9]* ps step, \([0-9]*\) ps\..*/\1/p' $(CLOCK_SLEW_TABLE)); \
	test -n "$$derived" || { echo "check-clock-slew-table: FAIL no derived limit in $(CLOCK_SLEW_TABLE)"; exit 1; }; \
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
	  set=$$(sed -n 's/^set clock_slew_limit *\([0-9.]*\).*/\1/p' $$sdc); \
	  awk -v a="$$set" -v b="$$derived" 'BEGIN { exit !(a != "" && a * 1000 == b) }' \
	    || { echo "check-clock-slew-table: FAIL $$sdc sets clock_slew_limit '$$set' ns, the derived limit is $$derived ps"; exit 1; }; \
	done; \
	echo "check-clock-slew-table: doc/clock_slew_table.rst is current and both modes' constraints set $$derived ps"

# Trunk width and current on sign-off's slow extraction, the largest
# capacitance, at the highest supply of the libraries, as a bound
check-trunk: final
	python3 scripts/trunk_check.py --def $(BUILD)/6_final.def --spef $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	  --tech-lef $(TECH_LEF) --liberty $(firstword $(SLOW_LIBS)) $(firstword $(FAST_LIBS)) \
	  --report $(REPORTS)/trunk_check.rpt

# Endpoints that each function mode exception covers on the final layout,
# against the endpoint class that its written reason describes
COVER_DEF         ?= $(BUILD)/6_final.def
COVER_CONSTRAINTS ?= $(SDC_FILE)
COVER_CLASSES     ?= constraints/exception_endpoints.tsv
COVER_WORK        ?= $(BUILD)/exception_cover
COVER_REPORT      ?= $(REPORTS)/exception_cover.rpt

check-exception-cover: export DEF_FILE    = $(abspath $(COVER_DEF))
check-exception-cover: export COVER_SDC   = $(abspath $(COVER_CONSTRAINTS))
check-exception-cover: export COVER_TABLE = $(abspath $(COVER_WORK))/cover.tsv
check-exception-cover: export COVER_LINES = $(abspath $(COVER_WORK))/lines.tsv

check-exception-cover: $(if $(filter $(BUILD)/6_final.def,$(COVER_DEF)),final)
	rm -rf $(COVER_WORK) && mkdir -p $(COVER_WORK)
	$(call run_layout,scripts/exception_cover.tcl,$(LOGS)/exception_cover.log)
	python3 scripts/exception_cover.py --table $(COVER_WORK)/cover.tsv --lines $(COVER_WORK)/lines.tsv \
	  --classes $(COVER_CLASSES) --mode func --report $(COVER_REPORT)

# The cover check seen to fail on release 1.6's constraints, whose four
# exceptions between the clocks also covered the scan links
COVER_FAULT_COMMIT ?= 01c1d44

check-exception-cover-cases: $(if $(filter $(BUILD)/6_final.def,$(COVER_DEF)),final)
	mkdir -p $(COVER_WORK)_cases
	git show $(COVER_FAULT_COMMIT):constraints/func.sdc > $(COVER_WORK)_cases/func.sdc
	if $(MAKE) --no-print-directory check-exception-cover COVER_CONSTRAINTS=$(COVER_WORK)_cases/func.sdc \
	    COVER_WORK=$(COVER_WORK)_cases/run COVER_REPORT=$(COVER_WORK)_cases/exception_cover.rpt \
	    > $(COVER_WORK)_cases/run.log 2>&1; then \
	  echo "check-exception-cover-cases: FAIL, the check passed on the constraints of $(COVER_FAULT_COMMIT)"; exit 1; fi
	grep -q "FAULT: exception 1 at line [0-9]* covers [1-9][0-9]* endpoints outside \*/D" $(COVER_WORK)_cases/run.log \
	  || { tail -5 $(COVER_WORK)_cases/run.log; echo "check-exception-cover-cases: FAIL, not failed on the scan links"; exit 1; }
	echo "check-exception-cover-cases: PASS, the check fails on the constraints of $(COVER_FAULT_COMMIT) at the scan links"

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

SCAN_BENCH   ?= tests/ple_scan_tb.sv
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS  ?= $(REPORTS)/3_scan_chains.rpt
SCAN_WORK    ?= $(BUILD)/scan_shift
SCAN_REPORT  ?= $(REPORTS)/scan_shift.rpt

# Scan shift through every chain of the final netlist, with capture rounds.
# In every shift cycle the macros' enables, data, bit-mask and address pins
# and the lanes' held multiplier operands must hold, and every clock gate
# cell must pulse. The bench is given the count of clock gate cells in the
# netlist and fails when its probes find another number. The flops of a copy of
# the cell models get a clock-to-output delay of 1 ns, because with a
# zero-delay clock tree a flop on a deeper branch could take its neighbour's
# new value and the chain would lose bits.
check-scan:
	@mkdir -p $(SCAN_WORK) $(dir $(SCAN_REPORT))
	python3 scripts/scan_chain_lengths.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --args $(SCAN_WORK)/chains.args
	echo "+clock_gates=$$(grep -cE '^ *sg13g2_(sl|l)gcp_[0-9]+ ' $(SCAN_NETLIST))" >> $(SCAN_WORK)/chains.args
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #1 (\2, \3);/' \
	  $(CELL_MODELS)/sg13g2_stdcell.v > $(SCAN_WORK)/cells.v
	grep -q 'buf #1 (Q,' $(SCAN_WORK)/cells.v
	$(call run_netlist_simulation,ple_scan_tb,$(SCAN_BENCH) $(SCAN_NETLIST) \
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

BRIDGE_CROSSING_WORK   ?= $(BUILD)/bridge_crossing
BRIDGE_CROSSING_REPORT ?= $(REPORTS)/bridge_crossing.rpt
BRIDGE_CROSSING_RTL     = $(filter %/ple_pkg.sv %/ple_sync.sv %/ple_reset_sync.sv %/ple_clock_gate.sv \
                            %/ple_clock_mux.sv %/ple_ring_node.sv %/ple_ring_bridge.sv,$(RTL_FILES))

# Ring node and bridge through hundreds of core, ring and joint resets at
# random points of a transfer. A net that one domain samples from the bridge
# must change only at that domain's clock edge or in its own reset, and every
# access must run once at most, as requested, and end as the interface
# specification, section 3, gives. The bench writes FAIL rather than an error,
# so that the report keeps the counts of a failing run.
check-bridge-crossing:
	@mkdir -p $(BRIDGE_CROSSING_WORK) $(dir $(BRIDGE_CROSSING_REPORT))
	$(call run_rtl_simulation,ple_bridge_crossing_tb,$(BRIDGE_CROSSING_RTL) tb/ple_tb_pkg.sv \
	  tests/ple_bridge_crossing_tb.sv $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v,$(BRIDGE_CROSSING_WORK)/crossing.log)
	sed -n '/^net  /,$$p' $(BRIDGE_CROSSING_WORK)/crossing.log > $(BRIDGE_CROSSING_REPORT)
	cat $(BRIDGE_CROSSING_REPORT)
	tail -1 $(BRIDGE_CROSSING_REPORT) | grep -q '^bridge_crossing: PASS'

# ----------------------------------------------------------------------------
# Registers held behind closed clock gates
# ----------------------------------------------------------------------------

GATE_WORK    ?= $(BUILD)/gate_check
GATE_REPORT  ?= $(REPORTS)/gate_check.rpt
GATE_JOBS    ?= 3
GATE_TESTS   := $(shell python3 -c 'import json; print(" ".join(p.replace("+test=", "") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_RUNS    := $(addprefix gate-run-,$(GATE_TESTS))
GATE_RTL      = $(foreach file,$(RTL_FILES),$(if $(filter %/ple_clock_gate.sv,$(file)),tests/ple_gate_hold.sv tests/ple_clock_gate_open.sv,$(file)))
GATE_MODELS   = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS)
GATE_CHECKS  ?= tests/ple_gate_checks.sv

.PHONY: check-gates gate-run-reset gate-structure $(GATE_RUNS)

# Every run of the sign-off bench and the reset bench, with an always-open
# model of the clock gate and a hold check bound at every gate. Each gate's
# registers are also compared with the flops that its output clocks in the
# elaborated RTL. A run that fails leaves no .ok file, and the report fails it.
check-gates:
	rm -rf $(GATE_WORK) $(GATE_REPORT) && mkdir -p $(GATE_WORK) $(dir $(GATE_REPORT))
	-$(MAKE) --no-print-directory -k -j $(GATE_JOBS) $(GATE_RUNS) gate-run-reset gate-structure
	python3 tests/ple_gate_report.py --work $(GATE_WORK) --runs $(GATE_TESTS) reset --storm step_storm \
	  --structure $(GATE_WORK)/structure.json --report $(GATE_REPORT) || true
	cat $(GATE_REPORT)
	grep -q '^gate_check: PASS' $(GATE_REPORT)

$(GATE_RUNS): gate-run-%:
	$(call run_rtl_simulation,ple_gate_check_tb,$(GATE_RTL) $(BENCH_FILES) $(GATE_CHECKS) tests/ple_gate_check_tb.sv \
	  $(GATE_MODELS) +test=$*,$(GATE_WORK)/$*.log)
	touch $(GATE_WORK)/$*.ok

gate-run-reset:
	$(call run_rtl_simulation,ple_gate_reset_tb,$(GATE_RTL) tests/ple_reset_tb.sv $(GATE_CHECKS) tests/ple_gate_reset_tb.sv \
	  $(GATE_MODELS),$(GATE_WORK)/reset.log)
	touch $(GATE_WORK)/reset.ok

# The kit's gate cell stays a box, so that its output net names the flops
# behind it.
gate-structure:
	yosys -q -l $(GATE_WORK)/structure.log -p "read_liberty -lib $(SLOW_LIBS); read_slang $(RTL_FILES); \
	  hierarchy -top ple; proc; flatten; opt_clean; \
	  write_json $(GATE_WORK)/structure.json" > /dev/null 2>&1 || { tail -20 $(GATE_WORK)/structure.log; exit 1; }

# ----------------------------------------------------------------------------
# Coefficient bank reads in the step storm
# ----------------------------------------------------------------------------

BENCH_FILES        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BANK_READS_WORK    ?= $(BUILD)/bank_reads
BANK_READS_REPORT  ?= $(REPORTS)/bank_reads.rpt

# The sign-off bench runs its step storm unchanged inside a wrapper that
# watches the banks' read enables, and both must pass.
check-bank-reads:
	@mkdir -p $(BANK_READS_WORK) $(dir $(BANK_READS_REPORT))
	$(call run_rtl_simulation,ple_bank_reads_tb,$(RTL_FILES) $(BENCH_FILES) tests/ple_bank_reads_tb.sv \
	  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) +test=step_storm,$(BANK_READS_WORK)/bank_reads.log)
	grep -E '^(FIGURE|BENCH)|bank_reads: cycle' $(BANK_READS_WORK)/bank_reads.log > $(BANK_READS_REPORT)
	sed -n '/^bank  reads/,/bank_reads: /p' $(BANK_READS_WORK)/bank_reads.log >> $(BANK_READS_REPORT)
	cat $(BANK_READS_REPORT)
	grep -q '^BENCH PASS' $(BANK_READS_REPORT)
	grep -q '^bank_reads: PASS' $(BANK_READS_REPORT)

# ----------------------------------------------------------------------------
# SRAM access power in the step storm
# ----------------------------------------------------------------------------

SRAM_TYPICAL_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_POWER_REPORT ?= $(REPORTS)/sram_power.rpt

# The macros' access counts of the bank read check, over the storm window,
# priced at the views' read and write energy, must stay within the
# sign-off configuration's macro_mw.
check-sram-power: check-bank-reads
	python3 scripts/sram_power.py storm --log $(BANK_READS_WORK)/bank_reads.log --liberty $(SRAM_TYPICAL_LIBS) \
	  --netlist $(BUILD)/6_final.v --config $(POWER_CONFIG) --report $(SRAM_POWER_REPORT)

# ----------------------------------------------------------------------------
# Step-storm power by group, unit and instance
# ----------------------------------------------------------------------------

STORM_BREAKDOWN_REPORT ?= $(REPORTS)/storm_power_breakdown.rpt
STORM_REFERENCE        ?= runs/storm_power_release_1_1.tsv

# The sign-off run's instance powers, with the configuration's macro power,
# grouped as the run's own figures and charged to units by name or fan-out,
# beside release 1.1's figures of run 27
storm-breakdown:
	python3 scripts/storm_power_breakdown.py --power-folder $(EM_SIGNOFF) --config $(POWER_CONFIG) \
	  --netlist $(BUILD)/6_final.v --liberty $(TYPICAL_LIBS) --report $(STORM_BREAKDOWN_REPORT) \
	  --reference $(STORM_REFERENCE) --reference-name "1.1, run 27"
	python3 scripts/clock_tree_power.py --instances $(EM_SIGNOFF)/power/instances.tsv --netlist $(BUILD)/6_final.v \
	  --title "Step storm, sign-off run's window, typical corner" --report $(REPORTS)/clock_tree_power_storm.rpt

# ----------------------------------------------------------------------------
# Storm saving of each clock gate
# ----------------------------------------------------------------------------

.PHONY: gate-table

GATE_GROUPS       ?= scripts/gate_groups.tsv
GATE_TABLE_RUN    ?= $(EM_SIGNOFF)
GATE_TABLE_SPEF   ?= $(BUILD)/6_final.spef
GATE_TABLE_DUTIES ?=
GATE_TABLE_REPORT ?= $(REPORTS)/gate_table.rpt

# Each register group's storm duty and the clock pin power that its own gate
# saves, net of the gate, on a sign-off run of a layout without those gates
# (release 1.1: GATE_TABLE_RUN and GATE_TABLE_SPEF of its build). The gate
# check's report gives the enable duty column (GATE_TABLE_DUTIES).
gate-table:
	@mkdir -p $(dir $(GATE_TABLE_REPORT))
	python3 scripts/gate_table.py --groups $(GATE_GROUPS) --power-folder $(GATE_TABLE_RUN) \
	  --liberty $(firstword $(TYPICAL_LIBS)) --spef $(GATE_TABLE_SPEF) --report $(GATE_TABLE_REPORT) \
	  $(if $(GATE_TABLE_DUTIES),--duties $(GATE_TABLE_DUTIES))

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
	  --config $(POWER_CONFIG) --def $(BUILD)/6_final.def --tech-lef $(TECH_LEF) --macro-lefs $(MACRO_LEFS) \
	  --report $(EM_REPORT) --excerpt $(EM_EXCERPT)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/ple.toml

# Every stage is rebuilt where its inputs changed (all of them from a clean
# checkout), then the sign-off command and the project's own checks run. The
# checks all run, and the target fails after them if any failed.
signoff: signoff-checks

signoff-checks: check-home gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) check-eco-extractions || status=1; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) check-clock-cases || status=1; \
	$(MAKE) estimate-compare || status=1; \
	$(MAKE) check-trunk || status=1; \
	$(MAKE) check-topmetal2 || status=1; \
	$(MAKE) check-die || status=1; \
	$(MAKE) check-em || status=1; \
	$(MAKE) check-hold || status=1; \
	$(MAKE) check-exception-cover || status=1; \
	$(MAKE) check-exception-cover-cases || status=1; \
	$(MAKE) check-enable-timing || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-reset || status=1; \
	$(MAKE) check-bridge-crossing || status=1; \
	$(MAKE) check-gates || status=1; \
	$(MAKE) equivalence-final || status=1; \
	$(MAKE) check-mutant-proofs || status=1; \
	$(MAKE) -o shift-power check-shift-power || status=1; \
	$(MAKE) shift-breakdown || status=1; \
	$(MAKE) check-sram-power || status=1; \
	$(MAKE) storm-breakdown || status=1; \
	$(MAKE) fill-timing || status=1; \
	$(MAKE) check-fill-timing-cases || status=1; \
	exit $$status

# Magic, which the LVS check runs, crashes at start-up where HOME is unset
# (an empty value serves), so the run stops here instead of at the end.
check-home:
	@if [ -z "$${HOME+set}" ]; then \
	  echo "make signoff: HOME is unset, and the LVS check needs it set (an empty value serves)"; exit 1; fi

clean-layout:
	rm -rf $(BUILD)

FORCE:

# ============================================================================
# Power, drop and current density in scan shift, and hand-off reports
# ============================================================================

.PHONY: shift-activity shift-power check-shift-power power-reports shift-budget shift-breakdown

SHIFT_WORK     ?= $(BUILD)/shift_power
SHIFT_VCD      := $(SHIFT_WORK)/shift.vcd
SHIFT_WINDOWS  := $(SHIFT_WORK)/windows.txt
SHIFT_PATTERNS := alternating random
SUPPLY_VOLTS   := 1.2
POWER_CONFIG   ?= signoff/ple.toml

# Release 1.0.1's shift power less the macros' whole share, in run 27's
# analysis, and release 1.1's figures of that run for comparison
SHIFT_POWER_TARGETS   := alternating=30.28 random=21.71
SHIFT_POWER_RELEASED  := alternating=32.18 random=23.39
SHIFT_POWER_REPORT    ?= $(REPORTS)/shift_power_check.rpt

# ----------------------------------------------------------------------------
# Activity of scan shift
# ----------------------------------------------------------------------------

# The scan bench of check-scan runs again on the same cell models, with a
# dump of the netlist's nets. It must pass for its activity to count.
shift-activity:
	@mkdir -p $(SHIFT_WORK)
	python3 scripts/scan_chain_lengths.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --args $(SHIFT_WORK)/chains.args
	echo "+clock_gates=$$(grep -cE '^ *sg13g2_(sl|l)gcp_[0-9]+ ' $(SCAN_NETLIST))" >> $(SHIFT_WORK)/chains.args
	echo "+activity_vcd=$(abspath $(SHIFT_VCD))" >> $(SHIFT_WORK)/chains.args
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #1 (\2, \3);/' \
	  $(CELL_MODELS)/sg13g2_stdcell.v > $(SHIFT_WORK)/cells.v
	grep -q 'buf #1 (Q,' $(SHIFT_WORK)/cells.v
	rm -f $(SHIFT_VCD) $(SHIFT_WINDOWS)
	$(call run_netlist_simulation,ple_scan_tb,$(SCAN_BENCH) $(SCAN_NETLIST) \
	  $(CELL_MODELS)/sg13g2_udp.v $(SHIFT_WORK)/cells.v $(SRAM_MODELS),$(SHIFT_WORK)/chains.args,$(SHIFT_WORK)/scan.log)
	grep -q '^scan: PASS' $(SHIFT_WORK)/scan.log
	test -s $(SHIFT_VCD)
	grep '^ACTIVITY ' $(SHIFT_WORK)/scan.log > $(SHIFT_WINDOWS)
	test $$(wc -l < $(SHIFT_WINDOWS)) -eq 2

# ----------------------------------------------------------------------------
# Drop and current density in scan shift
# ----------------------------------------------------------------------------

# The activity of each window is taken from the dump and annotated on the
# final layout with its parasitics. Its power is reported and both rails are
# solved from the ten taps of the sign-off configuration, the two windows side
# by side. Every report is written before the target fails.
shift-power: export DEF_FILE      = $(abspath $(BUILD)/6_final.def)
shift-power: export SPEF_FILE     = $(abspath $(BUILD)/6_final.spef)
shift-power: export TYPICAL_LIBS  := $(TYPICAL_LIBS)
shift-power: export TECH_LEF      := $(TECH_LEF)
shift-power: export SC_LEF        := $(SC_LEF)
shift-power: export MACRO_LEFS    := $(MACRO_LEFS)
shift-power: export MODE_SDC_FILE = $(abspath $(SHIFT_SDC_FILE))
shift-power: export SHIFT_FOLDER  = $(abspath $(SHIFT_WORK))
shift-power: export SHIFT_VCD     = $(abspath $(SHIFT_WORK)/shift.vcd)
shift-power: export SHIFT_WINDOWS = $(abspath $(SHIFT_WORK)/windows.txt)
shift-power: export SUPPLY_VOLTS  := $(SUPPLY_VOLTS)

# The power is also given on sign-off's extraction at the typical corner,
# whose libraries and 1.2 V supply the analysis uses. That corner's
# capacitance is not scaled, like the router's single extraction, so the two
# differ by their extractors alone.
SHIFT_SIGNOFF_SPEF = $(abspath $(SIGNOFF_PARASITICS))/typ_1p20V_25C.spef

shift-power: shift-activity
	python3 scripts/drop_report.py sources --config $(POWER_CONFIG) --def $(BUILD)/6_final.def \
	  --supply $(SUPPLY_VOLTS) --out $(SHIFT_WORK)
	rm -rf $(addprefix $(SHIFT_WORK)/,$(SHIFT_PATTERNS) signoff_extraction)
	rm -f $(foreach pattern,$(SHIFT_PATTERNS),$(REPORTS)/drop_shift_$(pattern).rpt $(REPORTS)/em_shift_$(pattern).rpt \
	  $(REPORTS)/macro_pins_shift_$(pattern).rpt $(REPORTS)/clock_tree_power_shift_$(pattern).rpt)
	$(call run_layout,scripts/shift_activity.tcl,$(SHIFT_WORK)/shift_activity.log)
	python3 scripts/sram_power.py shift --netlist $(SCAN_NETLIST) --vcd $(SHIFT_VCD) --windows $(SHIFT_WINDOWS) \
	  --liberty $(SRAM_TYPICAL_LIBS) --out $(SHIFT_WORK)
	jobs=""; \
	for pattern in $(SHIFT_PATTERNS); do \
	  ( export SHIFT_WINDOW_FOLDER=$(abspath $(SHIFT_WORK))/$$pattern; \
	    $(call run_power_analysis,scripts/shift_power.tcl,2,$(SHIFT_WORK)/$$pattern/power.log) ) & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for pattern in $(SHIFT_PATTERNS); do \
	  cp $(SHIFT_WORK)/$$pattern/macro_pins.rpt $(REPORTS)/macro_pins_shift_$$pattern.rpt || status=1; \
	  python3 scripts/drop_report.py report --own --ir $(SHIFT_WORK)/$$pattern --limits signoff/ple.limits.toml \
	    --config $(POWER_CONFIG) --supply $(SUPPLY_VOLTS) --report $(REPORTS)/drop_shift_$$pattern.rpt || status=1; \
	  python3 scripts/em_check.py --own --ir $(SHIFT_WORK)/$$pattern --config $(POWER_CONFIG) \
	    --def $(BUILD)/6_final.def --tech-lef $(TECH_LEF) --macro-lefs $(MACRO_LEFS) \
	    --report $(REPORTS)/em_shift_$$pattern.rpt || status=1; \
	  python3 scripts/clock_tree_power.py --instances $(SHIFT_WORK)/$$pattern/instances.tsv \
	    --netlist $(BUILD)/6_final.v --title "Scan shift, $$pattern window, typical corner" \
	    --report $(REPORTS)/clock_tree_power_shift_$$pattern.rpt || status=1; \
	done; \
	jobs=""; \
	for pattern in $(SHIFT_PATTERNS); do \
	  folder=$(abspath $(SHIFT_WORK))/signoff_extraction/$$pattern; \
	  mkdir -p $$folder; \
	  cp $(addprefix $(SHIFT_WORK)/$$pattern/,activity.tsv macro_access.tsv workload.txt) $$folder/ || status=1; \
	  ( export SHIFT_WINDOW_FOLDER=$$folder SPEF_FILE=$(SHIFT_SIGNOFF_SPEF) SHIFT_POWER_ONLY=1; \
	    $(call run_power_analysis,scripts/shift_power.tcl,2,$$folder/power.log) ) & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	exit $$status

# The shift power's targets, judged apart from the analysis so that a miss
# leaves the hand-off reports to be written
check-shift-power: shift-power
	python3 scripts/shift_power_check.py --reports $(REPORTS) --targets $(SHIFT_POWER_TARGETS) \
	  --reference $(SHIFT_POWER_RELEASED) --reference-name "1.1, run 27" \
	  --signoff-folder $(SHIFT_WORK)/signoff_extraction --report $(SHIFT_POWER_REPORT)

# ----------------------------------------------------------------------------
# Shift power by clock gate and register group
# ----------------------------------------------------------------------------

SHIFT_BREAKDOWN_REPORT ?= $(REPORTS)/shift_breakdown.rpt
SHIFT_BREAKDOWN_GROUPS ?= scripts/gate_groups.tsv

# Both windows of shift-power, read as they stand: the clock network split by
# gate, and the combinational cells by the register groups that drive their
# input cones, with totals held to the timer's
shift-breakdown:
	@mkdir -p $(dir $(SHIFT_BREAKDOWN_REPORT))
	python3 scripts/shift_breakdown.py --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def \
	  --shift-folder $(SHIFT_WORK) --windows $(SHIFT_PATTERNS) --liberty $(TYPICAL_LIBS) \
	  --groups $(SHIFT_BREAKDOWN_GROUPS) --clock clk --report $(SHIFT_BREAKDOWN_REPORT)

# ----------------------------------------------------------------------------
# Shift budget of the added clock gates
# ----------------------------------------------------------------------------

SHIFT_BUDGET_NETLIST  ?= $(BUILD)/1_synth.v
SHIFT_BUDGET_BASELINE ?=
SHIFT_BUDGET_BUILD    ?=
SHIFT_BUDGET_REPORT   ?= $(REPORTS)/shift_budget.rpt

# The gates that a synthesized netlist adds to release 1.1's (SHIFT_BUDGET_BASELINE,
# its synthesized netlist), with the buffers below them, held open in shift,
# against what holding the macros' data, mask and address nets saves in
# release 1.1's shift analysis (SHIFT_BUDGET_BUILD, its build folder)
shift-budget:
	@test -n "$(SHIFT_BUDGET_BUILD)" || { echo "shift-budget: give SHIFT_BUDGET_BUILD, release 1.1's build"; exit 1; }
	@mkdir -p $(dir $(SHIFT_BUDGET_REPORT))
	python3 scripts/shift_budget.py --netlist $(SHIFT_BUDGET_NETLIST) \
	  $(if $(SHIFT_BUDGET_BASELINE),--baseline-netlist $(SHIFT_BUDGET_BASELINE)) \
	  --shift-netlist $(SHIFT_BUDGET_BUILD)/6_final.v --spef $(SHIFT_BUDGET_BUILD)/6_final.spef \
	  --shift-folders $(addprefix $(SHIFT_BUDGET_BUILD)/shift_power/,$(SHIFT_PATTERNS)) \
	  --macro-reports $(foreach pattern,$(SHIFT_PATTERNS),$(SHIFT_BUDGET_BUILD)/reports/macro_pins_shift_$(pattern).rpt) \
	  --patterns $(SHIFT_PATTERNS) --liberty $(TYPICAL_LIBS) --report $(SHIFT_BUDGET_REPORT)

# ----------------------------------------------------------------------------
# Hand-off reports
# ----------------------------------------------------------------------------

# Drop and current density of the step storm come from the whole sign-off
# run's static analysis, those of scan shift from shift-power, and the
# trunk's from the sign-off run's slow extraction, as check-trunk reads it.
power-reports: shift-power
	@mkdir -p $(HANDOFF)
	status=0; \
	python3 scripts/drop_report.py report --ir $(EM_SIGNOFF)/ir --signoff-report $(EM_SIGNOFF)/report.json \
	  --limits signoff/ple.limits.toml --config $(POWER_CONFIG) --supply $(SUPPLY_VOLTS) \
	  --report $(HANDOFF)/drop_func.rpt || status=1; \
	python3 scripts/em_check.py --ir $(EM_SIGNOFF)/ir --signoff-report $(EM_SIGNOFF)/report.json \
	  --config $(POWER_CONFIG) --def $(BUILD)/6_final.def --tech-lef $(TECH_LEF) --macro-lefs $(MACRO_LEFS) \
	  --report $(HANDOFF)/em_func.rpt || status=1; \
	for pattern in $(SHIFT_PATTERNS); do \
	  cp $(REPORTS)/drop_shift_$$pattern.rpt $(REPORTS)/em_shift_$$pattern.rpt $(HANDOFF)/ || status=1; \
	done; \
	python3 scripts/trunk_check.py --def $(BUILD)/6_final.def --spef $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	  --tech-lef $(TECH_LEF) --liberty $(firstword $(SLOW_LIBS)) $(firstword $(FAST_LIBS)) \
	  --report $(REPORTS)/trunk_check.rpt --handoff $(HANDOFF)/clock_trunk.rpt || status=1; \
	ls -l $(HANDOFF); \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ple_$(mode)_$(corner).sdc))
HANDOFF_VIEWS   := $(HANDOFF)/ple.gds $(HANDOFF)/ple.lef $(HANDOFF)/ple.v $(HANDOFF)/ple_lvs.v $(HANDOFF_SDCS) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ple_$(corner).lib $(HANDOFF)/ple_$(corner).spef)

# Read-back tolerances in ps (derived in the hand-off run record)
NETLIST_SLACK_TOLERANCE ?= 1
MODEL_PORT_TOLERANCE    ?= 10
SIGNOFF_SLACK_TOLERANCE ?= 10

# Sign-off configuration that lists the supply taps, and the sign-off run of
# the same layout, whose worst slacks the views must reproduce
HANDOFF_CONFIG  ?= signoff/ple.toml
HANDOFF_SIGNOFF ?= $(EM_SIGNOFF)

# Set empty to run the read-back checks on views that are already there
HANDOFF_VIEWS_TARGET ?= handoff-views

NETLIST_READBACKS := $(addprefix handoff-readback-netlist-,$(HANDOFF_CORNERS))
BLOCK_READBACKS   := $(addprefix handoff-readback-block-,$(HANDOFF_CORNERS))
MODEL_READBACKS   := $(addprefix handoff-readback-model-,$(HANDOFF_CORNERS))

.PHONY: handoff handoff-views handoff-check-abstract handoff-check-netlist handoff-check-model \
        handoff-readback-probe $(NETLIST_READBACKS) $(BLOCK_READBACKS) $(MODEL_READBACKS)

handoff: handoff-check-abstract handoff-check-netlist handoff-check-model power-reports
	@tail -1 $(REPORTS)/handoff_abstract.rpt
	@tail -1 $(REPORTS)/handoff_netlist.rpt
	@tail -1 $(REPORTS)/handoff_signoff.rpt
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/handoff_model_$(corner).rpt) | grep -E '^(pass|fail):'

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/% $(HANDOFF_WORK)/% handoff-check-% handoff-readback-%: export HANDOFF_SOURCE = $(abspath $(BUILD))
$(HANDOFF)/% $(HANDOFF_WORK)/% handoff-check-% handoff-readback-%: export HANDOFF_DIR = $(abspath $(HANDOFF))
$(HANDOFF)/% $(HANDOFF_WORK)/% handoff-check-% handoff-readback-%: export HANDOFF_WORK_DIR = $(abspath $(HANDOFF_WORK))
$(NETLIST_READBACKS) $(BLOCK_READBACKS) $(MODEL_READBACKS): export VIEW_CORNER = $(lastword $(subst -, ,$@))
$(BLOCK_READBACKS): export VIEW_SIDE = block
$(MODEL_READBACKS): export VIEW_SIDE = model

# ----------------------------------------------------------------------------
# Views from the final routed database
# ----------------------------------------------------------------------------

$(HANDOFF)/ple.gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/ple.v: $(BUILD)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# Each pin's shape, grown by its layer's spacing, is cut out of the written
# obstructions, which cover the pin's own stub.
$(HANDOFF)/ple.lef $(HANDOFF)/ple_lvs.v &: $(BUILD)/6_final.odb $(LAYOUT_VIEWS) flow/libraries.tcl \
                                           flow/handoff_abstract.tcl scripts/abstract_clearance.py
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/ple_merged.lef $(HANDOFF)/ple.lef
	$(call run_layout,flow/handoff_abstract.tcl,$(LOGS)/handoff_abstract.log)
	python3 scripts/abstract_clearance.py --tech-lef $(TECH_LEF) --abstract $(HANDOFF_WORK)/ple_merged.lef \
	  --out $(HANDOFF)/ple.lef

# The parasitics are extracted with the kit's own rules by the extractor that
# sign-off uses, from the final DEF, one session a corner.
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(HANDOFF)/ple_%.spef: export VIEW_CORNER = $*
$(HANDOFF)/ple_%.spef: export VIEW_STEP = extract
$(HANDOFF)/ple_%.spef: export RCX_RULES := $(RCX_RULES)
$(HANDOFF)/ple_%.spef: $(BUILD)/6_final.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(RCX_RULES) flow/handoff_corner.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call run_timer,flow/handoff_corner.tcl,$(LOGS)/handoff_extract_$*.log)
	grep '^handoff:' $(LOGS)/handoff_extract_$*.log

# Each mode's SDC is resolved at each corner in the timer of sign-off, with
# the corner's SPEF, one session a mode and corner.
HANDOFF_SDC_INPUTS = $(BUILD)/6_final.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) \
                     flow/handoff_constraints.tcl

# The same sessions time the database with the committed SDC, as the
# reference of the netlist read-back.
HANDOFF_FUNC_SDC  := $(HANDOFF)/ple_func_%.sdc $(HANDOFF_WORK)/views_func_%.sdc $(HANDOFF_WORK)/%_func_database.txt
HANDOFF_SHIFT_SDC := $(HANDOFF)/ple_shift_%.sdc $(HANDOFF_WORK)/%_shift_database.txt
HANDOFF_DATABASE  := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(corner)_$(mode)_database.txt))

.SECONDARY: $(HANDOFF_DATABASE) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views_func_$(corner).sdc)

$(HANDOFF_FUNC_SDC): export VIEW_MODE = func
$(HANDOFF_SHIFT_SDC): export VIEW_MODE = shift
$(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC): export VIEW_CORNER = $*

$(HANDOFF_FUNC_SDC): $(HANDOFF)/ple_%.spef $(SDC_FILE) $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call run_timer,flow/handoff_constraints.tcl,$(LOGS)/handoff_constraints_func_$*.log)
	grep '^handoff:' $(LOGS)/handoff_constraints_func_$*.log

$(HANDOFF_SHIFT_SDC): $(HANDOFF)/ple_%.spef $(SHIFT_SDC_FILE) $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call run_timer,flow/handoff_constraints.tcl,$(LOGS)/handoff_constraints_shift_$*.log)
	grep '^handoff:' $(LOGS)/handoff_constraints_shift_$*.log

# One session a corner, so that no view sees the other corner's libraries.
$(HANDOFF)/ple_%.lib: export VIEW_CORNER = $*
$(HANDOFF)/ple_%.lib: export VIEW_STEP = model
$(HANDOFF)/ple_%.lib: $(BUILD)/6_final.odb $(HANDOFF)/ple_%.spef $(HANDOFF_WORK)/views_func_%.sdc \
        $(LAYOUT_VIEWS) $(FAST_LIBS) flow/handoff_corner.tcl
	$(call run_layout,flow/handoff_corner.tcl,$(LOGS)/handoff_$*.log)

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

# LEF abstract against the final DEF
handoff-check-abstract: | $(HANDOFF_VIEWS_TARGET)
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/abstract_readback.txt
	$(call run_layout,scripts/view_readback_abstract.tcl,$(LOGS)/handoff_readback_abstract.log)
	python3 scripts/check_handoff_views.py abstract --records $(HANDOFF_WORK)/abstract_readback.txt \
	  --config $(HANDOFF_CONFIG) --lvs-netlist $(HANDOFF)/ple_lvs.v --report $(REPORTS)/handoff_abstract.rpt

# Netlist, SPEF and SDC in a fresh session of sign-off's timer, against the
# database's timing and against the sign-off run of the same layout
handoff-check-netlist: $(NETLIST_READBACKS)
	status=0; \
	python3 scripts/check_handoff_views.py netlist \
	  --reference $(HANDOFF_DATABASE) \
	  --readback $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner)_netlist.txt) \
	  --log $(foreach corner,$(HANDOFF_CORNERS),$(LOGS)/handoff_readback_netlist_$(corner).log) \
	  --sdc $(HANDOFF_SDCS) \
	  --tolerance-ps $(NETLIST_SLACK_TOLERANCE) --report $(REPORTS)/handoff_netlist.rpt || status=1; \
	python3 scripts/check_handoff_views.py signoff \
	  --readback $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner)_netlist.txt) \
	  --signoff-report $(HANDOFF_SIGNOFF)/report.json --def $(BUILD)/6_final.def \
	  --constraints $(SDC_FILE) $(SHIFT_SDC_FILE) \
	  --tolerance-ps $(SIGNOFF_SLACK_TOLERANCE) --report $(REPORTS)/handoff_signoff.rpt || status=1; \
	exit $$status

$(NETLIST_READBACKS): | $(HANDOFF_VIEWS_TARGET)
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/$(VIEW_CORNER)_netlist.txt
	$(call run_timer,scripts/view_readback_netlist.tcl,$(LOGS)/handoff_readback_netlist_$(VIEW_CORNER).log)

# Timing models against the block's own port timing, each corner
handoff-check-model: $(BLOCK_READBACKS) $(MODEL_READBACKS)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_handoff_views.py model --corner $$corner --model $(HANDOFF)/ple_$$corner.lib \
	    --block $(HANDOFF_WORK)/$${corner}_ports_block.txt --model-table $(HANDOFF_WORK)/$${corner}_ports_model.txt \
	    --block-log $(LOGS)/handoff_readback_ports_$${corner}_block.log \
	    --model-log $(LOGS)/handoff_readback_ports_$${corner}_model.log \
	    --tolerance-ps $(MODEL_PORT_TOLERANCE) --report $(REPORTS)/handoff_model_$$corner.rpt || status=1; \
	done; \
	exit $$status

$(BLOCK_READBACKS) $(MODEL_READBACKS): handoff-readback-probe
	rm -f $(HANDOFF_WORK)/$(VIEW_CORNER)_ports_$(VIEW_SIDE).txt
	$(call run_layout,scripts/view_readback_ports.tcl,$(LOGS)/handoff_readback_ports_$(VIEW_CORNER)_$(VIEW_SIDE).log)

# The probe keeps only clocks, case analysis, derates, loads and port false
# paths, which are alike at both corners.
handoff-readback-probe: | $(HANDOFF_VIEWS_TARGET)
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/check_handoff_views.py prepare-model --netlist $(HANDOFF)/ple.v \
	  --sdc $(HANDOFF_WORK)/views_func_slow.sdc --wrapper $(HANDOFF_WORK)/model_wrapper.v \
	  --probe $(HANDOFF_WORK)/ports_probe.sdc

# ----------------------------------------------------------------------------
# Sign-off's worst paths in the views, point by point
# ----------------------------------------------------------------------------

# Each case is check-mode-corner. The worst path of group clk in the sign-off
# run's report is timed through the same pins and edges with the views, and
# the two are set side by side with each net's C and R from both SPEF files.
COMPARE_CASES   ?= setup-func-slow hold-func-fast
COMPARE_TARGETS := $(addprefix handoff-compare-,$(COMPARE_CASES))

.PHONY: handoff-compare $(COMPARE_TARGETS)

handoff-compare: $(COMPARE_TARGETS)

$(COMPARE_TARGETS): compare_check  = $(word 1,$(subst -, ,$*))
$(COMPARE_TARGETS): compare_mode   = $(word 2,$(subst -, ,$*))
$(COMPARE_TARGETS): compare_corner = $(word 3,$(subst -, ,$*))
$(COMPARE_TARGETS): compare_run    = $(wildcard $(HANDOFF_SIGNOFF)/timing/$(compare_mode)/$(compare_corner)_*)

$(COMPARE_TARGETS): handoff-compare-%: | $(HANDOFF_VIEWS_TARGET)
	@mkdir -p $(HANDOFF_WORK) $(REPORTS)
	test -s $(compare_run)/$(compare_check).rpt
	python3 scripts/handoff_timing_compare.py script --report $(compare_run)/$(compare_check).rpt --group clk \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --liberty $(if $(filter slow,$(compare_corner)),$(SLOW_LIBS),$(FAST_LIBS)) --netlist $(HANDOFF)/ple.v \
	  --sdc $(HANDOFF)/ple_$(compare_mode)_$(compare_corner).sdc --spef $(HANDOFF)/ple_$(compare_corner).spef \
	  --out $(HANDOFF_WORK)/compare_$*.tcl --out-report $(HANDOFF_WORK)/compare_$*.rpt
	$(call run_timer,$(HANDOFF_WORK)/compare_$*.tcl,$(LOGS)/handoff_compare_$*.log)
	python3 scripts/handoff_timing_compare.py compare --first $(compare_run)/$(compare_check).rpt \
	  --second $(HANDOFF_WORK)/compare_$*.rpt --group clk \
	  --spef $(wildcard $(HANDOFF_SIGNOFF)/parasitics/$(compare_corner)_*.spef) $(HANDOFF)/ple_$(compare_corner).spef \
	  --report $(REPORTS)/handoff_compare_$*.rpt

# ============================================================================
# Trial top on the LEF abstract
# ============================================================================

.PHONY: handoff-trial-top

TRIAL_DIR ?= $(BUILD)/trial_top

# The abstract is placed with a margin of 30.24 um on every side, and each
# signal pin is routed to a port straight out from it on the die edge. A pin
# without an access point, a router marker or an unjoined net fails it. Note
# that the router takes an obstruction over a pin's own shape as part of the
# pin, so the pin clearance is held by the abstract read-back and not here.
handoff-trial-top: export TRIAL_ABSTRACT := $(abspath $(HANDOFF))/ple.lef
handoff-trial-top: export TRIAL_NETLIST  := $(abspath $(TRIAL_DIR))/ple_trial.v
handoff-trial-top: export TRIAL_DIR      := $(abspath $(TRIAL_DIR))

handoff-trial-top: | $(HANDOFF_VIEWS_TARGET)
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	python3 scripts/trial_top_netlist.py --abstract $(HANDOFF)/ple.lef --out $(TRIAL_DIR)/ple_trial.v
	$(call run_layout,flow/trial_top.tcl,$(LOGS)/handoff_trial_top.log)
	cat $(TRIAL_DIR)/trial_top.rpt

handoff: handoff-trial-top

# ============================================================================
# Landing checks
# ============================================================================

CI_CHECKS    ?= lock,design,bench,coverage,mutants

# The early sign-off run judges the constraints on the stitched placement,
# because the scan link exceptions match paths only once the chains stand.
ci:
	python3 model/ple_model.py --self-test
	python3 model/ple_model.py --check tests/cases/*/
	$(SIGNOFF) run signoff/ple.toml --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) check-bank-reads check-gates
	$(MAKE) check-clock-slew-table
	$(MAKE) ci-flow check-floorplan equivalence scan
	$(SIGNOFF) run signoff/ple.toml --early $(BUILD)/3_scan.def --out build/signoff/ci-early

# ----------------------------------------------------------------------------
# Proofs that surviving mutants cannot change the ports
# ----------------------------------------------------------------------------

MUTANT_PROOFS      ?= ple_sequencer_rules \
                      ple_pd_answers \
                      ple_feedforward_answers \
                      ple_receiver_answers \
                      ple_feedforward_slots \
                      ple_pd_gains_use \
                      ple_lane_bank_write \
                      ple_bridge_alive \
                      ple_bridge_refusal \
                      ple_overrun_bound
MUTANT_PROOF_WORK  ?= $(BUILD)/mutant_proofs
MUTANT_PROOF_LIMIT ?= 600

.PHONY: check-mutant-proofs

# Each proof runs from tests/proofs and passes only on a PASS within the time
# limit. A counterexample, an undecided run and a time-out all fail.
check-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_WORK)
	@for proof in $(MUTANT_PROOFS); do \
	  work=$(abspath $(MUTANT_PROOF_WORK))/$$proof; \
	  (cd tests/proofs && timeout $(MUTANT_PROOF_LIMIT) sby -f -d $$work $$proof.sby) > $$work.log 2>&1; \
	  status=$$?; \
	  tail -n 4 $$work.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$work.log; then \
	    echo "mutant proof $$proof: FAIL (exit $$status)"; exit 1; \
	  fi; \
	  echo "mutant proof $$proof: PASS"; \
	done

# ----------------------------------------------------------------------------
# Picture of the routed block
# ----------------------------------------------------------------------------

ROUTED_IMAGE := doc/images/ple_routed.png

picture-routed: final
	ROUTED=1 $(MAKE) --no-print-directory -o final picture-file DEF=$(BUILD)/6_final.def IMAGE_OUT=$(ROUTED_IMAGE)

picture-file:
	$(call run_picture,$(DEF),$(IMAGE_OUT))

# ============================================================================
# Timing with the metal fill
# ============================================================================

FILL_TIMING_WORK    ?= $(BUILD)/fill_timing
FILL_TIMING_CORNERS := slow fast
FILL_TIMING_RUNS    := $(addprefix fill-timing-,$(FILL_TIMING_CORNERS))

.PHONY: fill-timing check-fill-timing-cases $(FILL_TIMING_RUNS)

# The final DEF holds none of the GDS fill. Its metal fill is added to a
# fresh copy of the layout as wires of a grounded net, and both modes are
# timed with and without it on the kit's extraction, one corner a session.
# A negative setup or hold slack with the fill, or a row missing from the
# corners' reports, fails the target.
fill-timing: $(FILL_TIMING_RUNS)
	@mkdir -p $(REPORTS)
	python3 scripts/fill_timing_check.py --corners $(FILL_TIMING_CORNERS) \
	  --reports $(foreach corner,$(FILL_TIMING_CORNERS),$(FILL_TIMING_WORK)/$(corner).txt) \
	  --report $(REPORTS)/fill_timing.rpt

$(FILL_TIMING_RUNS): export FILL_CORNER = $(lastword $(subst -, ,$@))
$(FILL_TIMING_RUNS): export FILL_TIMING_WORK := $(abspath $(FILL_TIMING_WORK))
$(FILL_TIMING_RUNS): export FILL_SHAPES := $(abspath $(FILL_TIMING_WORK))/fill_shapes.txt
$(FILL_TIMING_RUNS): export DEF_FILE := $(abspath $(BUILD))/6_final.def
$(FILL_TIMING_RUNS): export RCX_RULES := $(RCX_RULES)

$(FILL_TIMING_RUNS): $(FILL_TIMING_WORK)/fill_shapes.txt
	rm -f $(FILL_TIMING_WORK)/$(FILL_CORNER).txt
	$(call run_layout,scripts/fill_timing.tcl,$(LOGS)/fill_timing_$(FILL_CORNER).log)
	test -s $(FILL_TIMING_WORK)/$(FILL_CORNER).txt

$(FILL_TIMING_WORK)/fill_shapes.txt: $(BUILD)/6_final.gds scripts/fill_shapes.py
	@mkdir -p $(FILL_TIMING_WORK)
	python3 scripts/fill_shapes.py --gds $< --layer-map $(LAYER_MAP) --out $@

# The judge seen to fail on the reports in tests/cases, each of which must
# give its own exit status and fault line. It needs no layout.
FILL_CASES_WORK ?= $(BUILD)/fill_timing_cases

# $(1): case, $(2): exit status, $(3): line that the judge must print
define fill_timing_case
	python3 scripts/fill_timing_check.py --corners $(FILL_TIMING_CORNERS) \
	  --reports tests/cases/fill_timing_$(1).txt > $(FILL_CASES_WORK)/$(1).log 2>&1; \
	status=$$?; grep -E '^(ERROR|FAIL|fill_timing_check:)' $(FILL_CASES_WORK)/$(1).log; \
	if [ $$status -ne $(2) ] || ! grep -qxF '$(3)' $(FILL_CASES_WORK)/$(1).log; then \
	  echo "check-fill-timing-cases: FAIL, case $(1) gave exit $$status, and $(2) with '$(3)' was expected"; exit 1; fi
endef

check-fill-timing-cases:
	rm -rf $(FILL_CASES_WORK) && mkdir -p $(FILL_CASES_WORK)
	$(call fill_timing_case,negative_setup,3,FAIL slow func setup: -0.042 ns with the fill$(comma) 0.052 ns without)
	$(call fill_timing_case,negative_hold,3,FAIL fast shift hold: -0.002 ns with the fill$(comma) 0.002 ns without)
	$(call fill_timing_case,missing_row,1,ERROR no row for slow shift hold)
	echo "check-fill-timing-cases: PASS, the judge fails on a negative setup and hold slack with the fill and on a missing row"

# ============================================================================
# Scan enable to macro enable timing
# ============================================================================

.PHONY: check-enable-timing

# Sign-off holds scan_en by case analysis in both modes. These paths, to the
# macro inputs and through the lanes' operand holds to the partial product
# registers, are timed here in shift with scan_en released, on the sign-off
# run's parasitics, one corner a session.
ENABLE_TIMING_SIGNOFF   ?= $(HOLD_SIGNOFF)
ENABLE_TIMING_SLOW_SPEF ?= $(ENABLE_TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ENABLE_TIMING_FAST_SPEF ?= $(ENABLE_TIMING_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

check-enable-timing: final
	@mkdir -p $(LOGS) $(REPORTS)
	test -s $(ENABLE_TIMING_SLOW_SPEF)
	test -s $(ENABLE_TIMING_FAST_SPEF)
	rm -f $(REPORTS)/enable_hold_timing_slow.rpt $(REPORTS)/enable_hold_timing_fast.rpt
	$(CHECK_ENV) CORNER=slow_1p08V_125C CORNER_LIBS="$(SLOW_LIBS)" MODE_SDC_FILE=$(SHIFT_SDC_FILE) \
	  SPEF_FILE=$(ENABLE_TIMING_SLOW_SPEF) REPORT=$(REPORTS)/enable_hold_timing_slow.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/enable_hold_timing.tcl \
	  > $(LOGS)/enable_hold_timing_slow.log 2>&1 || { tail -20 $(LOGS)/enable_hold_timing_slow.log; exit 1; }
	$(CHECK_ENV) CORNER=fast_1p32V_m40C CORNER_LIBS="$(FAST_LIBS)" MODE_SDC_FILE=$(SHIFT_SDC_FILE) \
	  SPEF_FILE=$(ENABLE_TIMING_FAST_SPEF) REPORT=$(REPORTS)/enable_hold_timing_fast.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/enable_hold_timing.tcl \
	  > $(LOGS)/enable_hold_timing_fast.log 2>&1 || { tail -20 $(LOGS)/enable_hold_timing_fast.log; exit 1; }
	cat $(REPORTS)/enable_hold_timing_slow.rpt $(REPORTS)/enable_hold_timing_fast.rpt
	grep -q '^enable_hold_timing: PASS' $(REPORTS)/enable_hold_timing_slow.rpt
	grep -q '^enable_hold_timing: PASS' $(REPORTS)/enable_hold_timing_fast.rpt
