# Ndola-CORR correlator partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM powers for analysis, estimates (mW per instance)
[power.macro_mw]
fakeregfile_64x64 = 4.0
fakeram_256x64 = 5.0
fakeregfile_32x46 = 2.0

# Core clock: 941 ps at SS with OCV; scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
