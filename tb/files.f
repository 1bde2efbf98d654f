// ==========================================================================
// files.f
// Testbench and reference model sources
// ==========================================================================
model/dorado_model.sv
tb/dorado_stimulus.sv
tb/dorado_tb.sv
