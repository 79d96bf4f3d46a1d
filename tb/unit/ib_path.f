rtl/u3a_pkg.sv
rtl/u3a_clock_gate.sv
rtl/u3a_sram_256x64.sv
rtl/u3a_sram_64x28.sv
rtl/u3a_sw_rx.sv
rtl/u3a_port_cfg.sv
rtl/u3a_unpack_queue.sv
rtl/u3a_ib_boundary.sv
rtl/u3a_ib_aligner.sv
rtl/u3a_ib_gearbox.sv
rtl/u3a_lk_tx_if.sv
tb/models/asap7_cells.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
tb/unit/ib_path_tb.sv
