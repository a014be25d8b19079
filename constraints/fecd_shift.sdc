# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# shift mode: scan_en selects the chains and scan_mode holds the synchronized
# resets inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
# The timing views are written with FECD_NO_DRIVING_CELL set, so that no
# model counts the driver's delay into its arcs.
if {![info exists ::env(FECD_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# input rows
set rx_ports [get_ports {rx_valid rx_start rx_data[*] rx_rel[*]}]
set_input_delay {*}$core_clock -max 3000 $rx_ports
set_input_delay {*}$core_clock -min 0 $rx_ports

# output rows
set tx_ports [get_ports {tx_valid tx_start tx_data[*]}]
set_output_delay {*}$core_clock -max 3000 $tx_ports
set_output_delay {*}$core_clock -min 0 $tx_ports

# core reset
set_input_delay {*}$core_clock -max 3000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# rst_n is asynchronous and enters a two-flop synchronizer. Its delay is held
# to one core period, and hold does not apply to it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# hold does not apply to the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]

# test ports of the core chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 3000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 3000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 3000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# APB reset
set_input_delay {*}$apb_clock -max 3000 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports presetn]

# presetn is asynchronous and enters a two-flop synchronizer. Its delay is
# held to one APB period, and hold does not apply to it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# hold does not apply to the asynchronous APB reset input
set_false_path -hold -from [get_ports presetn]

# test ports of the APB chain
set_input_delay {*}$apb_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# crossings
# The record and control handshakes cross by toggles through two-flop
# synchronizers, with the data held until the toggle has been seen. Each
# path into the other domain is held to one period of the receiving clock,
# well inside the two periods that the synchronizer takes, and hold does not
# apply across them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold does not apply between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# hold does not apply between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
