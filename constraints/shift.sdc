# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Held high through scan test, so the resets come straight from their ports. scan_en stays free,
# so the shift paths and the capture cycles are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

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
# Every port takes 40% of the shift period, so capture cycles at the shift clock are timed too.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Ports of clk, with scan chains 0 to 6 and the scan enable
set core_inputs [get_ports {hit_data hit_valid trk_data trk_valid res_ready pt_in_data pt_in_valid mbist_en scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {hit_ready trk_ready res_data res_valid pt_out_data pt_out_valid mbist_done mbist_fail
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports of ring_clk, with scan chain 7
set ring_inputs [get_ports {ring_in_data ring_in_valid scan_in[7]}]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data ring_out_valid scan_out[7]}]
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# CLOCK DOMAIN CROSSINGS
set core_period 40.0
# The ring command is held while its request passes a two-stage synchronizer into clk, so
# command and request are bounded to one core period instead of timed against an unrelated edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer stands in for hold between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the held answer enter ring_clk the same way. The bound also covers scan_en,
# which is timed against clk, on its way to the scan enables of chain 7.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizer stands in for hold between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_n ring_rst_n}]
# With test_mode high both resets reach every register directly, and they are held still while
# the chains shift, so their ports are bounded to one core period instead of timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Removal and hold are covered by holding the resets still around the shift clocks.
set_false_path -hold -from $reset_inputs
