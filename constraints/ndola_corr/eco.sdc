# ECO constraints: the implementation constraints with 20 ps more hold on the block-mean inputs
source constraints/ndola_corr/flow.sdc

# The specification times the sample bus, scan_en and the scan inputs against the block's mean
# clock arrival, the partitions' registers included. This level sees the top's registers alone,
# whose mean lies later at SS (T15: 750.6 ps for the top's 10,412 registers, 732.3 ps with the
# partitions' 56,088), so flat timing read hold at -3.6 ps at SS from scan_in[102] where sign-off
# at this level read +9.4 ps. We ask these inputs for 20 ps more hold than sign-off does.
#
# Only the ECO asks for it, on the routed database. T17 took it from the clock tree stage on, and
# the hold repairs before routing stacked 15 hold buffers on smp_data[13] (+71 ps of hold at FF),
# which left setup at -12.9 ps at SS into samples/pin_data[13]_reg; the ECO adds buffers but
# removes none. The ECO of T15e, with this margin on T15's routed database, reached +8.0 ps of
# hold with setup unchanged (+3.05 ps).
set_input_delay {*}$core_outside -min -20 \
  [concat [get_ports {smp_valid[*] smp_data[*] scan_en}] $core_scan_in]
