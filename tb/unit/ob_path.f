rtl/u3a_pkg.sv
rtl/u3a_clock_gate.sv
rtl/u3a_sram_256x64.sv
rtl/u3a_sram_64x28.sv
rtl/u3a_crc_step.sv
rtl/u3a_lk_rx_if.sv
rtl/u3a_crc_check.sv
rtl/u3a_ob_gearbox.sv
rtl/u3a_ob_aligner.sv
rtl/u3a_pack_queue.sv
rtl/u3a_ob_boundary.sv
rtl/u3a_sw_tx.sv
tb/models/asap7_cells.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
tb/unit/ob_path_tb.sv
