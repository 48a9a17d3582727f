tb/models/fakeram_256x64.v
model/trc_model_pkg.sv
tb/trc_tb.sv
