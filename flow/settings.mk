# ============================================================================
# settings.mk  Flow settings of the seeder, by stage
# ============================================================================

# ---- Kit ---------------------------------------------------------------------
KIT           := $(PDK_ROOT)/ihp-sg13g2
STDCELL_DIR   := $(KIT)/libs.ref/sg13g2_stdcell
SRAM_DIR      := $(KIT)/libs.ref/sg13g2_sram
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      := $(STDCELL_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
MACROS        := RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x16_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist
FLOW_CORNER   ?= slow
# Liberty of the timing stages and own checks: the kit flow's copy of the
# cell views, which sign-off reads too. Synthesis maps with the kit's own.
CELL_LIB_DIR  := $(PLATFORM_DIR)/lib
# Wire capacitance at the slow and fast corners against the typical
# extraction, as sign-off reads it.
WIRE_CAP_SLOW := 1.12
WIRE_CAP_FAST := 0.88
# Typical capacitance in pF/um of the upper layers, fitted to the extraction
# of run r27's routing by scripts/fit_wire_cap.py. The kit flow gives Metal5
# 0.0857 fF/um and TopMetal1 nothing.
WIRE_CAP_LAYERS := Metal5 1.695E-04 TopMetal1 1.362E-04

# ---- Synthesis ---------------------------------------------------------------
ABC_PERIOD_PS := 7300
ABC_DRIVER    := sg13g2_buf_4
ABC_LOAD      := 6.0
# Clock gates stay as instantiated. Scan flops come only from scan_replace.
DONT_USE      := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
TIE_HIGH      := sg13g2_tiehi L_HI
TIE_LOW       := sg13g2_tielo L_LO

# ---- Floorplan ---------------------------------------------------------------
# The outline was fixed at RTL freeze as the die that the flow had sized
# from the synthesized area at CORE_UTILIZATION.
DIE_SIZE          ?= 2340 1170
CORE_UTILIZATION  := 52
DIE_MARGIN        := 10
DIE_ROUNDING      := 10
MACRO_HALO        := 20
MACRO_GAP         := 40
# Longest path from an SRAM output pin to its read register: the halo,
# four rows of registers and one register's width along the pin edge.
READ_DISTANCE     := 60
LINK_EAST_BAND    := 200
LINK_MIDDLE_GAP   := 60
PASS_DEPTH        := 100
PASS_HEIGHT       := 240
PIN_HOR_LAYER     := Metal3
PIN_VER_LAYER     := Metal2

# ---- Power grid --------------------------------------------------------------
RAIL_WIDTH        := 0.44
STRAP_TM1_WIDTH   := 4.0
STRAP_TM1_PITCH   := 75.6
MACRO_M5_WIDTH    := 2.0
MACRO_M5_PITCH    := 36.0

# ---- Placement ---------------------------------------------------------------
PLACE_DENSITY     := 0.60
SCAN_COLUMN       := 150
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := TopMetal1
PORT_BUFFER       := sg13g2_buf_4
TIE_SEPARATION    := 5
SLEW_MARGIN       := 10
CAP_MARGIN        := 10

# ---- Clock trees -------------------------------------------------------------
CTS_ROOT_BUFFER      := sg13g2_buf_16
CTS_BUFFERS          := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE     := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUFFER_DISTANCE  := 250
TRUNK_WIDTH          := 0.40
TRUNK_SPACING        := 0.42
CLOCK_LAYERS         := Metal4-Metal5

# ---- Repair after the tree ---------------------------------------------------
SETUP_MARGIN      := 0.0
HOLD_MARGIN       := 0.05
# Setup margin of the repair on global-route parasitics, for the detours
# that the detailed router adds to the nets across the link column.
ROUTE_SETUP_MARGIN := 0.1
# Slew margin of the same repair, in percent: routed and extracted, the
# long data nets read up to 1.33 times their global-route slew (run r32).
ROUTE_SLEW_MARGIN := 30
# Hold margin of the shift-mode repair, which works on placement estimates:
# routing took 0.077 ns from a shift-mode removal check in run r29, and the
# shift paths have over 30 ns of setup slack to give.
SHIFT_HOLD_MARGIN := 0.15
# Setup margin of the routed ECO, which estimates the nets that it changes
# from placement: in run r37 it reached +0.010 ns on that estimate and the
# routed result read -0.055 ns.
ECO_SETUP_MARGIN  := 0.1

# ---- Routing -----------------------------------------------------------------
ADJUST_METAL2     := 0.65
ADJUST_METAL3     := 0.4
ADJUST_UPPER      := 0.10
ANTENNA_DIODE     := sg13g2_antennanp
ANTENNA_MARGIN    := 30
ANTENNA_ROUNDS    := 3
ROUTE_CONGESTION_ITERATIONS := 20
ROUTE_ITERATIONS  := 64
RCX_RULES         := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# ---- Fill and GDS ------------------------------------------------------------
FILL_CELLS        := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
CELL_GDS          := $(STDCELL_DIR)/gds/sg13g2_stdcell.gds
LAYOUT_TECH       := $(PLATFORM_DIR)/sg13g2.lyt
