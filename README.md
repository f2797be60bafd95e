# Ndola-CORR

Ndola-CORR is the code-tracking correlator bank of a dual-frequency GNSS receiver, built on ASAP7
at 1.0625 GHz (941 ps) with the new SRAM release. It tracks 128 channels on GPS L1 C/A, GPS L5 and
Galileo E5a with 32 complex correlator taps per channel at 1/8-chip spacing, and turns each
channel's noncoherent power profile into a Teager-Kaiser first-path estimate, an early-minus-late
discriminator value and a code-phase correction. The block is eight hardened copies of the
partition `corr_partition` (16 channel slots, nine SRAMs each) under the top `ndola_corr`.

![corr_partition after placement](doc/pictures/corr_partition_placed.png)

The picture shows `corr_partition` after placement (run P6): the coherent banks in the west column,
the slot-state macros and the noncoherent bank on the east edge, and the ports on the spine edge at
the top. The top's placement (run T3) is in `doc/pictures/ndola_corr_placed.png`. Both pictures are
made by `make picture-LEVEL` (`scripts/layout_picture.tcl`).

## State

The trial netlist is complete: the specification, reference model, RTL and testbench, constraints by
mode, and both levels placed at 941 ps. Neither level has been routed through the flow's make
targets or signed off yet, so nothing is signed off. `signoff` has been run with
`--only lock,design,bench,mutants` and `--early` on both levels, and passes them. The figures below come from RTL
commit `ecc9d83` (unchanged since) and the runs named in the last column, which are recorded in
`runs/`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | partition +64.7 ps placed, +1.6 ps after clock tree and repair (placement parasitics); top +4.3 ps placed, ideal clocks | P6, T3 |
| Hold at FF, 8 ps uncertainty | partition +8.0 ps after clock tree and repair; top not yet (−43 ps with ideal clocks before its tree) | P6, T3 |
| Throughput, 8 × `TAPS` correlations per cycle, 256 | 256.00 | bench `test=workload` |
| Sample pin to every partition's buffer, at most 5 cycles, equal | 5 cycles in all eight | `make check-latency` on RTL |
| Coherent read to write-back, at most 5 cycles | 2 cycles | `make check-latency` on RTL |
| SLVT at most 35% of cells | partition 24.6% synthesized, 17.5% after clock tree; top 16.9% synthesized | P6, T3 |
| Partition 1:1.5, ports on the spine edge, 46% start | 108.5 × 162.75 um, all 187 ports on the north edge on M5, 46% at placement | P6, `check_floorplan` |
| Top two rows of four, upper row mirrored, channels at most 12 um | 493.92 × 389.5 um, channels 11.98 and 12 um | T3, `check_floorplan` |
| Scan chains of at most 600 flops | partition 12 chains of at most 583; top 23 core chains of 450 and one ring chain of 172 | P6, T2 |
| Cells, estimates: 21,000 per partition, 17,000 top | 39,971 per partition, 37,385 top (see below) | P6, T2 |
| Static IR drop, 2.5% top, 0.5% partition | not run | |
| Sign-off at both levels | not run past `--early` | |

`TAPS` is 32, the top of its range: the locked throughput goal of 256 correlations per cycle needs
8 × `TAPS` = 256, and 32 is also the most that the noncoherent memory map holds. A smaller value
would come nearer the cell estimates only by missing the throughput, so the cell counts stand at
about twice the estimates. Most of the difference is storage that the specification asks for: the
three 64-sample buffers in flops, the dump register, the profile output queue, and at the top the
measurement FIFO, two profile buffers and the per-channel tables.

## Open

- Routing, the final report, the partition's abstract and timing models from the routed database,
  the top's clock tree with the partition's insertion delay, IR drop, DRC and LVS, and a full
  `signoff run` at both levels (the next issue). The items are listed in `signoff/pending`.
- Coverage is not yet held in CI; it joins at RTL freeze.
- Mutants pass their bars at both levels, but survivors remain and need better tests: in the
  partition (28 of 30 and 15 of 20 caught) the sample buffer's start index and round tag, the
  slot state's restart shadow, context load and header capture reset, the profile order queue and
  the fold's bank-select enable; in the top (28 of 30 and 16 of 20, with one proved equivalent) the
  status-acknowledge synchronizer's reset value, a slot-state macro's write clock, the header step,
  the profile order queue, the correction unit's band decode and the update write decision.
- The bench's eleven runs take about 80 s together on a loaded machine, over the 40 s that
  `signoff` advises for gate simulation and mutants.
- The top drops 104 flops that drive nothing (bits of the detector's and discriminator's result
  registers); synthesis removes them, and the RTL should not have them.
- Scan chain ends drive their `scan_out` pins unbuffered, which shows as large slews at placement.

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

- Test (what CI runs): `make ci`. On commit `413e3e2` it printed `8 passed, 0 failed` after 1,802 s
  on a clean clone, with other jobs loading the machine; the partition's global placement in it
  repeated run P6 exactly (+68.4 ps). It runs `signoff run --only lock,design,bench,mutants` at both
  levels, the partition's flow through global placement with its gates, the floorplan check and its
  bad input, and `signoff run --early` on the placed partition and on the top's netlist.
- Flow: `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `abstract-` for
  `corr_partition` and `ndola_corr`. Stages rerun when the content of their inputs changes.
- Own checks: `make own-checks` (four-state reset simulation, latencies, SLVT share), each with a
  `-fails` target that shows it rejects a bad input.
