# Functional mode of ndola_corr with core_clk at 700 ps, shorter than the design can meet

source constraints/ndola_corr/func.sdc

# A redefined clock keeps the delays that name it. Its uncertainty and propagation are set again.
create_clock -name core_clk -period 700 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
