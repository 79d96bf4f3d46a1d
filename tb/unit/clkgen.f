../models/asap7_cells.sv
../../rtl/u3a_clock_gate.sv
../../rtl/u3a_clock_buf.sv
../../rtl/u3a_clock_or.sv
../../rtl/u3a_clock_mux.sv
../../rtl/u3a_delay_cell.sv
../../rtl/u3a_clkgen.sv
clkgen_tb.sv
