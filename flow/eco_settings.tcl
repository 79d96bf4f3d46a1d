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
# the new registers of the ready pin's window on each copy of a released leaf buffer
set ready_leaf_size 8
# the column width by which the spare bits of a gate are shared out over its leaf copies
set spare_leaf_column 10.0
# a spare leaf copy whose registers span more than this takes the next buffer size
set spare_leaf_span 40.0
