set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 694 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# functional mode selects core_clk and cfg_clk at the two clock muxes
set_case_analysis 0 [get_ports test_mode]

# scan shift is off, so every clock gate follows its enable register
set_case_analysis 0 [get_ports scan_en]

# The chip holds the chain inputs at 0 outside scan, and shift mode times them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The four regional gates get clocks of their own so that each branch can be
# reported and balanced alone. They carry core_clk unchanged.
foreach branch {input bank0 bank1 output} {
    create_generated_clock -name core_clk_$branch -source [get_ports core_clk] -combinational \
        [get_pins u_clocks.u_cg_$branch.u_cell/GCLK]
}
set core_clocks [get_clocks core_clk*]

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
set_load 4 [all_outputs]
set_load 10 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]

source /opt/signoff/sdc.tcl

# detector port, west edge
set det_outside [at_mean_arrival core_clk]
set det_inputs [get_ports {det_valid det_first det_data[*]}]
set_input_delay {*}$det_outside -max 280 $det_inputs
set_input_delay {*}$det_outside -min 0 $det_inputs
set_output_delay {*}$det_outside -max 280 [get_ports det_ready]
set_output_delay {*}$det_outside -min 0 [get_ports det_ready]

# decoder port, east edge
set dec_outside [at_mean_arrival core_clk]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last dec_half}]
set_output_delay {*}$dec_outside -max 310 $dec_outputs
set_output_delay {*}$dec_outside -min 0 $dec_outputs
set_input_delay {*}$dec_outside -max 310 [get_ports dec_ready]
set_input_delay {*}$dec_outside -min 0 [get_ports dec_ready]

# register port, south edge
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# register bridge
# The bridge holds address, data and read data stable under a four-phase
# request and acknowledge that crosses through two-flop synchronizers. One
# core_clk period bounds every crossing path so that held data settles before
# the synchronized control that samples it, whatever the clock latencies.
set_max_delay 694 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_clocks
set_max_delay 694 -ignore_clock_latency -from $core_clocks -to [get_clocks cfg_clk]

# Hold is meaningless between asynchronous clocks, and the bound above already
# covers the handshake.
set_false_path -hold -from [get_clocks cfg_clk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks cfg_clk]

# resets
# Each reset pin passes a plain two-stage synchronizer of its own clock, for
# assertion as for release; only det_ready and dec_valid (core_rst_n) and
# cfg_ack and cfg_irq (cfg_rst_n) are gated by the pin itself. A bound of one
# period of that clock keeps those gated outputs and the synchronizer's first
# stage within a cycle of the pin.
set_max_delay 694 -from [get_ports core_rst_n]
set_max_delay 5000 -from [get_ports cfg_rst_n]

# The first synchronizer stages sample the pins like any other asynchronous
# input. An input delay of 0 on their own clock gives those paths a launch, so
# that the bounds above time them.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# Hold has no meaning for an asynchronous reset pin.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
