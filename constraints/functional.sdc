# times in ps, capacitance in fF

# functional modes
# test_mode and scan_en are tied low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_sw
create_clock -name clk_sw -period 800 [get_ports clk_sw]

# divided clocks
# defined on the buffer after each divider register, because the tree builder
# crashes on a generated clock at a register's own output
set divider_pin(clk_div2) [get_pins u_clkgen.u_div2_buf.u_buf/Y]
set divider_pin(clk_div4) [get_pins u_clkgen.u_div4_buf.u_buf/Y]
create_generated_clock -name clk_div2 -source [get_ports clk_sw] -divide_by 2 $divider_pin(clk_div2)
create_generated_clock -name clk_div4 -source [get_ports clk_sw] -divide_by 4 $divider_pin(clk_div4)

# pclk0 and pclk1
# defined on the pclk test mux output, where the master stops, and combinational
# from the running leg so that their latency is not traced through the gate enables
create_generated_clock -name pclk0 -source $divider_pin($pclk_master) -master_clock $pclk_master \
  -combinational [get_pins u_clkgen.u_pclk0_mux.u_mux/Y]
create_generated_clock -name pclk1 -source $divider_pin($pclk_master) -master_clock $pclk_master \
  -combinational [get_pins u_clkgen.u_pclk1_mux.u_mux/Y]

# the leg that this mode does not run is stopped behind its gate, not by case
# analysis on its enable, so that the gating setup and hold checks of both legs
# stay timed in every mode
set_sense -type clock -stop_propagation -clocks [get_clocks $pclk_stopped] \
  [get_pins "u_clkgen.u_pclk0_$pclk_stopped_leg.u_icg/GCLK u_clkgen.u_pclk1_$pclk_stopped_leg.u_icg/GCLK"]

# The OR that joins the legs gets an inferred gating check of one leg against the
# other, which fails hold by a whole period once a leg is stopped. Both of its
# inputs are gated clocks whose ICGs carry their own gating checks, so the OR's
# check is disabled.
set_disable_inferred_clock_gating [get_cells {u_clkgen.u_pclk0_or.u_or u_clkgen.u_pclk1_or.u_or}]

# every pclk phase is one core cycle or longer, and the check keeps 100 ps of
# that for duty-cycle distortion in the mux and the tree
set_min_pulse_width 700 [get_clocks {pclk0 pclk1}]

# forwarded pclk at the west pins
create_generated_clock -name pclk0_fwd -source [get_pins u_clkgen.u_pclk0_mux.u_mux/Y] \
  -master_clock pclk0 -combinational [get_ports lk0_pclk]
create_generated_clock -name pclk1_fwd -source [get_pins u_clkgen.u_pclk1_mux.u_mux/Y] \
  -master_clock pclk1 -combinational [get_ports lk1_pclk]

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

# west link ports, against the forwarded pclk
foreach port {0 1} {
  set inputs [get_ports "lk${port}_rx_data* lk${port}_rx_valid lk${port}_rx_sop lk${port}_rx_eop lk${port}_rx_bytes* lk${port}_rx_kind* lk${port}_tx_ready"]
  set outputs [get_ports "lk${port}_rx_ready lk${port}_rx_crc_err lk${port}_tx_data* lk${port}_tx_valid lk${port}_tx_sop lk${port}_tx_eop lk${port}_tx_bytes* lk${port}_tx_kind* lk${port}_tx_bad"]
  set_input_delay -clock pclk${port}_fwd -max $link_delay $inputs
  set_input_delay -clock pclk${port}_fwd -min 0 $inputs
  set_output_delay -clock pclk${port}_fwd -max $link_delay $outputs
  set_output_delay -clock pclk${port}_fwd -min -60 $outputs
}

# east switch ports, against the mean clk_sw arrival at the registers
source /opt/signoff/sdc.tcl
set switch_clock [at_mean_arrival clk_sw]
set switch_inputs [get_ports {sw0_rx_data* sw0_rx_valid sw0_rx_last sw0_tx_ready sw0_tx_credit sw1_rx_data* sw1_rx_valid sw1_rx_last sw1_tx_ready sw1_tx_credit}]
set switch_outputs [get_ports {sw0_rx_ready sw0_rx_credit sw0_tx_data* sw0_tx_valid sw0_tx_last sw1_rx_ready sw1_rx_credit sw1_tx_data* sw1_tx_valid sw1_tx_last}]
set_input_delay {*}$switch_clock -max 400 $switch_inputs
set_input_delay {*}$switch_clock -min 0 $switch_inputs
set_output_delay {*}$switch_clock -max 400 $switch_outputs
set_output_delay {*}$switch_clock -min 0 $switch_outputs

# scan ports, once the chains are stitched
set_input_delay {*}$switch_clock -max 320 [get_ports scan_in*]
set_input_delay {*}$switch_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$switch_clock -max 320 [get_ports scan_out*]
set_output_delay {*}$switch_clock -min 0 [get_ports scan_out*]

# reset pins
# The resets are asynchronous and reach only synchronizers. Their outputs are
# asserted at once only where they clear registers, form the pclk resets or gate
# output pins; the core clock logic takes a copy registered at a clk_sw edge.
# The assertion is bounded to one clk_sw period, and hold has no clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_sw_n lk0_rst_n lk1_rst_n}]
set_false_path -hold -from [get_ports {rst_sw_n lk0_rst_n lk1_rst_n}]
# The link's ready and valid pins fall with the pclk reset, which a pin asserts
# through the set and clear arcs of its synchronizer. The timer does not take
# those arcs as paths, so that fall has no path to bound here.
# The core clock terms of each pclk reset (the switch and link synchronizers and
# pclk_held) rise only while the reset is already asserted through the pins, and
# fall only while pclk_stage still holds it, so no edge of clk_sw launched by them
# reaches the link's ready and valid pins. Only pclk_stage releases those pins, at
# a pclk edge. The reset generator asserts both conditions in simulation.
set_false_path -from [get_cells {u_rstgen.u_switch_sync.u_stage2 u_rstgen.u_link0_sync.u_stage2 u_rstgen.u_link1_sync.u_stage2 u_rstgen.pclk_held*}] \
  -to [get_ports {lk0_rx_ready lk0_tx_valid lk1_rx_ready lk1_tx_valid}]
