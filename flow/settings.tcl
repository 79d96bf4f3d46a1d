# floorplan
# The outline was derived from the frozen netlist at 54% starting utilization and is now fixed,
# so a netlist that moves the utilization is seen in the floorplan check, not absorbed here.
set core_width 223.290
set core_height 149.580
set core_margin 2.16
set core_utilization 0.54
set core_utilization_tolerance 0.005
set core_aspect 1.5
set macro_halo 1.08
set channel_track_share 0.5
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set channel_cell_density 0.5
set site_name asap7sc7p5t

# pins
set pin_layers_east_west {M4 M6}
set pin_layers_north {M5 M7}
set pin_edge_margin 1.0

# routing
set min_routing_layer M2
set max_routing_layer M7

# power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set strap_pitch 5.4
# M5 straps are the macros' only way to the grid, so they stand at half the M6 pitch
set macro_strap_pitch 2.7
set top_strap_pitch 10.8

# scan
set scan_chains 16
# The dividers hang on the clock root, about 250 ps ahead of every other register, so a chain hop
# out of them would need that much hold delay. They stay plain flip-flops, as do the synchronizers.
set scan_exclude {*u_rstgen* u_clkgen.div2_q* u_clkgen.div4_q*}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_band_height 5.0
set scan_enable_fanout 64

# placement
set place_density 0.62
set setup_margin 0.0
set clock_cluster_offset 4.0
set reset_cluster_offset 12.0
set divider_register_cell DFFHQNx3_ASAP7_75t_SL
set divider_inverter_cell INVx4_ASAP7_75t_SL
set clock_wrappers {*u_icg *u_buf *u_or *u_mux *u_select_inv *u_delay *u_stage1 *u_stage2}
set clock_path_cells {*u_icg *u_buf *u_or *u_mux *u_delay}
set clock_gate_cell ICGx2_ASAP7_75t_SL

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_max_skew 40
set clock_max_slew 70
set clock_trunk_layers M6-M7
set clock_leaf_layers M4-M7
# synthesis names a register by its kind of flip-flop, so the dividers are found by pattern
set clock_divider_patterns {u_clkgen.div2_q$_*_ u_clkgen.div4_q$_*_}
set clock_forward_buffers {u_clkgen.u_lk0_pclk_buf.u_buf u_clkgen.u_lk1_pclk_buf.u_buf}
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
# SRAM clock pins ahead of the registers that drive the macro, against its 50 ps of hold
set sram_clock_lead 40
set pclk_root_buffer BUFx16f_ASAP7_75t_SL
set pclk_leaf_buffer BUFx12f_ASAP7_75t_SL
set pclk_leaf_size 24
set hold_margin 0
# The dont-use list bars every cell of the smallest sizes, the kit's delay cells among them. Hold
# repair alone may use the delay cells, which give three to four times the delay of a BUFx2 for
# the same area.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# scan shift hold
set scan_shift_sdc constraints/scan_shift.sdc

# fill
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
