# ============================================================================
# func.sdc  Functional mode constraints of the seeder
# ============================================================================

set constraints_dir [file dirname [info script]]

# ---- Clocks ----------------------------------------------------------------------
create_clock -name clk      -period 7.300  [get_ports clk]
create_clock -name link_clk -period 6.237  [get_ports link_clk]
create_clock -name sc_clk   -period 24.950 [get_ports sc_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.19 [get_clocks link_clk]
set_clock_uncertainty -setup 0.50 [get_clocks sc_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk link_clk sc_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Mode ------------------------------------------------------------------------
# The layout flow leaves scan_en free, so that repair buffers its net and
# fixes hold on the shift paths too. Sign-off holds it here.
if {![info exists ::flow_scan_enable_free]} {
  # Scan enable is low in operation, so only functional paths are timed here.
  set_case_analysis 0 [get_ports scan_en]
}
# Test mode is low in operation: resets pass their synchronizers and clock gates obey their enables.
set_case_analysis 0 [get_ports test_mode]

# ---- Drivers, loads, derates -----------------------------------------------------
source $constraints_dir/electrical.sdc
source $constraints_dir/derate.tcl
source /opt/signoff/sdc.tcl

# ---- clk: hit input, seed output, chains 0 to 7 ---------------------------------
set core [at_mean_arrival clk]
set_input_delay  {*}$core -max 3.3 [get_ports {hit_valid hit_data[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 3.3 [get_ports hit_ready]
set_output_delay {*}$core -min 0.0 [get_ports hit_ready]

set_input_delay  {*}$core -max 4.0 [get_ports seed_ready]
set_input_delay  {*}$core -min 0.0 [get_ports seed_ready]
set_output_delay {*}$core -max 4.0 [get_ports {seed_valid seed_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {seed_valid seed_data[*]}]

set_input_delay  {*}$core -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ---- link_clk: pass-through, chain 8 ---------------------------------------------
set link [at_mean_arrival link_clk]
set_input_delay  {*}$link -max 2.5 [get_ports {raw_in_valid raw_in_data[*] scan_in[8]}]
set_input_delay  {*}$link -min 0.0 [get_ports {raw_in_valid raw_in_data[*] scan_in[8]}]
set_output_delay {*}$link -max 2.5 [get_ports {raw_out_valid raw_out_data[*] scan_out[8]}]
set_output_delay {*}$link -min 0.0 [get_ports {raw_out_valid raw_out_data[*] scan_out[8]}]

# ---- sc_clk: register port, chain 9 ----------------------------------------------
set slow_control [at_mean_arrival sc_clk]
set_input_delay  {*}$slow_control -max 12.5 [get_ports {sc_req sc_write sc_addr[*] sc_wdata[*] sc_rst_n scan_in[9]}]
set_input_delay  {*}$slow_control -min 0.0  [get_ports {sc_req sc_write sc_addr[*] sc_wdata[*] sc_rst_n scan_in[9]}]
set_output_delay {*}$slow_control -max 12.5 [get_ports {sc_ack sc_rdata[*] scan_out[9]}]
set_output_delay {*}$slow_control -min 0.0  [get_ports {sc_ack sc_rdata[*] scan_out[9]}]

# ---- Crossings: register port ----------------------------------------------------
# The sc_clk side holds write, address and data in registers and raises a
# request that reaches clk through a two-flop synchronizer, and the clk side
# takes the other domain's synchronized reset through another. The held
# values are stable before the synchronized request uses them, so every path
# from an sc_clk register into clk is bounded to one clk period, without a
# hold check.
set_max_delay 7.3 -ignore_clock_latency -from [all_registers -clock sc_clk -clock_pins] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock sc_clk -clock_pins] -to [get_clocks clk]

# The acknowledge and the core's synchronized reset return through two-flop
# synchronizers, and the read data stays in clk registers until sc_clk
# captures it on the synchronized acknowledge. Bounded to one clk period,
# without a hold check.
set_max_delay 7.3 -ignore_clock_latency -from [all_registers -clock clk -clock_pins] -to [get_clocks sc_clk]
set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks sc_clk]

# ---- Crossings: resets -----------------------------------------------------------
# rst_n and link_rst_n are asynchronous and reach only the clears of their
# reset synchronizers, whose release is resynchronized. Bounded to their
# clock period, without a removal check. sc_rst_n keeps its port budget
# against sc_clk, as the specification's limits set one for it.
set_max_delay 7.3 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6.237 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
