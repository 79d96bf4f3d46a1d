# floorplan
set core_utilization 0.54
set core_aspect 1.5
set core_margin 2.16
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
set top_strap_pitch 10.8

# scan
set scan_chains 16
set scan_exclude {*u_rstgen*}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_band_height 5.0
set scan_enable_fanout 64

# placement
set place_density 0.62
set setup_margin 0.0
