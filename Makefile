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
export KIT STDCELL_DIR CELL_LIB_DIR SRAM_DIR PLATFORM_DIR TECH_LEF CELL_LEF MACROS FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS
export ABC_PERIOD_PS ABC_DRIVER ABC_LOAD DONT_USE TIE_HIGH TIE_LOW
export DIE_SIZE CORE_UTILIZATION DIE_MARGIN DIE_ROUNDING MACRO_HALO MACRO_GAP READ_DISTANCE
export LINK_EAST_BAND LINK_MIDDLE_GAP PASS_DEPTH PASS_HEIGHT PIN_HOR_LAYER PIN_VER_LAYER
export RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH
export MACRO_M5_WIDTH MACRO_M5_PITCH
export PLACE_DENSITY SCAN_COLUMN MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_BUFFER TIE_SEPARATION SLEW_MARGIN CAP_MARGIN
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE
export TRUNK_WIDTH TRUNK_SPACING CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN SHIFT_HOLD_MARGIN ECO_SETUP_MARGIN
export ADJUST_METAL2 ADJUST_METAL3 ADJUST_UPPER ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS
export ROUTE_CONGESTION_ITERATIONS ROUTE_ITERATIONS RCX_RULES FILL_CELLS

# Pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

STAMP    := flow/stamp.sh
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
SDC      := constraints/func.sdc constraints/electrical.sdc constraints/derate.tcl
LIBRARY  := flow/lib.tcl

settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: synth floorplan global-place place cts route final gds ci-flow check-floorplan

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
	  "$(call settings,PLACE_DENSITY SCAN_COLUMN FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER)" \
	  $(OUT)/4_pdn.odb flow/global_place.tcl flow/scan_chains.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/5_1_global_place.log flow/global_place.tcl

place: global-place
	@$(STAMP) $(OUT)/5_2_repair.stamp $(OUT)/5_2_repair.odb \
	  "$(call settings,FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR PORT_BUFFER TIE_SEPARATION TIE_HIGH TIE_LOW SLEW_MARGIN CAP_MARGIN)" \
	  $(OUT)/5_1_global_place.odb flow/repair.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/5_2_repair.log flow/repair.tcl
	@$(STAMP) $(OUT)/5_3_detail_place.stamp $(OUT)/5_3_detail_place.odb \
	  "$(call settings,FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR)" \
	  $(OUT)/5_2_repair.odb flow/detail_place.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/5_3_detail_place.log flow/detail_place.tcl

# ---- Clock trees and repair with the tree --------------------------------------
cts: place
	@$(STAMP) $(OUT)/6_1_cts.stamp $(OUT)/6_1_cts.odb \
	  "$(call settings,FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE TRUNK_WIDTH TRUNK_SPACING)" \
	  $(OUT)/5_3_detail_place.odb flow/cts.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/6_1_cts.log flow/cts.tcl
	@$(STAMP) $(OUT)/6_2_cts_repair.stamp $(OUT)/6_2_cts_repair.odb \
	  "$(call settings,FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN)" \
	  $(OUT)/6_1_cts.odb flow/cts_repair.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/6_2_cts_repair.log flow/cts_repair.tcl
	@$(STAMP) $(OUT)/6_3_shift_hold.stamp $(OUT)/6_3_shift_hold.odb \
	  "$(call settings,FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR SHIFT_HOLD_MARGIN)" \
	  $(OUT)/6_2_cts_repair.odb flow/shift_hold.tcl $(LIBRARY) $(SDC) constraints/shift.sdc -- \
	  $(OPENROAD) -log $(OUT)/logs/6_3_shift_hold.log flow/shift_hold.tcl

# ---- Routing -----------------------------------------------------------------
route: cts
	@$(STAMP) $(OUT)/7_1_global_route.stamp $(OUT)/7_1_global_route.odb \
	  "$(call settings,FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS ADJUST_METAL2 ADJUST_METAL3 ADJUST_UPPER ROUTE_CONGESTION_ITERATIONS ANTENNA_DIODE ANTENNA_MARGIN ROUTE_SLEW_MARGIN CAP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN)" \
	  $(OUT)/6_3_shift_hold.odb flow/global_route.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/7_1_global_route.log flow/global_route.tcl
	@$(STAMP) $(OUT)/7_1_trunk_route.stamp $(OUT)/7_1_trunk_route.odb \
	  "$(call settings,ROUTE_ITERATIONS ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS)" \
	  $(OUT)/7_1_global_route.odb flow/trunk_route.tcl $(LIBRARY) -- \
	  $(OPENROAD) -log $(OUT)/logs/7_1_trunk_route.log flow/trunk_route.tcl
	@$(STAMP) $(OUT)/7_2_detail_route.stamp $(OUT)/7_2_detail_route.odb \
	  "$(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS TRUNK_SPACING ROUTE_ITERATIONS ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS)" \
	  $(OUT)/7_1_trunk_route.odb flow/detail_route.tcl $(LIBRARY) -- \
	  $(OPENROAD) -log $(OUT)/logs/7_2_detail_route.log flow/detail_route.tcl

# ---- ECO rounds on the routed block ------------------------------------------------
# The functional round repairs slew, load, setup and hold on the extracted
# routing and is in the chain to the final database. Both rounds hold the
# trunks as routed. The shift round repairs hold in shift mode and stays
# out of the chain (make final ROUTED=7_4_eco_shift): it stopped with
# DRT-0206 on 42 clock nets of run r29's route, when the rounds still
# routed every trunk again, and has not been run since.
ECO_SETTINGS := FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS TRUNK_SPACING ADJUST_METAL2 ADJUST_METAL3 ADJUST_UPPER ROUTE_ITERATIONS ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS SLEW_MARGIN CAP_MARGIN ECO_SETUP_MARGIN HOLD_MARGIN RCX_RULES

