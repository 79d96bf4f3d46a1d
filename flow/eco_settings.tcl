# ECO 1
# the scan enable tree's leaf size, as the placement step builds it
set scan_enable_leaf 45
# a released net with this many new loads may be buffered by the repair
set repair_new_loads 4
# the buffer at each end of a group of new flip-flops in a scan chain
set scan_buffer_cell BUFx2_ASAP7_75t_R
# released registers of sw_tx that swN_tx_ready reaches, whose clock leaves the new ones share
set ready_registers {read_request* read_address* tx_valid* tx_last* sending* load_beat* send_last_beat*}
# the new cells' scan enable tree: a root on the pin's net and leaves cut by columns of this width
set scan_enable_root_cell BUFx12f_ASAP7_75t_R
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_column 20.0
# the column width by which the spare bits of a gate are shared out over its leaf copies
set spare_leaf_column 10.0
# a spare gate's branch may come this much ahead of its model's before it takes a delay stage
set feed_tolerance 5.0
set delay_stage_cell BUFx2_ASAP7_75t_SL
set delay_stage_rounds 6
# the sizes that a clock copy may take to meet its original's arrival, weakest first
set balance_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# a new register of the ready pin's window joins a released leaf near the arrival of the ready
# pin's leaves, at most this many to a leaf
set ready_leaf_window 15.0
set ready_leaf_new 4
