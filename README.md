# Ndola-CORR

Ndola-CORR is the code-tracking correlator bank of a dual-frequency GNSS receiver, built on ASAP7
at 1.0625 GHz (941 ps) with the new SRAM release. It tracks 128 channels on GPS L1 C/A, GPS L5 and
Galileo E5a with 32 complex correlator taps per channel at 1/8-chip spacing, and turns each
channel's noncoherent power profile into a Teager-Kaiser first-path estimate, an early-minus-late
discriminator value and a code-phase correction. The block is eight hardened copies of the
partition `corr_partition` (16 channel slots, nine SRAMs each) under the top `ndola_corr`.

![ndola_corr routed](doc/pictures/ndola_corr_routed.png)

The picture shows the top `ndola_corr` routed and finished (run T10, `make
picture-final-ndola_corr`): the eight partitions in two rows, the upper row mirrored, the top's
logic on the spine between them and along the east channel, samples entering on the west edge,
the tracking interface and `core_clk` on the east edge, scan on the north edge and the ring at
the south-east corner. The partition alone (run P11, `make picture-final-corr_partition`) is in
`doc/pictures/corr_partition_routed.png`: the coherent banks in its west column, the slot-state
macros and the noncoherent bank on its east edge, and its ports on the spine edge.

## State

Both levels have been taken to GDS. The partition is through a full `signoff run` after its ECO
stage (run P12, `SIGNOFF OPEN`: the IR drop is its one open item). The top (run T10) is routed
and finished; its full sign-off run (`signoff run signoff/ndola_corr.toml -j 12 --record`,
recorded in `runs/signoff.csv`) printed `SIGNOFF FAIL`: failed crossings (listed since),
drc, slack, electrical and sdc, all in `signoff/pending` with their figures; open: levels (the
partition's run is OPEN). Nothing is signed off.

RTL freeze: the RTL is frozen at commit `5ab7be2` (the tracking interface's skid register on the
early branch with its copy for the main tree, and the rate ready without the same-cycle take).
Later RTL changes need a reason from a report, a review or a failing test.

The figures below come from the runs named in the last column, recorded in `runs/`. P12 is the
partition of RTL `8da9885` (unchanged since) with the flow of `0b6c0c0`; its sign-off run is
recorded in `runs/signoff.csv`. T10 is the top of RTL `5ab7be2` with the flow of `0b6c0c0` on
P12's views.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | partition +8.9 ps (sign-off, extracted); top −36.0 ps on 4 of 22,153 endpoints (`rate_count` into the early `trk_rate_ready` register, TNS −70.7 ps); flat across both levels −36.0 ps in the top, −26.7 ps across the edge (`scan_in[28]` into a partition), +10.8 ps inside the partitions | P12, T10, `make check-flat-timing` |
| Hold at FF, 8 ps uncertainty | partition +1.2 ps; top −35.9 ps on 69 endpoints at FF (scan steps), −19.5 ps on 16 at SS; flat −22.1 ps across the edge at FF (partition `prof_data` into the collector, 48 endpoints), +3.3 ps inside the partitions | P12, T10, `make check-flat-timing` |
| Throughput, 8 × `TAPS` correlations per cycle, 256 | 256.00 | bench `test=workload` |
| Sample pin to every partition's buffer, at most 5 cycles, equal | 5 cycles in all eight, on the RTL and on the final netlists of both levels | `scripts/latency.sh` on T10 and P12 |
| Coherent read to write-back, at most 5 cycles | 2 cycles, RTL and final netlists | `scripts/latency.sh` on T10 and P12 |
| SLVT at most 35% of cells | partition 22.6% synthesized, 15.7% finished; top 16.2% synthesized, 10.1% finished | `scripts/slvt_share.sh` on P12, T10 |
| Partition 1:1.5, ports on the spine edge, 46% start | 108.5 × 162.75 um, all ports on the north edge on M5, 46% at placement, 50.5% finished | P12, `check_floorplan` |
| Top two rows of four, upper row mirrored, channels at most 12 um | 493.92 × 389.5 um, channels 11.98 and 12 um; partitions 74% of the core, the top's 48,856 cells cover 16% of the rest | T10, `check_floorplan` on its placed database |
| Tracking registers on an early branch, at most 150 ps at SS | 40 to 133 ps at SS (23 to 77 ps at FF); the top's other registers 578 / 673 / 820 ps (min / mean / max), each partition's pin plus its view's insertion 685 ps | T10 clock tree stage |
| Scan chains of at most 600 flops, each shifted through | partition 12 chains of 578 to 584 (7,002 flops); top 120 chains of 172 to 584 through the partitions (66,600 flops), all shifted on the final netlists | `scripts/scan_shift.sh` on P12, T10 |
| Cells, estimates: 21,000 per partition, 17,000 top | 40,677 per partition synthesized; top 37,109 synthesized and 48,856 finished (see below) | P12, T10 |
| Static IR drop, 0.5% partition, 2.5% top | partition 0.84% on VSS and 0.81% on VDD at the slot-state macros (see below); top 2.13% on both rails, fed at the bumps (240 VDD and 216 VSS points) | P12, T10 sign-off |
| Coverage, 90% of lines and branches | both levels pass sign-off's coverage (the partition's run gave 100%) | P12, T10 sign-off |
| Sign-off at both levels | partition `SIGNOFF OPEN`, the IR drop its one open item; top `SIGNOFF FAIL`: failed `electrical`, `slack`, `sdc`, `drc` (pending rows) and `crossings` (listed since); open `levels`; 23 checks passed, among them equiv, rtl, gatesim, bench, mutants, coverage, clocks, ir, lvs and routing | P12, T10 |

