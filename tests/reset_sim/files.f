../../sim/macros/fakeregfile_64x64.sv
../../sim/macros/fakeram_256x64.sv
reset_tb.sv
