# ============================================================================
# Makefile  Seeder implementation flow
# ============================================================================

NAME        ?= seeder
TOP         ?= seeder
BUILD       ?= build
SLOTS       ?= 3
NUM_THREADS ?= 8

include flow/settings.mk

OUT       := $(BUILD)/$(NAME)
FLOW_DIR  := $(CURDIR)/flow
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.v))

export NAME TOP SLOTS NUM_THREADS OUT FLOW_DIR RTL_FILES
export KIT STDCELL_DIR SRAM_DIR PLATFORM_DIR TECH_LEF CELL_LEF MACROS FLOW_CORNER
export ABC_PERIOD_PS ABC_DRIVER ABC_LOAD DONT_USE TIE_HIGH TIE_LOW
export DIE_SIZE CORE_UTILIZATION DIE_MARGIN DIE_ROUNDING MACRO_HALO MACRO_GAP
export LINK_EAST_BAND LINK_MIDDLE_GAP PASS_DEPTH PASS_HEIGHT PIN_HOR_LAYER PIN_VER_LAYER
export RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH
export MACRO_M5_WIDTH MACRO_M5_PITCH
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_BUFFER SLEW_MARGIN CAP_MARGIN

# Pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

STAMP    := flow/stamp.sh
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
SDC      := constraints/func.sdc constraints/shift.sdc constraints/electrical.sdc constraints/derate.tcl
LIBRARY  := flow/lib.tcl

settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: synth floorplan global-place place ci-flow check-floorplan

# ---- Synthesis ---------------------------------------------------------------
synth:
	@mkdir -p $(OUT)/logs
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	@$(STAMP) $(OUT)/1_synth.stamp $(OUT)/1_synth.v \
	  "$(call settings,TOP SLOTS ABC_PERIOD_PS ABC_DRIVER ABC_LOAD DONT_USE TIE_HIGH TIE_LOW STDCELL_DIR SRAM_DIR MACROS)" \
	  $(RTL_FILES) flow/synth.tcl flow/abc.script -- \
	  yosys -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	@cat $(OUT)/1_synth.cells.txt

# ---- Floorplan: outline, macros, pins, scan, power grid ------------------------
floorplan: synth
	@$(STAMP) $(OUT)/2_floorplan.stamp $(OUT)/2_floorplan.odb \
	  "$(call settings,TECH_LEF CELL_LEF MACROS DIE_SIZE CORE_UTILIZATION DIE_MARGIN DIE_ROUNDING MACRO_HALO MACRO_GAP LINK_EAST_BAND LINK_MIDDLE_GAP PASS_DEPTH PASS_HEIGHT PIN_HOR_LAYER PIN_VER_LAYER)" \
	  $(OUT)/1_synth.v flow/floorplan.tcl $(LIBRARY) -- \
	  $(OPENROAD) -log $(OUT)/logs/2_floorplan.log flow/floorplan.tcl
	@$(STAMP) $(OUT)/3_scan.stamp $(OUT)/3_scan.odb "" \
	  $(OUT)/2_floorplan.odb flow/scan.tcl $(LIBRARY) -- \
	  $(OPENROAD) -log $(OUT)/logs/3_scan.log flow/scan.tcl
	@$(STAMP) $(OUT)/4_pdn.stamp $(OUT)/4_pdn.odb \
	  "$(call settings,RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH MACRO_M5_WIDTH MACRO_M5_PITCH)" \
	  $(OUT)/3_scan.odb flow/pdn.tcl $(LIBRARY) -- \
	  $(OPENROAD) -log $(OUT)/logs/4_pdn.log flow/pdn.tcl

# ---- Placement ---------------------------------------------------------------
global-place: floorplan
	@$(STAMP) $(OUT)/5_1_global_place.stamp $(OUT)/5_1_global_place.odb \
	  "$(call settings,PLACE_DENSITY FLOW_CORNER MIN_ROUTING_LAYER MAX_ROUTING_LAYER)" \
	  $(OUT)/4_pdn.odb flow/global_place.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/5_1_global_place.log flow/global_place.tcl

place: global-place
	@$(STAMP) $(OUT)/5_2_repair.stamp $(OUT)/5_2_repair.odb \
	  "$(call settings,FLOW_CORNER PORT_BUFFER SLEW_MARGIN CAP_MARGIN)" \
	  $(OUT)/5_1_global_place.odb flow/repair.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/5_2_repair.log flow/repair.tcl
	@$(STAMP) $(OUT)/5_3_detail_place.stamp $(OUT)/5_3_detail_place.odb \
	  "$(call settings,FLOW_CORNER)" \
	  $(OUT)/5_2_repair.odb flow/detail_place.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/5_3_detail_place.log flow/detail_place.tcl

# ---- Continuous integration --------------------------------------------------
# Through global placement, then the flow's own checks in each mode.
CI_MODES ?= func shift
ci-flow: global-place
	@ODB=$(OUT)/5_1_global_place.odb $(OPENROAD) -log $(OUT)/logs/ci_floorplan.log scripts/check_floorplan.tcl
	@for mode in $(CI_MODES); do \
	  MODE=$$mode STAGE_ODB=$(OUT)/5_1_global_place.odb \
	    $(OPENROAD) -log $(OUT)/logs/ci_$$(basename $$mode).log flow/ci_checks.tcl || exit 1; \
	  if grep -E 'STA-0[0-9]{3}.*not found' $(OUT)/logs/ci_$$(basename $$mode).log; then \
	    echo "ci-flow: a constraint in mode $$mode matches nothing"; exit 1; \
	  fi; \
	done
	@echo "ci-flow: passed"

# ---- Floorplan and scan targets ------------------------------------------------
ODB ?= $(OUT)/5_3_detail_place.odb
check-floorplan:
	@ODB=$(ODB) $(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# ---- Landing checks ----------------------------------------------------------
# Each step runs even when an earlier one fails, so one landing shows every miss.
CI_OUT   := $(BUILD)/ci
CI_STEPS := ci-bench ci-mutants ci-flow ci-early
SIGNOFF  := signoff run signoff/$(NAME).toml

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) --only lock,design,bench,coverage --out $(CI_OUT)/bench

ci-mutants:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) --only mutants --out $(CI_OUT)/mutants

ci-early: global-place
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) --early $(OUT)/5_1_global_place.odb --out $(CI_OUT)/early
