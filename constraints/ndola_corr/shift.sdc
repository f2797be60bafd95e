# Scan shift mode of ndola_corr

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held high for shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/ndola_corr/common.sdc

# Scan ports
# Chain 119 runs on ring_clk and every other chain on core_clk.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[119]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[119]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[119]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[119]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_outside -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
