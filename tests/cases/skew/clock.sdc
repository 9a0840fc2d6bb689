create_clock -name clk -period 10.0 [get_ports clk]
set_input_transition 0.1 [get_ports clk]
