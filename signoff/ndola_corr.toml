# Ndola-CORR top level with eight hardened partitions
include = ["signoff/ndola_corr.limits.toml", "signoff/ndola_corr.power.toml"]
design = "designs/ndola_corr.json"
# The top holds eight partitions flat in its GDS, so its decks and simulations take longer
patience = 3

[files]
synth = "build/ndola_corr/synth/synth.v"
odb = "build/ndola_corr/final/final.odb"
gds = "build/ndola_corr/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ndola_corr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ndola_corr/shift.sdc"]

# Scan ports in functional mode, held still by the tester: a partition's 565 ps outside it,
# less the 500 ps of top wiring that shift mode allows as well
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.065]
output_ns = [0.0, 0.065]

# The tracking port registers and the measurement skid register on an early branch of the tree
# for that pin timing, and the core reset's synchronizer on a tap between that branch and the
# main tree, since its output resets both
[[timing.offset]]
name = ["*trk_meas_data*_reg", "*trk_meas_last_reg", "*trk_meas_valid_reg", "*trk_rate_ready_reg", "*skid_*_reg", "*rate_in_valid_reg", "*rate_in_data*_reg", "*sent_reg", "*core_sync*_reg"]
reason = "trk_ outputs are timed from the core_clk pin; their registers take an early branch of the tree (specification, Timing budgets); the core reset's synchronizer resets the early branch and the main tree and sits on a tap between them"

[[macro]]
name = "corr_partition"
lef = "build/corr_partition/views/corr_partition.lef"
gds = "build/corr_partition/final/final.gds"
lib = { slow = "build/corr_partition/views/corr_partition_slow.lib", typical = "build/corr_partition/views/corr_partition_typ.lib", fast = "build/corr_partition/views/corr_partition_fast.lib" }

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

# Scan inputs in functional mode: the constraints drop setup from them (func.sdc), so the check
# takes them as asynchronous
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in functional mode the tester holds the scan inputs still, and with scan_en held low every scan flop loads D, so no scan input reaches a register (specification, Test)"

# Raw pin resets, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous pin resets, synchronized by reset_sync in their own domain"

# Ring node: the ring and core sides exchange a four-phase request and acknowledge for writes,
# another for the status snapshot, a third for the core's rejoin after its reset, and the
# core's active level, each bit into a two-flop synchronizer of its own
[[crossing]]
scheme = "synchroniser"
from = ["ring.acknowledge_reg", "ring.request_reg", "ring.status_acknowledge_reg", "ring.status_request_reg", "ring.core_active_reg", "ring.rejoin_request_reg", "ring.rejoin_acknowledge_reg"]
reason = "handshake bits and the core's active level, each into a sync_cell"

# The words behind the handshakes stay still from the request until its acknowledge, and the
# receiving side loads them on its synchronized copy of the request
[[crossing]]
scheme = "qualified"
from = ["ring.write_channel[*]_reg", "ring.write_data[*]_reg", "ring.write_register_reg", "ring.status_snapshot[*]_reg"]
reason = "ring writes and the status snapshot, held under the four-phase handshake and taken on the synchronized request"
