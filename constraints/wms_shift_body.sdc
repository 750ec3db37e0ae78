# scan shift mode, common to every speed grade
# The file that sources this one sets core_period, the clk period in ps. The shift clocks are slow
# and fixed; only the bounds of one core period on the crossings follow from it.

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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

# every scan flip-flop takes its scan input, and every clock gate is open, while shifting
set_case_analysis 1 [get_ports scan_en]
# the tester drives the resets straight past the synchronizers and holds the root gates open
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# clk ports
set_input_delay {*}$core_edge -max 3000 [get_ports {rst_n job_valid job_data[*] job_last fill_valid fill_data[*] fill_last src_valid src_data[*] src_last res_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -min 0 [get_ports {rst_n job_valid job_data[*] job_last fill_valid fill_data[*] fill_last src_valid src_data[*] src_last res_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_edge -max 3000 [get_ports {job_ready fill_ready src_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -min 0 [get_ports {job_ready fill_ready src_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# pclk ports
set_input_delay {*}$apb_edge -max 3000 [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set_output_delay {*}$apb_edge -max 3000 [get_ports {prdata[*] pready pslverr scan_out[8]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {prdata[*] pready pslverr scan_out[8]}]

# clock domain crossings
# the tester clocks are asynchronous and every crossing passes a synchronizer or a handshake, so pclk-to-clk delay is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the tester clocks are asynchronous and every crossing passes a synchronizer or a handshake, so clk-to-pclk delay is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clocks are asynchronous, so a hold check from pclk into clk has no fixed edge pair
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check from clk into pclk has no fixed edge pair
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