`TAPS` is 32, the top of its range: the locked throughput goal of 256 correlations per cycle needs
8 × `TAPS` = 256, and 32 is also the most that the noncoherent memory map holds. A smaller value
would come nearer the cell estimates only by missing the throughput, so the cell counts stand at
about twice the estimates. Most of the difference is storage that the specification asks for: the
three 64-sample buffers in flops, the dump register, the profile output queue, and at the top the
measurement FIFO, two profile buffers and the per-channel tables.

The partition's IR figure rests on more SRAM power than the specification assumes. The sign-off
command adds the specification's macro estimates (4, 5 and 2 mW) to the power that the macros'
typical-only Liberty views give for the workload, so it analyses 78.7 mW of SRAM power in a
partition against the 29 mW that the specification assumes. The row in `signoff/pending` gives both.

The tracking interface is timed from the clock pin, as the specification counts its 612 ps
(Timing budgets): the constraints give the `trk_` ports the clock without a reference pin, and
the tracking port registers, the measurement skid register and the core reset's synchronizer sit
on an early branch of the top's tree (40 to 133 ps at SS, run T10). The locked limits count the
`trk_` budgets from the mean clock arrival instead, and `signoff lock` refuses a configuration
that moves them (`timing.port.against`), so sign-off judges these ports against the mean; the
items that this splits are listed in `signoff/pending` with both readings.

## Open

- The top's timing (`signoff/pending`, run T10): setup −36.0 ps on the early `trk_rate_ready`
  register, whose rate FIFO count comes from the main tree with 296 ps to spare; hold −35.9 ps at
  FF on scan steps, which held +10 ps at global route; 15 pins over the slew limit on long-wire
  buffers. The ECO stage has run on the partition only; at the top it is the next step.
- Flat timing across both levels (`make check-flat-timing`, T10 with P12) fails where the levels
  alone pass: hold −22.1 ps at FF across the partition edge (the partitions' `prof_data` into the
  collector, 48 endpoints), which the top's sign-off with the partition's Liberty view does not
  see, and setup −26.7 ps from `scan_in[28]` into a partition, since the flat mean clock arrival
  includes the partitions' registers. Inside the partitions flat hold is +3.3 ps at FF.
- The tracking interface's budgets. The specification counts the 612 ps from the `core_clk` pin;
  the locked limits count them from the mean clock arrival, and `signoff lock` refuses a
  configuration that changes that. Sign-off's `sdc` check therefore fails on the `trk_` ports
  (inputs −680 to −68 ps, outputs 680 to 1,292 ps against the mean at SS); the rows in
  `signoff/pending` give both readings.
