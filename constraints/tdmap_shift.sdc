set_units -time ps -capacitance fF

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# scan shift selects scan_clk at both clock muxes
set_case_analysis 1 [get_ports test_mode]

# the shift enable forces every clock gate open
set_case_analysis 1 [get_ports scan_en]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# tester interface
# Every port but the clocks, the resets and the two static mode pins is driven
# and sampled by the tester on scan_clk, at a fifth of its period.
set tester_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in[*] det_valid det_first det_data[*] dec_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$tester_outside -max 2000 $tester_inputs
set_input_delay {*}$tester_outside -min 0 $tester_inputs
set_output_delay {*}$tester_outside -max 2000 [all_outputs]
set_output_delay {*}$tester_outside -min 0 [all_outputs]

# resets
# The resets are asynchronous in shift too, and the tester holds them inactive.
# A bound of one scan_clk period keeps them timed.
set_max_delay 10000 -from [get_ports {core_rst_n cfg_rst_n}]

# Hold has no meaning for an asynchronous reset pin.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