.PHONY: eco
eco: route
	@$(STAMP) $(OUT)/7_3_eco.stamp $(OUT)/7_3_eco.odb \
	  "$(call settings,$(ECO_SETTINGS))" \
	  $(OUT)/7_2_detail_route.odb flow/eco.tcl $(LIBRARY) $(SDC) -- \
	  env ECO_FROM=7_2_detail_route ECO_STAGE=7_3_eco ECO_MODE=flow \
	  $(OPENROAD) -log $(OUT)/logs/7_3_eco.log flow/eco.tcl

.PHONY: eco-shift
eco-shift: eco
	@$(STAMP) $(OUT)/7_4_eco_shift.stamp $(OUT)/7_4_eco_shift.odb \
	  "$(call settings,$(ECO_SETTINGS))" \
	  $(OUT)/7_3_eco.odb flow/eco.tcl $(LIBRARY) $(SDC) constraints/shift.sdc -- \
	  env ECO_FROM=7_3_eco ECO_STAGE=7_4_eco_shift ECO_MODE=shift \
	  $(OPENROAD) -log $(OUT)/logs/7_4_eco_shift.log flow/eco.tcl

# ---- Fill, final database and GDS --------------------------------------------------
FINAL := $(OUT)/final
SRAM_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_GDS  := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
PYTHON    := $(or $(PYTHON_EXE),python3)

ROUTED ?= 7_3_eco
export ROUTED

final: $(if $(filter 7_1% 7_2%,$(ROUTED)),route,$(if $(filter 7_4%,$(ROUTED)),eco-shift,eco))
	@$(STAMP) $(OUT)/8_final.stamp $(FINAL)/$(NAME).odb \
	  "$(call settings,FLOW_CORNER WIRE_CAP_SLOW WIRE_CAP_FAST WIRE_CAP_LAYERS CELL_LIB_DIR FILL_CELLS RCX_RULES ROUTED)" \
	  $(OUT)/$(ROUTED).odb flow/final.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) -log $(OUT)/logs/8_final.log flow/final.tcl

# The layout technology names its LEFs relative to the DEF's folder, so it
# is written next to the DEF. The SRAM LEFs also define the bit kit's
# cells, which no instance uses and the SRAM GDS does not hold by name.
SRAM_KIT_CELLS := RM_IHPSG13_[12]P_BITKIT_.*
gds: final
	@$(STAMP) $(OUT)/9_gds.stamp $(FINAL)/$(NAME).gds \
	  "$(call settings,CELL_GDS LAYOUT_TECH SRAM_GDS SRAM_KIT_CELLS)" \
	  $(FINAL)/$(NAME).def -- \
	  sh -c '$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LAYOUT_TECH) \
	    --output $(FINAL)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	    --reference-dir $(FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY='"'"'$(SRAM_KIT_CELLS)'"'"' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL)/$(NAME).def \
	    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" \
	    -rd out_file=$(FINAL)/$(NAME).gds -rd tech_file=$(FINAL)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/9_gds.log 2>&1'

# ---- Feed points and hand-off views ---------------------------------------------
# The feed points follow the TopMetal1 straps, which are fixed at the floorplan.
power-sources: floorplan
	@ODB=$(OUT)/4_pdn.odb $(OPENROAD) -log $(OUT)/logs/power_sources.log scripts/power_sources.tcl

# Each view is written from the final database in a session of its own, so
# that each timing model and SDC sees only its corner's Liberty. The timing
# and clock trunk reports are the ones that make timing-report and
# check-trunks wrote, taken only when they are newer than the database.
# The views carry the top module's name in either release.
VIEWS_DIR     ?= $(FINAL)/views
VIEWS_GDS     ?= $(FINAL)/$(NAME).gds
VIEWS_REPORTS ?= $(FINAL)
VIEWS_CORNERS  = slow typical fast
VIEWS_SESSION  = ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR)
VIEW_REPORTS   = $(foreach mode,$(MODES),$(foreach corner,slow fast,timing/timing_$(mode)_$(corner).txt)) \
                 $(NAME)_clock_trunks.txt
VIEW_FILES     = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pg.v \
                 $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef \
                   $(foreach mode,$(MODES),$(TOP)_$(mode)_$(corner).sdc)) \
                 $(addprefix reports/,$(notdir $(VIEW_REPORTS)))

