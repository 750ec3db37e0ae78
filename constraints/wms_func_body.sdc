# functional mode, common to every speed grade
# The file that sources this one sets core_period, the clk period in ps; the clock of the functional
# mode and every bound of one core period (resets and crossings) follow from it.

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macro has a typical view only, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the reset bypass and forced clock enables are off in functional mode
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# job
set_input_delay {*}$core_edge -max 425 [get_ports {job_valid job_data[*] job_last}]
set_input_delay {*}$core_edge -min 0 [get_ports {job_valid job_data[*] job_last}]
set_output_delay {*}$core_edge -max 425 [get_ports job_ready]
set_output_delay {*}$core_edge -min 0 [get_ports job_ready]

# reference fill
set_input_delay {*}$core_edge -max 515 [get_ports {fill_valid fill_data[*] fill_last}]
set_input_delay {*}$core_edge -min 0 [get_ports {fill_valid fill_data[*] fill_last}]
set_output_delay {*}$core_edge -max 515 [get_ports fill_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_ready]

# source load
set_input_delay {*}$core_edge -max 375 [get_ports {src_valid src_data[*] src_last}]
set_input_delay {*}$core_edge -min 0 [get_ports {src_valid src_data[*] src_last}]
set_output_delay {*}$core_edge -max 375 [get_ports src_ready]
set_output_delay {*}$core_edge -min 0 [get_ports src_ready]

# result
set_input_delay {*}$core_edge -max 470 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]

# scan ports
# chain 8 holds the pclk flip-flops, so its ports count from pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 283 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 283 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 283 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 283 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max 283 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[8]}]

# resets
# the resets take the default port budget so that the layout timer sees them clocked, and the bounds below replace its setup check
set_input_delay {*}$core_edge -max 283 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$apb_edge -max 283 [get_ports presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports presetn]

# apb
set_input_delay {*}$apb_edge -max 2000 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb_edge -max 2000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_edge -min 0 [get_ports {prdata[*] pready pslverr}]

# asynchronous resets
# rst_n is asynchronous to clk and reaches only its two-flop synchronizer while test_mode is low, so its delay is bounded rather than checked against a clock edge
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# the rst_n synchronizer absorbs any timing of the pin's edge, so that path has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and reaches only synchronizers while test_mode is low, its own two-flop one and, through a gate, the clk-side one of the APB domain's reset level, so its delay is bounded as well
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]

# those synchronizers absorb any timing of the pin's edge, so its paths have no hold check either
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
# pclk to clk passes only through synchronizers and handshake-held words, so the delay is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk passes only through synchronizers and handshake-held words, so the delay is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clocks are asynchronous, so a hold check from pclk into clk has no fixed edge pair
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check from clk into pclk has no fixed edge pair
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
