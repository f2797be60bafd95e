# Scan shift mode of corr_partition

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held high for shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/corr_partition/common.sdc

# Scan ports
# The tester's 4 ns at the top pins plus 500 ps for the top's wiring from the north
# edge to the spine leaves 4.5 ns outside the partition each way.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
