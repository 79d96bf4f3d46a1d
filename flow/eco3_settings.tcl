# ECO 3
# Clusters stand on a grid of tiles over the core. A tile with enough standard cells gets one
# cluster at the centroid of its cells, so that clusters follow the logic into the channels.
set spare_tile_width 25.0
set spare_tile_height 16.0
set spare_tile_min_cells 20

# each port's control units get a cluster of their own at the centroid of their registers,
# data registers left out
set spare_control_units {
  u_port0.u_port_cfg.* u_port0.u_crc_check.* u_port0.u_sw_rx.* u_port0.u_sw_tx.*
  u_port1.u_port_cfg.* u_port1.u_crc_check.* u_port1.u_sw_rx.* u_port1.u_sw_tx.*
  u_clkgen.*
}
set spare_control_skip {*data*}

# one cluster; the kit has no multiplexer cell, so AO22 with an inverter serves as one
set spare_flavour _ASAP7_75t_R
set spare_cluster {
  inv INVx2 2
  buf BUFx2 1
  nand NAND2x1 2
  nor NOR2x1 2
  and AND2x2 1
  or OR2x2 1
  aoi AOI21x1 1
  oai OAI21x1 1
  ao AO22x1 1
  oa OA21x2 1
  flop SDFHx1 1
}
set spare_tie_cell TIELOx1
set spare_tie_fanout 16

# the registers whose clock a spare flip-flop takes: clk_sw units only
set spare_clock_skip {*u_lk_rx_if.* *u_lk_tx_if.* u_clkgen.* u_rstgen.* scan_lockup_*}

# a ready input whose worst setup path lies within this of the block's worst gets its repair
# buffer bypassed (ps)
set ready_bypass_window 10.0

# a spare flip-flop's clock stub, from its cluster's point to the flip-flop whose leaf it takes,
# at most this long (um), one spare on a leaf
set spare_clock_reach 20.0
