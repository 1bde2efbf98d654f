# ==========================================================================
# shift.sdc
# Mode shift: clk at 100 MHz, scan enable timed
# ==========================================================================
# Times in ps and capacitances in fF, as the ASAP7 Liberty gives them.

# ==========================================================================
# Clock
# ==========================================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Transition limits at SS, derived in the specification, by clock and on
# the whole design for nets that no clock reaches
set_max_transition 75  -clock_path [get_clocks clk]
set_max_transition 150 -data_path  [get_clocks clk]
set_max_transition 150 [current_design]

source [file join [file dirname [info script]] common.sdc]

# ==========================================================================
# Interfaces
# ==========================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every interface, scan enable included
set inputs  [get_ports {in_valid in_data[*] in_chan[*] in_pkt ref_valid ref_data[*] out_ready rst_n scan_en scan_in[*]}]
set outputs [get_ports {in_ready ref_ready out_valid out_data[*] out_chan[*] out_pkt scan_out[*]}]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
