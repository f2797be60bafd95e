# Correlator partition, hardened once and placed eight times
include = "signoff/corr_partition.limits.toml"
design = "designs/corr_partition.json"

[files]
synth = "build/corr_partition/synth/synth.v"
odb = "build/corr_partition/final/final.odb"
gds = "build/corr_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_partition/shift.sdc"]

# Port budgets, derived from the top: every spine port has a register on both sides, and the
# top keeps 565 ps of each crossing (60% of the period), so the partition has the rest.
[[timing.port]]
name = ["smp_*", "upd_*", "prof_*", "core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

# Tester 4 ns outside the top, and 0.5 ns of top wiring
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs tied low"
