// ==========================================================================
// files.f
// RTL sources of the paired tap bank derivative
// ==========================================================================
rtl/dorado_clock_gate.sv
rtl/paired/dorado_tap_pair_ram.sv
rtl/dorado_acc_ram.sv
rtl/dorado_overlap_ram.sv
rtl/dorado_input.sv
rtl/dorado_config.sv
rtl/dorado_sched.sv
rtl/dorado_hrf.sv
rtl/dorado_overlap.sv
rtl/paired/dorado_fir_lane.sv
rtl/dorado_grad_lane.sv
rtl/dorado_update.sv
rtl/dorado_reduce.sv
rtl/dorado_output.sv
rtl/paired/dorado.sv
