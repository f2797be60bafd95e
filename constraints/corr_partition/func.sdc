# Functional mode of corr_partition

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held low in functional mode. The implementation flow sets ::scan_enable_free
# to leave it switching, so that the flop-to-flop shift paths get their hold repair too.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/corr_partition/common.sdc

# Scan ports
# In functional mode the scan ports keep the spine budget of every other partition port.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 565 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 565 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
