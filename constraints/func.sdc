# Kithairon-FME functional mode

# clk, 135 MHz core clock
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# pclk, 50 MHz APB clock, asynchronous to clk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

# Scan is off in functional use, which also steers the APB clock mux to pclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# west, candidates and source
set_input_delay {*}$on_clk -max 2.6 [get_ports {w_valid w_data[*] w_last}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {w_valid w_data[*] w_last}]
set_output_delay {*}$on_clk -max 2.6 [get_ports w_ready]
set_output_delay {*}$on_clk -min 0.0 [get_ports w_ready]

# north, reference fill
set_input_delay {*}$on_clk -max 3.7 [get_ports {n_valid n_addr[*] n_data[*] n_last}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {n_valid n_addr[*] n_data[*] n_last}]
set_output_delay {*}$on_clk -max 3.7 [get_ports n_ready]
set_output_delay {*}$on_clk -min 0.0 [get_ports n_ready]

# east, results
set_input_delay {*}$on_clk -max 3.0 [get_ports e_ready]
set_input_delay {*}$on_clk -min 0.0 [get_ports e_ready]
set_output_delay {*}$on_clk -max 3.0 [get_ports {e_valid e_data[*] e_last}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {e_valid e_data[*] e_last}]

# south, SRAM test port
set mt_inputs [get_ports {mt_en mt_sel[*] mt_addr[*] mt_wdata[*] mt_wen mt_ren}]
set mt_outputs [get_ports {mt_ready mt_rdata[*]}]
set_input_delay {*}$on_clk -max 3.7 $mt_inputs
set_input_delay {*}$on_clk -min 0.0 $mt_inputs
set_output_delay {*}$on_clk -max 3.7 $mt_outputs
set_output_delay {*}$on_clk -min 0.0 $mt_outputs

# south, scan chains
# The chain ports carry no functional data, but the last flop of each chain
# still drives its scan_out, so they get the same budget as the test port.
set_input_delay {*}$on_clk -max 3.7 [get_ports {scan_in[*]}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$on_clk -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {scan_out[*]}]

# south, APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 8.0 $apb_inputs
set_input_delay {*}$on_pclk -min 0.0 $apb_inputs
set_output_delay {*}$on_pclk -max 8.0 $apb_outputs
set_output_delay {*}$on_pclk -min 0.0 $apb_outputs

# resets
# Each reset is sampled by its own two-flop synchronizer, so the port is
# asynchronous to the capturing clock. Its arrival is bounded to one period
# of that clock so that both stages see it within one edge of each other.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings
# Configuration and status cross by a four-phase handshake whose held word
# is stable for several destination cycles before it is sampled. The bound
# of one clk period keeps the bits of a word, and the request, within one
# sampling edge of each other in both directions.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
