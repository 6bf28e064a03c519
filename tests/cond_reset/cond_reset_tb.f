-f tb/llr_cond/llr_cond_rtl.f
tb/models/icg_cell.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tests/cond_reset/cond_reset_check.sv
tests/cond_reset/cond_reset_tb.sv
