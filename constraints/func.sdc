# ==========================================================================
# func.sdc
# Mode func: clk at 1.0 GHz, scan held off
# ==========================================================================
# Times in ps and capacitances in fF, as the ASAP7 Liberty gives them.
# The 1.1 GHz speed grade's func_1100.sdc sets func_period_ps to 909 and
# sources this file; every other line holds for both clocks.

# ==========================================================================
# Clock
# ==========================================================================
if {![info exists func_period_ps]} { set func_period_ps 1000 }
create_clock -name clk -period $func_period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Transition limits at SS, derived in the specification, by clock and on
# the whole design for nets that no clock reaches
set_max_transition 75  -clock_path [get_clocks clk]
set_max_transition 150 -data_path  [get_clocks clk]
set_max_transition 150 [current_design]

# Scan shift is not used in this mode, so the enable is tied low here and the
# scan-input paths are timed in mode shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ==========================================================================
# Interfaces
# ==========================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample input (west)
set_input_delay  {*}$outside -max 400 [get_ports {in_valid in_data[*] in_chan[*] in_pkt}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data[*] in_chan[*] in_pkt}]
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# Reference (west)
set_input_delay  {*}$outside -max 500 [get_ports {ref_valid ref_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports ref_ready]
set_output_delay {*}$outside -min 0   [get_ports ref_ready]

# Output (east)
set_input_delay  {*}$outside -max 450 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]
set_output_delay {*}$outside -max 450 [get_ports {out_valid out_data[*] out_chan[*] out_pkt}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data[*] out_chan[*] out_pkt}]

# Reset and scan (south)
set_input_delay  {*}$outside -max 400 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
