# corr_partition constraints that name a port the partition does not have; the CI gates must
# reject them
source constraints/corr_partition/func.sdc
set_input_delay -clock core_clk -max 100 [get_ports smp_strobe]
