# Derates, drive, port budgets and crossings of ndola_corr, shared by both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Sample bus, west edge
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 376 [get_ports {smp_valid[*] smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid[*] smp_data[*]}]

# Tracking interface, east edge
# The specification counts the 612 ps outside from the clock's edge at the core_clk pin, where
# the baseband processor's clock is aligned, not from the registers' mean arrival: an output
# has 941 - 28 - 612 = 301 ps from the pin's edge, clock insertion included. These budgets
# therefore name the clock alone, without a reference pin, which times them from the ideal
# edge at the pin. The input and output registers sit on an early branch of the tree
# (pre_cts.tcl), the input registers behind their clock gate. Their paths into the main tree
# carry the hold padding for its insertion delay, since those paths have a whole cycle.
set tracking_inputs [get_ports {trk_meas_ready trk_rate_valid trk_rate_data[*]}]
set tracking_outputs [get_ports {trk_meas_valid trk_meas_last trk_meas_data[*] trk_rate_ready}]
set_input_delay -clock core_clk -max 612 $tracking_inputs
set_input_delay -clock core_clk -min 0 $tracking_inputs
set_output_delay -clock core_clk -max 612 $tracking_outputs
set_output_delay -clock core_clk -min 0 $tracking_outputs

# Configuration ring, south edge
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Pin resets
# core_rst_n and ring_rst_n are asynchronous and reach only the first stage of their
# reset synchronizers. The input delays only give each pin a start in its own domain.
# We bound each to one core period so that it lands within one capture cycle, and drop
# the hold check, which means nothing for an asynchronous level.
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 941
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossings
# ring_node passes words between ring_clk and core_clk under synchronized handshakes, so
# every crossing path is bounded to one core period, which keeps the bits of a word
# within one capture cycle of each other. Hold has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 941
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 941
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan chains by clock
# Chains 0 to 95 pass through the partitions, 96 to 118 are the top's core_clk chains and
# chain 119 is its ring_clk chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 119} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
