models/fakeram7_64x256.sv
models/fakeram_256x64.sv
models/fakeregfile_64x64.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/lsu_ref_model.sv
tb/lsu_l2_model.sv
tb/lsu_tb.sv
