tb/cbc_tb_pkg.sv
tb/cbc_tb.sv
