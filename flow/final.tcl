# ============================================================================
# final.tcl  Fill, final database, DEF and routed timing
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage $::env(ROUTED)

# Fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $out/final
write_db $out/final/$::env(NAME).odb
write_def $out/final/$::env(NAME).def
write_verilog $out/final/$::env(NAME).v

# ---- Routed timing -----------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
# The timer sees extracted parasitics only once they are read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final/$::env(NAME).spef
read_corner_spef $out/final/$::env(NAME).spef $::env(FLOW_CORNER)
report_stage 8_final extracted
report_units 8_final
save_picture 8_final
