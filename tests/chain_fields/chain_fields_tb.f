-f tb/llr_cond/llr_cond_tb.f
tests/chain_fields/chain_fields_check.sv
