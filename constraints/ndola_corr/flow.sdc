# Implementation constraints: the functional mode with scan_en left switching, so that
# placement and repair see the shift paths as well
set ::scan_enable_free 1
source constraints/ndola_corr/func.sdc

# scan_en switches only for shift, where it has 10 ns. We time it from the start of the
# core cycle, so that its tree is not built to the spine budget.
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]

# Its tree reaches every flop and partition of the die and can't fit one core cycle.
# Since it only switches in shift, we bound it to the 6 ns that shift leaves inside the top.
set_max_delay 6000 -from [get_ports scan_en]
