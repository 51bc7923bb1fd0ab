# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 4_pdn
read_constraints

# ---- Pins against the placed logic -------------------------------------------------
# A first pass without pins places the logic, the pins then move to the
# nearest slots of their edge band, and the second pass places it all.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_block_pins

# ---- SRAM read registers ---------------------------------------------------------------
# Every read is captured at the macro's pins, since the macro's clock to
# output leaves no time for wire. The registers stay fixed while the rest
# is placed around them, and the legalizer takes them from there.
set read_cells [place_read_cells $::env(MACRO_HALO)]

# ---- Scan chains -----------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_chains.tcl

# ---- Placement -----------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -timing_driven
foreach cell $read_cells { $cell setPlacementStatus PLACED }

# New buffers join the supply nets by the rules stored with the grid.
global_connect

report_stage 5_1_global_place
save_stage 5_1_global_place
save_picture 5_1_global_place