- The partition's IR drop, 0.84% against 0.5%, analysed at 78.7 mW of SRAM power where the
  specification assumes 29 mW (see above).
- The top's DRC: 40 markers of the M4 spacing rule (M4.S.2) at the south edge near the ring
  pins (x = 464 um, y = 13 to 15 um), where the router reported none. Not investigated yet.
- The top's full sign-off run (T10) failed `crossings` on the ring node's 109 unlisted crossings;
  the configuration now lists them and `signoff run --only crossings` passes (5 of 5 items), but
  the recorded full run predates that.
- The ring reset while a write waits at the dispatcher (design review R12) was fixed and shown
  with a scratch bench only; the top's ports cannot hold the dispatcher long enough for the bench.
- The bench's twelve runs take about 76 to 86 s together on a loaded machine, over the 40 s that
  `signoff` advises for gate simulation and mutants.
- Mutants pass their bars at both levels. Survivors: partition 1, 11, 90, 93, 94 and 101, top 15,
  24, 95 and 109 (numbers of `signoff run --only mutants`). Top 29 is now killed by
  `test=generation,readout_queue`, which fills partition 7's profile queue and restarts a slot in
  its middle. Read against the specification, the top's survivors cannot be seen at the ports:
  15 only moves the ring side's status copy within the 2 us status bound, 24 writes one
  slot-state macro half a cycle early, visible only in a same-address read and write that the
  design never makes, 95 repeats header reads that return the values already taken, and 109 is
  a redundant term.
- `scripts/check_floorplan.tcl` checks the top's outline, channels and pin sides on its placed
  database (T10: PASS); on a routed database it stops at a `dbWire` method that this OpenROAD
  lacks, so the routed layers are left to sign-off's `routing` check.
- The flat timing script reads copies of the clock gates' Liberty without the condition on their
  clock arc, since OpenSTA otherwise leaves the registers behind a clock gate unclocked in shift
  mode (6,201 endpoints on the partition).

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interfaces, design review, pictures |
| `rtl/` | SystemVerilog: `lib/` wrappers, `partition/`, `top/` |
| `model/` | bank-independent reference model |
| `tb/` | top-level testbench and the SRAM models written from the Liberty views |
| `constraints/` | SDC by level and mode |
| `flow/` | implementation flow per level, driven by make over ORFS |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `runs/` | table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout,
and ORFS in `$FLOW_HOME` with its ASAP7 platform. Nothing of the kit is copied into the repository;
`make kit` builds the run-time view lists of the release's memories, without the withdrawn
`fakeregfile_128x64`.

## Commands

- Test (what CI runs): `make ci`. On commit `13ce2ce` it printed `12 passed, 0 failed` after
  2,604 s on a clean clone, with other jobs loading the machine. It runs `signoff run --only
  lock,design,bench,mutants,coverage` at both levels, the four-state reset check and its bad
  input, the partition's flow through global placement with its gates, the scan shift simulation
  of the placed partition and its bad inputs, the floorplan check and its bad input, and `signoff
  run --early` on the placed partition and on the top's netlist.
- Flow: `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `abstract-`
  for `corr_partition` and `ndola_corr`. `eco-LEVEL` swaps threshold voltages on the finished
  database where sign-off's slew and setup limits are missed, and repairs and reroutes
  incrementally only where swaps are not enough; the final files and views come from it. Stages
  rerun when the content of their inputs changes; a stage's key holds no path of the checkout or
  the build folder, but holds the thread count (`THREADS`, 8 for the runs in `runs/`).
  `make BUILD=DIR ...` runs the flow in another folder. `make bump-sources` writes
  `signoff/ndola_corr.power.toml`, the IR analysis's bump feed points, from the top's floorplan.
- Own checks: `make own-checks` (four-state reset simulation, latencies, SLVT share, scan shift
  through every chain) and `make check-flat-timing` (flat timing of both levels' final netlists
  and parasitics, every mode and corner), each with a `-fails` target that shows it rejects a
  bad input.
