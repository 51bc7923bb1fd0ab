# ============================================================================
# electrical.sdc  Port drivers, loads and design limits
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_max_transition 0.9 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]
set_max_fanout     8   [current_design]