.PHONY: power-sources views check-views
views: gds
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/reports
	@cd $(VIEWS_DIR) && rm -f $(VIEW_FILES)
	@$(VIEWS_SESSION) VIEWS_STEP=abstract $(OPENROAD) -log $(VIEWS_DIR)/logs/abstract.log flow/views.tcl
	@$(PYTHON) scripts/abstract_lef.py write $(VIEWS_DIR)/logs/$(TOP)_openroad.lef \
	  $(VIEWS_DIR)/logs/$(TOP)_pin_loads.txt $(VIEWS_DIR)/$(TOP).lef $(CELL_LEF) $(SRAM_LEFS)
	@$(VIEWS_SESSION) VIEWS_STEP=spef $(OPENROAD) -log $(VIEWS_DIR)/logs/spef.log flow/views.tcl
	@for corner in $(VIEWS_CORNERS); do \
	  for mode in $(MODES); do \
	    $(VIEWS_SESSION) VIEWS_STEP=sdc MODE=$$mode FLOW_CORNER=$$corner \
	      $(OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	  done; \
	  $(VIEWS_SESSION) VIEWS_STEP=model FLOW_CORNER=$$corner \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/model_$$corner.log flow/views.tcl || exit 1; \
	done
	@cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	@for report in $(addprefix $(VIEWS_REPORTS)/,$(VIEW_REPORTS)); do \
	  test $$report -nt $(FINAL_ODB) || { \
	    echo "views: $$report is missing or older than $(FINAL_ODB) (make timing-report check-trunks)"; exit 1; }; \
	  cp $$report $(VIEWS_DIR)/reports/; \
	done
	@$(MAKE) --no-print-directory check-views

# Every view must be present and load back into the tool that reads it at
# the chip: OpenROAD for the abstract, models, netlists, SPEF and SDC, and
# KLayout for the GDS.
check-views:
	@PYTHON=$(PYTHON) scripts/check_views.sh $(VIEWS_DIR) $(VIEW_FILES)

# Tables of the integration notes, from the final database of the run named
# in RUN. The clock arrivals take one session a corner, for its derate.
TABLES := doc/generated

.PHONY: integration-tables pin-map clock-ports
integration-tables: pin-map clock-ports

pin-map:
	@test -n "$(RUN)" || { echo "pin-map: name the run of $(FINAL_ODB), such as RUN=r27"; exit 1; }
	@mkdir -p $(TABLES) $(CHECKS)
	@ODB=$(FINAL_ODB) TABLES=$(TABLES) RUN=$(RUN) \
	  $(OPENROAD) -log $(CHECKS)/pin_map.log scripts/pin_map.tcl

clock-ports:
	@test -n "$(RUN)" || { echo "clock-ports: name the run of $(FINAL_ODB), such as RUN=r27"; exit 1; }
	@mkdir -p $(TABLES) $(CHECKS)/clock_slew
	@for corner in slow fast; do \
	  ODB=$(FINAL_ODB) FLOW_CORNER=$$corner SPEF=$(CHECKS)/clock_slew/$(NAME).spef \
	    TABLE=$(TABLES)/clocks_$$corner.rst RUN=$(RUN) \
	    $(OPENROAD) -log $(CHECKS)/clock_ports_$$corner.log scripts/clock_ports.tcl || exit 1; \
	done

# ---- The project's own checks on the final layout --------------------------------
FINAL_ODB := $(FINAL)/$(NAME).odb
CHECKS    := $(OUT)/checks
MODES     := func shift
CORNERS   := slow typical fast

.PHONY: check-outline check-scan check-reset-x check-clock-slew check-trunks check-topmetal2 timing-report

check-outline:
	@mkdir -p $(CHECKS)
	@START_ONLY=0 ODB=$(FINAL_ODB) $(OPENROAD) -log $(CHECKS)/check_outline.log scripts/check_outline.tcl

check-scan:
	@SIM_DIR=$(CHECKS)/scan_shift scripts/scan_shift.sh $(FINAL_ODB) $(OUT)/reports/scan_chains.txt

check-reset-x:
	@SIM_DIR=$(CHECKS)/reset_xcheck scripts/reset_xcheck.sh $(FINAL_ODB)

# One session a corner and mode, since the derate differs by corner.
check-clock-slew:
	@failed=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode FLOW_CORNER=$$corner ODB=$(FINAL_ODB) REPORT=$(CHECKS)/clock_slew/$${mode}_$${corner}.txt \
	    SPEF=$(CHECKS)/clock_slew/$(NAME).spef \
	    $(OPENROAD) -log $(CHECKS)/clock_slew_$${mode}_$${corner}.log scripts/check_clock_slew.tcl || failed=1; \
	done; done; \
	test $$failed -eq 0

check-trunks:
	@mkdir -p $(CHECKS)
	@ODB=$(FINAL_ODB) REPORT=$(FINAL)/$(NAME)_clock_trunks.txt \
	  $(OPENROAD) -log $(CHECKS)/check_trunks.log scripts/check_clock_trunks.tcl

check-topmetal2:
	@$(PYTHON) scripts/check_no_topmetal2.py $(FINAL)/$(NAME).gds $(TOP)

# The kit's antenna deck counts a diode or driver that only a higher metal
# joins, and the sign-off's antenna check sees no wire or gate inside an
# SRAM. A copy of the deck, written at run time, counts a diode only from
# the metal that joins it, and runs on the GDS with the SRAMs' own layout.
ANTENNA_DECKS  := $(KIT)/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT := s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/
ANTENNA_DIR     = $(abspath $(CHECKS)/antennas)

.PHONY: check-antennas check-antennas-case antenna-deck
antenna-deck:
	@mkdir -p $(ANTENNA_DIR)
	@sed -e '$(ANTENNA_STRICT)' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@test "$$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>')" -eq 4 || \
	  { echo "antenna-deck: the kit's antenna deck no longer takes the four changes"; exit 1; }

check-antennas: antenna-deck
	@klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(FINAL)/$(NAME).gds) -rd topcell=$(TOP) \
	  -rd report=$(ANTENNA_DIR)/$(NAME).lyrdb -rd threads=$(NUM_THREADS) > $(ANTENNA_DIR)/$(NAME).log 2>&1
	@$(PYTHON) scripts/check_antennas.py $(ANTENNA_DIR)/$(NAME).lyrdb $(ANTENNA_DIR)/$(NAME).log \
	  $(FINAL)/$(NAME).def $(SRAM_DIR)/lef > $(ANTENNA_DIR)/$(NAME).txt; status=$$?; \
	  cat $(ANTENNA_DIR)/$(NAME).txt; exit $$status

