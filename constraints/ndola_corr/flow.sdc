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

# The specification times the sample bus, scan_en and the scan inputs against the block's mean
# clock arrival, the partitions' registers included. This level sees the top's registers alone,
# whose mean lies later at SS: in T15, 750.6 ps for the top's 10,412 registers against 732.3 ps
# for the partitions' 56,088, so the block's mean came 15 ps earlier. Flat timing of T15 then
# read hold at -3.6 ps at SS from scan_in[102] into detector/detection[13]_reg/SI, where
# sign-off at this level read +9.4 ps. The flow asks these inputs for 20 ps more hold than
# sign-off does. On T15's final database and extracted wires this put one path under the flow's
# 8 ps hold target, that one (-8.3 ps at SS, -9.0 ps at FF).
set_input_delay {*}$core_outside -min -20 \
  [concat [get_ports {smp_valid[*] smp_data[*] scan_en}] $core_scan_in]
