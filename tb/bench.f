// ----------------------------------------------------------------------------
// bench.f
// Testbench file list: design, cell and SRAM models, bench
// ----------------------------------------------------------------------------
-f rtl/files.f
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x28.sv
tb/enfield_dls_tb.sv
