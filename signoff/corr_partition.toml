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
