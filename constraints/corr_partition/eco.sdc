# ECO constraints: the implementation constraints with 20 ps more hold on the scan inputs
source constraints/corr_partition/flow.sdc

# The shift mode's port budgets take a reference register that arrives up to 11 ps before the
# functional mode's at SS, and the flow times the functional mode alone. P20's scan_in[1] reaches
# the first flop of its chain over a bare wire, and read hold at -12.8 ps at SS and -4.1 ps at
# TT in shift against -2.0 ps at SS in the functional mode. The ECO asks the scan inputs for
# 20 ps more hold than sign-off does.
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
