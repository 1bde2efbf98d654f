# ==========================================================================
# func_1100.sdc
# Mode func of the 1.1 GHz speed grade: clk at 909 ps, scan held off
# ==========================================================================
# Times in ps and capacitances in fF, as the ASAP7 Liberty gives them.
# Only the period differs from func.sdc: uncertainty, derates, transition
# limits and the port budgets (absolute, since the neighbours' delays do not
# scale) are that file's.

set func_period_ps 909
source [file join [file dirname [info script]] func.sdc]
unset func_period_ps