# The check must fail on the case's first gate alone.
check-antennas-case: antenna-deck
	@$(PYTHON) tests/cases/antenna_case.py $(ANTENNA_DIR)/antenna_case.gds
	@klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_DIR)/antenna_case.gds -rd topcell=antenna_case \
	  -rd report=$(ANTENNA_DIR)/antenna_case.lyrdb -rd threads=1 > $(ANTENNA_DIR)/antenna_case.log 2>&1
	@! $(PYTHON) scripts/check_antennas.py $(ANTENNA_DIR)/antenna_case.lyrdb $(ANTENNA_DIR)/antenna_case.log - - \
	  > $(ANTENNA_DIR)/antenna_case.txt
	@cat $(ANTENNA_DIR)/antenna_case.txt
	@grep -q "1 gates over the limit, 1 failing" $(ANTENNA_DIR)/antenna_case.txt && \
	  grep -q "ratio    250.0 against 200, gate at (0.25, 0.50)" $(ANTENNA_DIR)/antenna_case.txt

timing-report:
	@failed=0; \
	for mode in $(MODES); do for corner in slow fast; do \
	  MODE=$$mode FLOW_CORNER=$$corner ODB=$(FINAL_ODB) TIMING_DIR=$(FINAL)/timing \
	    SPEF=$(CHECKS)/clock_slew/$(NAME).spef \
	    $(OPENROAD) -log $(CHECKS)/timing_$${mode}_$${corner}.log scripts/timing_report.tcl || failed=1; \
	done; done; \
	test $$failed -eq 0

# ---- Sign-off ----------------------------------------------------------------
# Each release is built to GDS, and its sign-off, own checks and views then
# run in the background beside the next release's ECO: release 1.1, then
# release 1.2 on it, then release 1.3 on release 1.2, whose sign-off and
# own checks run side by side at the end. Every step runs, and any failure
# fails. Each release's sign-off and own checks are logged in its build
# folder and printed at the end.
OWN_CHECKS := check-outline check-scan check-reset-x check-clock-slew check-trunks check-topmetal2 check-antennas-case check-antennas timing-report

.PHONY: signoff own-checks

# The floorplan check, the own checks and the views of one release, with
# the floorplan check on FLOORPLAN_ODB.
FLOORPLAN_ODB ?= $(OUT)/5_1_global_place.odb
own-checks:
	@failed=0; \
	echo "==== check-floorplan $(NAME)"; \
	$(MAKE) --no-print-directory -o final check-floorplan ODB=$(FLOORPLAN_ODB) || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check $(NAME)"; \
	  $(MAKE) --no-print-directory -o final $$check || { failed=$$((failed + 1)); echo "own-checks: $$check failed"; }; \
	done; \
	echo "==== views $(NAME)"; \
	$(MAKE) --no-print-directory -o final -o gds views || { failed=$$((failed + 1)); echo "own-checks: views failed"; }; \
	echo "own-checks $(NAME): $$failed steps failed"; \
	test $$failed -eq 0

OWN_LOG = $(BUILD)/$(1)/logs/own_checks.log
SIGNOFF_LOG = $(BUILD)/$(1)/logs/signoff.log

signoff: gds
	@failed=0; \
	echo "==== release 1.1: sign-off, own checks and views in the background"; \
	{ $(SIGNOFF) > $(call SIGNOFF_LOG,$(NAME)) 2>&1; status=$$?; \
	  $(MAKE) --no-print-directory own-checks > $(call OWN_LOG,$(NAME)) 2>&1 && test $$status -eq 0; } & release11=$$!; \
	echo "==== release 1.2"; \
	$(MAKE) --no-print-directory eco1-gds || failed=$$((failed + 1)); \
	echo "==== release 1.2: sign-off, own checks and views in the background"; \
	{ $(ECO1_SIGNOFF) > $(call SIGNOFF_LOG,$(ECO1_NAME)) 2>&1; status=$$?; \
	  $(ECO1_MAKE) own-checks FLOORPLAN_ODB=$(ECO1_OUT)/final/$(ECO1_NAME).odb > $(call OWN_LOG,$(ECO1_NAME)) 2>&1 && \
	  test $$status -eq 0; } & release12=$$!; \
	echo "==== release 1.3"; \
	$(MAKE) --no-print-directory eco2-gds || failed=$$((failed + 1)); \
	echo "==== release 1.3: sign-off beside own checks and views"; \
	$(ECO2_SIGNOFF) > $(call SIGNOFF_LOG,$(ECO2_NAME)) 2>&1 & signoff13=$$!; \
	$(ECO2_MAKE) own-checks FLOORPLAN_ODB=$(ECO2_OUT)/final/$(ECO2_NAME).odb > $(call OWN_LOG,$(ECO2_NAME)) 2>&1 || failed=$$((failed + 1)); \
	wait $$signoff13 || failed=$$((failed + 1)); \
	wait $$release11 || failed=$$((failed + 1)); \
	wait $$release12 || failed=$$((failed + 1)); \
	for name in $(NAME) $(ECO1_NAME) $(ECO2_NAME); do \
	  echo "==== signoff run $$name"; cat $(BUILD)/$$name/logs/signoff.log; \
	  cat $(BUILD)/$$name/logs/own_checks.log; \
	done; \
	echo "==== load rate"; \
	$(MAKE) --no-print-directory load-rate || failed=$$((failed + 1)); \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# ---- Release 1.2: drop flag by functional ECO on release 1.1 ---------------------
