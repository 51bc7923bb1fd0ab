# ============================================================================
# shift.sdc  Scan shift mode constraints of the seeder
# ============================================================================

set constraints_dir [file dirname [info script]]

# ---- Clocks ----------------------------------------------------------------------
# The tester drives all three clocks at 20 MHz in phase, so they are timed
# together in this mode.
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name link_clk -period 50.0 [get_ports link_clk]
create_clock -name sc_clk   -period 50.0 [get_ports sc_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.19 [get_clocks link_clk]
set_clock_uncertainty -setup 0.50 [get_clocks sc_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk link_clk sc_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Mode ------------------------------------------------------------------------
# Scan enable is high while shifting, so the chains are the timed paths.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in test: resets bypass their synchronizers and clock gates pass the clock.
set_case_analysis 1 [get_ports test_mode]

# ---- Drivers, loads, derates -----------------------------------------------------
source $constraints_dir/electrical.sdc
source $constraints_dir/derate.tcl
source /opt/signoff/sdc.tcl

# ---- clk: hit and seed ports, chains 0 to 7, core reset, test controls -----------
set core [at_mean_arrival clk]
set core_inputs  [get_ports {hit_valid hit_data[*] seed_ready rst_n scan_en test_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {hit_ready seed_valid seed_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# ---- link_clk: pass-through, chain 8, link reset -------------------------------
set link [at_mean_arrival link_clk]
set_input_delay  {*}$link -max 10.0 [get_ports {raw_in_valid raw_in_data[*] link_rst_n scan_in[8]}]
set_input_delay  {*}$link -min 0.0  [get_ports {raw_in_valid raw_in_data[*] link_rst_n scan_in[8]}]
set_output_delay {*}$link -max 10.0 [get_ports {raw_out_valid raw_out_data[*] scan_out[8]}]
set_output_delay {*}$link -min 0.0  [get_ports {raw_out_valid raw_out_data[*] scan_out[8]}]

# ---- sc_clk: register port, chain 9, slow-control reset --------------------------
set slow_control [at_mean_arrival sc_clk]
set_input_delay  {*}$slow_control -max 10.0 [get_ports {sc_req sc_write sc_addr[*] sc_wdata[*] sc_rst_n scan_in[9]}]
set_input_delay  {*}$slow_control -min 0.0  [get_ports {sc_req sc_write sc_addr[*] sc_wdata[*] sc_rst_n scan_in[9]}]
set_output_delay {*}$slow_control -max 10.0 [get_ports {sc_ack sc_rdata[*] scan_out[9]}]
set_output_delay {*}$slow_control -min 0.0  [get_ports {sc_ack sc_rdata[*] scan_out[9]}]

# ---- Crossings -------------------------------------------------------------------
# No chain mixes clocks, and with scan_en high no flop takes its functional
# input, so the paths between clk and sc_clk of the register port carry no
# shift data. They are bounded to one test period without a hold check.
set_max_delay 50.0 -ignore_clock_latency -from [all_registers -clock sc_clk -clock_pins] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock sc_clk -clock_pins] -to [get_clocks clk]
set_max_delay 50.0 -ignore_clock_latency -from [all_registers -clock clk -clock_pins] -to [get_clocks sc_clk]
set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks sc_clk]
