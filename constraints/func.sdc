# CLOCKS
create_clock -name clk -period 8.316 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Held low in functional use, so the scan multiplexers are not timed here.
set_case_analysis 0 [get_ports scan_en]
# Held low in functional use, so the resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Hit and track links and the BIST request, west edge
set link_inputs [get_ports {hit_data hit_valid trk_data trk_valid mbist_en}]
set_input_delay {*}$core_clock -max 3.3 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set link_outputs [get_ports {hit_ready trk_ready}]
set_output_delay {*}$core_clock -max 3.3 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# Results and BIST status, east and west edges
set_input_delay {*}$core_clock -max 3.0 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_data res_valid mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max 3.0 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# Pass-through bus, north to south
set bus_inputs [get_ports {pt_in_data pt_in_valid}]
set_input_delay {*}$core_clock -max 4.2 $bus_inputs
set_input_delay {*}$core_clock -min 0.0 $bus_inputs
set bus_outputs [get_ports {pt_out_data pt_out_valid}]
set_output_delay {*}$core_clock -max 4.2 $bus_outputs
set_output_delay {*}$core_clock -min 0.0 $bus_outputs

# Ring, west edge, at 40% of its period
set ring_inputs [get_ports {ring_in_data ring_in_valid}]
set_input_delay {*}$ring_clock -max 40.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data ring_out_valid}]
set_output_delay {*}$ring_clock -max 40.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan chains, idle here, at 40% of the period of their clock as in shift
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 3.3 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 3.3 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 40.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 40.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# CLOCK DOMAIN CROSSINGS
set core_period 8.316
# The ring command is held while its request passes a two-stage synchronizer into clk, so
# command and request are bounded to one core period instead of timed against an unrelated edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer stands in for hold between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the held answer enter ring_clk the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizer stands in for hold between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_n ring_rst_n}]
# Both resets are asserted at any time and released through two-stage synchronizers, so their
# ports are bounded to one core period instead of timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Release is timed at the synchronizers, so the ports need no hold or removal check.
set_false_path -hold -from $reset_inputs