# The patches of eco/eco1 apply to a copy of the frozen sources, in which
# the test cases are written again by the patched model. The patches of
# bench/ follow them: slices added to the bench after release 1.2. The copy is
# synthesized by the frozen script, and eco/eco1/eco.tcl turns release
# 1.1's final database into the ECO's. The later steps are the flow's own
# targets, run for the ECO's name with the stages before them held.
ECO1_NAME    := seeder-eco1
ECO1_OUT     := $(BUILD)/$(ECO1_NAME)
ECO1_SOURCE  := $(ECO1_OUT)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) bench/tb.patch bench/tb_cases.patch
ECO1_RTL      = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_MAKE     = $(MAKE) --no-print-directory NAME=$(ECO1_NAME) START_ODB=$(OUT)/4_pdn.odb -o final
ECO1_SIGNOFF := signoff run signoff/$(ECO1_NAME).toml

.PHONY: eco1-source eco1-synth eco1 eco1-gds eco1-signoff eco1-picture

eco1-source:
	@rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	@cp -r rtl model tb tests $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
	  patch --quiet --batch --forward -p1 -d $(ECO1_SOURCE) < $$patch || { echo "eco1-source: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO1_SOURCE) && python3 model/gen_cases.py --slots $(SLOTS) --out tests/cases > ../gen_cases.log \
	  || { echo "eco1-source: the patched model wrote no cases"; exit 1; }

eco1-synth: eco1-source
	@mkdir -p $(ECO1_OUT)/logs
	@$(STAMP) $(ECO1_OUT)/1_synth.stamp $(ECO1_OUT)/1_synth.v \
	  "$(call settings,TOP SLOTS ABC_PERIOD_PS ABC_DRIVER ABC_LOAD DONT_USE TIE_HIGH TIE_LOW STDCELL_DIR SRAM_DIR MACROS)" \
	  $(ECO1_RTL) flow/synth.tcl flow/abc.script -- \
	  env OUT=$(ECO1_OUT) RTL_FILES="$(ECO1_RTL)" yosys -q -l $(ECO1_OUT)/logs/1_synth.log -c flow/synth.tcl
	@cat $(ECO1_OUT)/1_synth.cells.txt

ECO1_SETTINGS := $(ECO_SETTINGS) FILL_CELLS

eco1: eco1-synth final
	@$(STAMP) $(ECO1_OUT)/eco1.stamp $(ECO1_OUT)/final/$(ECO1_NAME).odb \
	  "$(call settings,$(ECO1_SETTINGS))" \
	  $(FINAL_ODB) $(OUT)/reports/scan_chains.txt $(OUT)/1_synth.v $(ECO1_OUT)/1_synth.v eco/eco1/eco.tcl eco/eco1/cones.py eco/trunks.tcl \
	  $(LIBRARY) $(SDC) constraints/shift.sdc -- \
	  env BASE_ODB=$(FINAL_ODB) BASE_CHAINS=$(OUT)/reports/scan_chains.txt ECO_NETLIST=$(ECO1_OUT)/1_synth.v \
	  OUT=$(ECO1_OUT) NAME=$(ECO1_NAME) \
	  $(OPENROAD) -log $(ECO1_OUT)/logs/eco1.log eco/eco1/eco.tcl

eco1-gds: eco1
	@$(ECO1_MAKE) gds

# The ECO's layout with the added cells marked.
eco1-picture:
	@mkdir -p $(ECO1_OUT)/images
	@$(PYTHON) eco/eco1/picture.py $(ECO1_OUT)/final/$(ECO1_NAME).gds $(ECO1_OUT)/final/$(ECO1_NAME).def \
	  $(ECO1_OUT)/reports/eco1_changes.txt $(ECO1_OUT)/images/eco1_marked.png

# The ECO's sign-off, the project's own checks on its database and its
# hand-off views. Every step runs, and any failure fails.
eco1-signoff: eco1-gds
	@failed=0; \
	echo "==== signoff run $(ECO1_NAME)"; \
	$(ECO1_SIGNOFF) || failed=$$((failed + 1)); \
	$(ECO1_MAKE) own-checks FLOORPLAN_ODB=$(ECO1_OUT)/final/$(ECO1_NAME).odb || failed=$$((failed + 1)); \
	echo "eco1-signoff: $$failed steps failed"; \
	test $$failed -eq 0

# The finder's load rate on the bench's rate slices, on release 1.2's RTL
# and bench but apart from its runs (signoff/seeder-rate.toml), and on
# copies of that RTL at the other slot counts that the specification
# allows (signoff/seeder-rate4.toml and seeder-rate5.toml). The rate slices
# have no hit over their slots at any of them, so the copies keep the cases
# of 3 slots. Each misses its target and stands in the pending list.
RATE_SLOTS := 4 5

.PHONY: load-rate rate-sources
rate-sources: eco1-source
	@for slots in $(RATE_SLOTS); do \
	  source=$(BUILD)/seeder-rate$$slots/source; \
	  rm -rf $$source && mkdir -p $$source && cp -r $(ECO1_SOURCE)/. $$source/; \
	  sed -i "s/^    parameter SLOTS = 3$$/    parameter SLOTS = $$slots/" $$source/rtl/seeder.v; \
	  grep -q "^    parameter SLOTS = $$slots$$" $$source/rtl/seeder.v \
	    || { echo "rate-sources: SLOTS of $$source/rtl/seeder.v not set to $$slots"; exit 1; }; \
	done

load-rate: rate-sources
	@mkdir -p $(ECO1_OUT)/checks
	@failed=0; \
	signoff run signoff/seeder-rate.toml --only design,bench --out $(ECO1_OUT)/checks/load_rate || failed=$$((failed + 1)); \
	for slots in $(RATE_SLOTS); do \
	  signoff run signoff/seeder-rate$$slots.toml --only design,bench --out $(ECO1_OUT)/checks/load_rate$$slots || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# ---- Release 1.3: power and area recovery by ECO on release 1.2 -------------------
# eco/eco2 turns release 1.2's final database into release 1.3's in steps,
# each with a database of its own: ties shared, data buffers removed and
# cells downsized. Steps 2 and 3 are made in the functional mode and then
# judged again in fresh sessions of each mode, where misses are undone, and
# each step's result is timed at every corner in both modes before the
# next. The route step routes the changed nets and ends with fill and
# extraction. After it, the changes on paths and nets that miss a target
# with the extracted wires are put back and their nets routed again, in
# three rounds, since each route made new misses (run r44). A setup miss
# that the rounds leave with no change on its path gets larger cells of
# its own function in place, and their nets are routed once more (run
# r44's third round left one such path at +0.060 ns). The later
# steps are the flow's own targets, run for the ECO's name. The scan chains
# are release 1.2's, since no flop moves between chains.
ECO2_NAME    := seeder-eco2
ECO2_OUT     := $(BUILD)/$(ECO2_NAME)
ECO2_BASE    := $(ECO1_OUT)/final/$(ECO1_NAME)
ECO2_MAKE     = $(MAKE) --no-print-directory NAME=$(ECO2_NAME) START_ODB=$(OUT)/4_pdn.odb -o final
ECO2_SIGNOFF := signoff run signoff/$(ECO2_NAME).toml
ECO2_LIB     := eco/eco2/eco2_lib.tcl $(LIBRARY)
ECO2_ENV      = env OUT=$(ECO2_OUT) NAME=$(ECO2_NAME) BASE_ODB=$(ECO2_BASE).odb BASE_SPEF=$(ECO2_BASE).spef \
                TIE_DISTANCE=$(TIE_DISTANCE)
ECO2_TIMING   = for mode in $(MODES); do \
                  $(ECO2_ENV) STEP=$(1) MODE=$$mode \
                    $(OPENROAD) -log $(ECO2_OUT)/logs/$(1)_$$mode.log eco/eco2/timing.tcl || exit 1; \
                done
# Loads of one constant within this distance share a tie cell.
TIE_DISTANCE := 40

.PHONY: eco2-census eco2-census-after eco2-tree-census eco2-tree-census-after eco2 eco2-gds eco2-signoff eco2-picture

# Cells and power of release 1.2 by role, group and unit, with the power
# table of release 1.2's sign-off (make eco1-signoff).
eco2-census:
	@mkdir -p $(ECO2_OUT)/logs $(ECO2_OUT)/reports
	@test -f $(BUILD)/signoff/$(ECO1_NAME)/power/instances.tsv || \
	  { echo "eco2-census: release 1.2's sign-off has not written its power table"; exit 1; }
	@$(ECO2_ENV) POWER_TABLE=$(BUILD)/signoff/$(ECO1_NAME)/power/instances.tsv \
	  CENSUS=$(ECO2_OUT)/reports/eco2_census.txt \
	  $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_census.log eco/eco2/census.tcl

# The same census of release 1.3's final database, with the power table of
# its own sign-off (make eco2-signoff), to compare role by role.
eco2-census-after:
	@test -f $(BUILD)/signoff/$(ECO2_NAME)/power/instances.tsv || \
	  { echo "eco2-census-after: release 1.3's sign-off has not written its power table"; exit 1; }
	@$(ECO2_ENV) BASE_ODB=$(ECO2_OUT)/final/$(ECO2_NAME).odb \
	  POWER_TABLE=$(BUILD)/signoff/$(ECO2_NAME)/power/instances.tsv \
	  CENSUS=$(ECO2_OUT)/reports/eco2_census_after.txt \
	  $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_census_after.log eco/eco2/census.tcl

# Clock-tree cells of release 1.2 by level, cell by cell with loads,
# delays and slews, the insertion delays, and the power that a smaller
# master on the leaf and sram cells could save, with release 1.2's
# sign-off power table.
eco2-tree-census:
	@mkdir -p $(ECO2_OUT)/logs $(ECO2_OUT)/reports
	@test -f $(BUILD)/signoff/$(ECO1_NAME)/power/instances.tsv || \
	  { echo "eco2-tree-census: release 1.2's sign-off has not written its power table"; exit 1; }
	@$(ECO2_ENV) POWER_TABLE=$(BUILD)/signoff/$(ECO1_NAME)/power/instances.tsv \
	  CENSUS=$(ECO2_OUT)/reports/eco2_tree_census.txt \
	  $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_tree_census.log eco/eco2/tree_census.tcl

# The same of release 1.3's final database and its extraction, with the
# power table of its own sign-off.
eco2-tree-census-after:
	@mkdir -p $(ECO2_OUT)/logs $(ECO2_OUT)/reports
	@test -f $(BUILD)/signoff/$(ECO2_NAME)/power/instances.tsv || \
	  { echo "eco2-tree-census-after: release 1.3's sign-off has not written its power table"; exit 1; }
	@$(ECO2_ENV) BASE_ODB=$(ECO2_OUT)/final/$(ECO2_NAME).odb BASE_SPEF=$(ECO2_OUT)/final/$(ECO2_NAME).spef \
	  POWER_TABLE=$(BUILD)/signoff/$(ECO2_NAME)/power/instances.tsv \
	  CENSUS=$(ECO2_OUT)/reports/eco2_tree_census_after.txt \
	  $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_tree_census_after.log eco/eco2/tree_census.tcl

eco2: eco1-gds
	@mkdir -p $(ECO2_OUT)/logs $(ECO2_OUT)/reports
	@cp $(ECO1_OUT)/reports/scan_chains.txt $(ECO2_OUT)/reports/scan_chains.txt
	@$(STAMP) $(ECO2_OUT)/eco2_1_ties.stamp $(ECO2_OUT)/eco2_1_ties.odb \
	  "$(call settings,TIE_DISTANCE)" \
	  $(ECO2_BASE).odb $(ECO2_BASE).spef eco/eco2/ties.tcl eco/eco2/timing.tcl $(ECO2_LIB) $(SDC) constraints/shift.sdc -- \
	  sh -c '$(ECO2_ENV) $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_1_ties.log eco/eco2/ties.tcl && \
	    $(call ECO2_TIMING,eco2_1_ties)'
	@$(STAMP) $(ECO2_OUT)/eco2_1_tree.stamp $(ECO2_OUT)/eco2_1_tree.odb "" \
	  $(ECO2_OUT)/eco2_1_ties.odb eco/eco2/tree.tcl eco/eco2/tree_lib.tcl eco/eco2/tree_wires.tcl eco/eco2/timing.tcl $(ECO2_LIB) $(SDC) constraints/shift.sdc -- \
	  sh -c '$(ECO2_ENV) MODE=func $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_1_tree_step_func.log eco/eco2/tree.tcl && \
	    $(ECO2_ENV) MODE=shift $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_1_tree_step_shift.log eco/eco2/tree.tcl && \
	    $(call ECO2_TIMING,eco2_1_tree)'
	@$(STAMP) $(ECO2_OUT)/eco2_2_buffers.stamp $(ECO2_OUT)/eco2_2_buffers.odb "" \
	  $(ECO2_OUT)/eco2_1_tree.odb eco/eco2/buffers.tcl eco/eco2/check.tcl eco/eco2/timing.tcl $(ECO2_LIB) $(SDC) constraints/shift.sdc -- \
	  sh -c '$(ECO2_ENV) $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_2_buffers_func.log eco/eco2/buffers.tcl && \
	    $(ECO2_ENV) STEP=eco2_2_buffers PREVIOUS=eco2_1_tree MODE=func $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_2_buffers_check_func.log eco/eco2/check.tcl && \
	    $(ECO2_ENV) STEP=eco2_2_buffers PREVIOUS=eco2_1_tree MODE=shift $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_2_buffers_check_shift.log eco/eco2/check.tcl && \
	    $(call ECO2_TIMING,eco2_2_buffers)'
	@$(STAMP) $(ECO2_OUT)/eco2_3_sizing.stamp $(ECO2_OUT)/eco2_3_sizing.odb "" \
	  $(ECO2_OUT)/eco2_2_buffers.odb eco/eco2/sizing.tcl eco/eco2/check.tcl eco/eco2/timing.tcl $(ECO2_LIB) $(SDC) constraints/shift.sdc -- \
	  sh -c '$(ECO2_ENV) $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_3_sizing_func.log eco/eco2/sizing.tcl && \
	    $(ECO2_ENV) STEP=eco2_3_sizing PREVIOUS=eco2_2_buffers MODE=func $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_3_sizing_check_func.log eco/eco2/check.tcl && \
	    $(ECO2_ENV) STEP=eco2_3_sizing PREVIOUS=eco2_2_buffers MODE=shift $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_3_sizing_check_shift.log eco/eco2/check.tcl && \
	    $(call ECO2_TIMING,eco2_3_sizing)'
	@$(STAMP) $(ECO2_OUT)/eco2_4_route.stamp $(ECO2_OUT)/final/$(ECO2_NAME).odb \
	  "$(call settings,$(ECO1_SETTINGS))" \
	  $(ECO2_OUT)/eco2_3_sizing.odb eco/eco2/route.tcl eco/trunks.tcl $(ECO2_LIB) -- \
	  $(ECO2_ENV) $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_4_route.log eco/eco2/route.tcl
	@$(STAMP) $(ECO2_OUT)/eco2_5_undo.stamp $(ECO2_OUT)/eco2_5_undo.odb \
	  "$(call settings,$(ECO1_SETTINGS))" \
	  $(ECO2_OUT)/eco2_4_route.odb $(ECO2_OUT)/eco2_4_route.spef eco/eco2/undo.tcl eco/eco2/fix.tcl eco/eco2/fix_shift.tcl eco/eco2/route.tcl eco/trunks.tcl $(ECO2_LIB) $(SDC) -- \
	  sh -c 'for round in 1 2 3; do \
	    $(ECO2_ENV) UNDO_ROUND=$$round MODE=shift $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_5_undo_$${round}_shift.log eco/eco2/undo.tcl && \
	    $(ECO2_ENV) UNDO_ROUND=$$round MODE=func $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_5_undo_$$round.log eco/eco2/undo.tcl && \
	    $(ECO2_ENV) ROUTE_FROM=eco2_5_undo $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_5_route_$$round.log eco/eco2/route.tcl || exit 1; \
	  done && \
	  $(ECO2_ENV) $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_5_fix.log eco/eco2/fix.tcl && \
	  $(ECO2_ENV) $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_5_fix_shift.log eco/eco2/fix_shift.tcl && \
	  if grep -q "^lappend" $(ECO2_OUT)/reports/eco2_fix.tcl; then \
	    $(ECO2_ENV) ROUTE_FROM=eco2_5_undo $(OPENROAD) -log $(ECO2_OUT)/logs/eco2_5_route_fix.log eco/eco2/route.tcl; \
	  else echo "eco2: no cell sized up, the route of round 3 stays"; fi'

eco2-gds: eco2
	@$(ECO2_MAKE) gds

# The ECO's layout with the removed and resized cells marked.
eco2-picture:
	@mkdir -p $(ECO2_OUT)/images
	@$(PYTHON) eco/eco2/picture.py $(ECO2_OUT)/final/$(ECO2_NAME).gds $(ECO1_OUT)/final/$(ECO1_NAME).def \
	  $(ECO2_OUT)/final/$(ECO2_NAME).def $(ECO2_OUT)/reports/eco2_changes.txt $(ECO2_OUT)/reports/eco2_tree.tcl \
	  $(ECO2_OUT)/images/eco2_marked.png

# The ECO's sign-off, the project's own checks on its database and its
# hand-off views. Every step runs, and any failure fails.
eco2-signoff: eco2-gds
	@failed=0; \
	echo "==== signoff run $(ECO2_NAME)"; \
	$(ECO2_SIGNOFF) || failed=$$((failed + 1)); \
	$(ECO2_MAKE) own-checks FLOORPLAN_ODB=$(ECO2_OUT)/final/$(ECO2_NAME).odb || failed=$$((failed + 1)); \
	echo "eco2-signoff: $$failed steps failed"; \
	test $$failed -eq 0

# ---- Continuous integration --------------------------------------------------
# Through global placement, then the flow's own checks in each mode.
CI_MODES ?= func shift
ci-flow: global-place
	@ODB=$(OUT)/5_1_global_place.odb START_ODB=$(OUT)/4_pdn.odb \
	  $(OPENROAD) -log $(OUT)/logs/ci_floorplan.log scripts/check_floorplan.tcl
	@for mode in $(CI_MODES); do \
	  MODE=$$mode STAGE_ODB=$(OUT)/5_1_global_place.odb \
	    $(OPENROAD) -log $(OUT)/logs/ci_$$(basename $$mode).log flow/ci_checks.tcl || exit 1; \
	  if grep -E 'STA-0[0-9]{3}.*not found' $(OUT)/logs/ci_$$(basename $$mode).log; then \
	    echo "ci-flow: a constraint in mode $$mode matches nothing"; exit 1; \
	  fi; \
	done
	@echo "ci-flow: passed"

# ---- Floorplan and scan targets ------------------------------------------------
ODB       ?= $(OUT)/5_3_detail_place.odb
START_ODB ?= $(OUT)/4_pdn.odb
check-floorplan:
	@ODB=$(ODB) START_ODB=$(START_ODB) $(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# ---- Landing checks ----------------------------------------------------------
# Each step runs even when an earlier one fails, so one landing shows every
# miss. The bench steps and the flow steps share no file, so they run in
# two lanes side by side, and each step's output is printed when both
# lanes have ended.
CI_OUT   := $(BUILD)/ci
CI_LANES := "ci-bench ci-mutants ci-rate" "ci-flow ci-early"
CI_STEPS := ci-bench ci-mutants ci-rate ci-flow ci-early
SIGNOFF  := signoff run signoff/$(NAME).toml

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_OUT)/steps && mkdir -p $(CI_OUT)/steps
	@for lane in $(CI_LANES); do \
	  ( for step in $$lane; do \
	      start=$$(date +%s); \
	      $(MAKE) --no-print-directory $$step > $(CI_OUT)/steps/$$step.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - start ))" > $(CI_OUT)/steps/$$step.result; \
	    done ) & \
	done; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  cat $(CI_OUT)/steps/$$step.log; \
	  if [ -f $(CI_OUT)/steps/$$step.result ]; then read code seconds < $(CI_OUT)/steps/$$step.result; \
	  else code=1; seconds=0; fi; \
	  echo "ci: $$step took $$seconds s"; \
	  if [ "$$code" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.1's RTL and tests are frozen, so the bench, coverage and
# mutants run on release 1.2's patched copy, and the rate slices beside
# them.
ci-bench: eco1-source
	@mkdir -p $(CI_OUT)
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage --out $(CI_OUT)/bench

ci-mutants: eco1-source
	@mkdir -p $(CI_OUT)
	$(ECO1_SIGNOFF) --only mutants --out $(CI_OUT)/mutants

ci-rate: rate-sources
	@mkdir -p $(CI_OUT)
	@failed=0; \
	signoff run signoff/seeder-rate.toml --only design,bench --out $(CI_OUT)/rate || failed=$$((failed + 1)); \
	for slots in $(RATE_SLOTS); do \
	  signoff run signoff/seeder-rate$$slots.toml --only design,bench --out $(CI_OUT)/rate$$slots || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

ci-early: global-place
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) --early $(OUT)/5_1_global_place.odb --out $(CI_OUT)/early
