# Kithairon-FME scan capture, a project check of hold only

# clk at the shift rate. The APB flops run on it through the clock mux, so
# paths between the two domains are timed as one clock here.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Capture holds test_mode high and scan_en low, which selects clk at the APB
# clock mux and passes both resets straight to the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
set on_clk [at_mean_arrival clk]

# every port, timed by the tester at 10 ns
set_input_delay {*}$on_clk -max 10.0 $data_inputs
set_input_delay {*}$on_clk -min 0.0 $data_inputs
set_output_delay {*}$on_clk -max 10.0 [all_outputs]
set_output_delay {*}$on_clk -min 0.0 [all_outputs]
