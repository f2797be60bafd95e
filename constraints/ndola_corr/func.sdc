# Functional mode of ndola_corr

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held low in functional mode. The implementation flow sets ::scan_enable_free
# to leave it switching, so that the flop-to-flop shift paths get their hold repair too.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/ndola_corr/common.sdc

# Scan ports
# In functional mode the tester holds the scan pins still, but they keep budgets within one
# cycle of their chain's clock. A partition's scan ports have 565 ps outside it, and the
# top's wiring from the north pins to a partition takes up to 500 ps of that, as in shift.
# That leaves 65 ps outside the top, which we give to the top's own chains as well.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 65 [get_ports {scan_in[119]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[119]}]
set_output_delay {*}$ring_outside -max 65 [get_ports {scan_out[119]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[119]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 65 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_outside -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core_outside -max 65 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan inputs in functional mode
# Setup from the scan inputs is dropped and hold is kept, so that their endpoints stay
# constrained. With scan_en low every scan flop loads D, but OpenSTA still checks setup at
# the first SI of each chain, because the kit's SI setup group without a when condition
# stays on under case analysis. The implementation flow leaves scan_en switching and keeps
# the check.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  set_false_path -setup -from [concat $core_scan_in [get_ports {scan_in[119]}]]
}
