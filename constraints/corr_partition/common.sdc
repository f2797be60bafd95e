# Derates, drive and the spine budget of corr_partition, shared by both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% where characterized cells take 5%.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drive and load
# Timing models are written without the driving cell, which would otherwise be counted
# into every arc of the model.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Spine budget
# Every partition port meets a register on both sides: a spine register of the top and a
# port register just inside the partition. Of 941 ps less 28 ps uncertainty, the top keeps
# 565 ps (60% of the period) for its clock-to-output, its spine wiring and its own setup,
# and the partition gets the remaining 348 ps for one port buffer, a short wire and the
# register. The same absolute figures hold in shift mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set spine_inputs [get_ports {core_rst_n smp_valid[*] smp_data[*] prof_ready upd_valid upd_data[*]}]
set spine_outputs [get_ports {prof_valid prof_last prof_data[*] upd_ready}]
set_input_delay {*}$outside -max 565 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 565 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
