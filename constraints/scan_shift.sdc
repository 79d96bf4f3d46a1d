# times in ps, capacitance in fF

# scan shift
# test_mode puts scan_clk on the core clock and on both pclk trees
set_case_analysis 1 [get_ports test_mode]
# scan_en holds every chain in shift and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# forwarded pclk
# In test mode each pclk tree carries scan_clk, and lkN_pclk forwards it to the link as in the
# functional modes, so the pin is the source of a generated clock and has no data check.
create_generated_clock -name pclk0_fwd -source [get_pins u_clkgen.u_pclk0_mux.u_mux/Y] \
  -master_clock scan_clk -combinational [get_ports lk0_pclk]
create_generated_clock -name pclk1_fwd -source [get_pins u_clkgen.u_pclk1_mux.u_mux/Y] \
  -master_clock scan_clk -combinational [get_ports lk1_pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# every timed port, 40% of the scan_clk period against its mean arrival
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {rst_sw_n scan_in* lk*_rx_data* lk*_rx_valid lk*_rx_sop lk*_rx_eop lk*_rx_bytes* lk*_rx_kind* lk*_tx_ready sw*_rx_data* sw*_rx_valid sw*_rx_last sw*_tx_ready sw*_tx_credit}]
set scan_outputs [get_ports {scan_out* lk*_rx_ready lk*_rx_crc_err lk*_tx_data* lk*_tx_valid lk*_tx_sop lk*_tx_eop lk*_tx_bytes* lk*_tx_kind* lk*_tx_bad sw*_rx_ready sw*_rx_credit sw*_tx_data* sw*_tx_valid sw*_tx_last}]
set_input_delay {*}$scan_clock -max 2000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 2000 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs

# switch reset into its synchronizers
# In test mode every reset is taken from rst_sw_n through the bypass, and the synchronizers'
# outputs are deselected by the test_mode case above, so their removal checks time nothing that is
# used. The hold side of rst_sw_n into their set and clear pins is therefore not checked here.
set_false_path -hold -from [get_ports rst_sw_n] -to [get_pins {u_rstgen.*.u_stage*/SETN u_rstgen.*.u_stage*/RESETN}]

# link resets
# in test mode every reset comes from rst_sw_n, so the link resets reach only
# their synchronizers; they stay asynchronous, bounded to one scan_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports {lk0_rst_n lk1_rst_n}]
set_false_path -hold -from [get_ports {lk0_rst_n lk1_rst_n}]
