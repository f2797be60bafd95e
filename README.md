# Ndola-CORR

Ndola-CORR is the code-tracking correlator bank of a dual-frequency GNSS receiver, built on ASAP7
at 1.0625 GHz (941 ps) with the new SRAM release. It tracks 128 channels on GPS L1 C/A, GPS L5 and
Galileo E5a with 32 complex correlator taps per channel at 1/8-chip spacing, and turns each
channel's noncoherent power profile into a Teager-Kaiser first-path estimate, an early-minus-late
discriminator value and a code-phase correction. The block is eight hardened copies of the
partition `corr_partition` (16 channel slots, nine SRAMs each) under the top `ndola_corr`.

![ndola_corr routed](doc/pictures/ndola_corr_routed.png)

The picture shows the top `ndola_corr` routed and finished (run T12 before its ECO, `make
picture-final-ndola_corr`): the eight partitions in two rows, the upper row mirrored, the top's
logic on the spine between them and along the east channel, samples entering on the west edge,
the tracking interface and `core_clk` on the east edge, scan on the north edge and the ring at
the south-east corner. The partition alone (run P13, `make picture-final-corr_partition`) is in
`doc/pictures/corr_partition_routed.png`: the coherent banks in its west column, the slot-state
macros and the noncoherent bank on its east edge, and its ports on the spine edge.

## State

Both levels have been taken to GDS again after the first full pass. The partition (run P13, the bank
moved off the M5 strap that caused the top's M4.S.2 markers) prints `SIGNOFF PASS` with the limits
locked at RTL freeze. The top (run T12 on P13's views) is routed with 0 router violations and finished, but misses timing: setup −37.7 ps, hold −29.3 ps and 64 slew pins on the routed database (the flow's report on extracted parasitics). Its ECO made setup worse and was not taken, and its full recorded sign-off run on the finished database was still running at this stop (see below). Nothing of the top is signed
off.

RTL freeze: the RTL is frozen at commit `5ab7be2` and has not changed since. Later RTL changes
need a reason from a report, a review or a failing test.

The figures below come from the runs named in the last column, recorded in `runs/` and, for
sign-off, in `runs/signoff.csv`. P13 is the partition of RTL `8da9885` (unchanged since) with the
flow of `a80e07e`. T12 is the top of RTL `5ab7be2` with the flow of `3de70c1` on P13's views.
Every flow run used `THREADS=8`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | partition +13.7 ps (sign-off, extracted); top −37.7 ps on the routed database with its extracted parasitics (`tracking/rate_marks[*].discarded`, moved with the tracking registers onto the delayed tap, from the dispatcher), +3.3 ps at global route | P13, T12 |
| Hold at FF, 8 ps uncertainty | partition +0.8 ps; top −29.3 ps on the routed database, +10.0 ps at global route | P13, T12 |
| Flat timing across both levels | fails: setup −37.7 ps in the top and −28.4 ps across the edge (`scan_in[28]` into a partition's SI), hold −29.3 ps in the top and −14.1 ps across the edge at FF (10 endpoints, T10 −22.1 ps on 48); inside the partitions +1.1 ps hold at FF and +17.7 ps setup | `make check-flat-timing` on T12 with P13 |
| Throughput, 8 × `TAPS` correlations per cycle, 256 | 256.00 | bench `test=workload` |
| Sample pin to every partition's buffer, at most 5 cycles, equal | 5 cycles in all eight, on the RTL and on the final netlists of both levels | `scripts/latency.sh` |
| Coherent read to write-back, at most 5 cycles | 2 cycles, RTL and final netlists | `scripts/latency.sh` |
| SLVT at most 35% of cells | partition 22.6% synthesized, 15.9% finished; top 16.2% synthesized, 9.8% finished | `scripts/slvt_share.sh` on P13, T12 |
| Partition 1:1.5, ports on the spine edge, 46% start; outline at most 17,660 um² | 108.5 × 162.75 um = 17,658 um², all ports on the north edge on M5, 45.9% at placement | P13, `check_floorplan`, sign-off `goals` |
| Top two rows of four, upper row mirrored, channels at most 12 um; outline at most 192,400 um² | 493.92 × 389.5 um = 192,382 um², channels 11.98 and 12 um | T12, `check_floorplan` |
| Tracking registers on an early branch, at most 150 ps at SS | 43 to 131 ps at SS; the top's other registers 568 / 712 / 849 ps (min / mean / max) at the clock tree stage and 570 to 923 ps on the finished database (`scripts/clock_arrivals.sh`, over its 300 ps bound) | T12 clock tree stage |
| Scan chains of at most 600 flops, each shifted through | partition 12 chains of 578 to 584 (7,002 flops); top 120 chains of 172 to 584 through the partitions (66,600 flops), all shifted on the final netlists | `scripts/scan_shift.sh` on P13, T12 |
| Cells, estimates: 21,000 per partition, 17,000 top | 40,677 per partition synthesized, 46,469 finished; top 37,109 synthesized, 49,807 finished | P13, T12 |
| Static IR drop, 1.0% partition, 2.0% top | partition 0.84% on VSS and 0.81% on VDD at the slot-state macros; top 1.30% on VDD and 1.86% on VSS at partition 0's centre, at 719 mW with the partitions' power, fed at the bumps (`signoff run --only ir` on T12; T10 2.13% on the old grid) | P13, T12 sign-off |
| Coverage, 90% of lines and branches | partition 100% / 100%; top passes sign-off's bar | P13, T12 sign-off |
| Sign-off at both levels | partition `SIGNOFF PASS` (28 checks); top T12's full run had not finished at this stop; finished then: `clocks` FAILED (clock slew 395 ps on the delayed tap's 51 pins), and lock, size, placement, structure, design, equiv, grid, parasitics, corners, crossings, macros, power, bench, constrained, sdc, coverage, lvs, gatesim, routing and rtl passed | P13, T12 |

`TAPS` is 32, the top of its range: the locked throughput goal of 256 correlations per cycle needs
8 × `TAPS` = 256, and 32 is also the most that the noncoherent memory map holds. A smaller value
would come nearer the cell estimates only by missing the throughput, so the cell counts stand at
about twice the estimates. Most of the difference is storage that the specification asks for: the
three 64-sample buffers in flops, the dump register, the profile output queue, and at the top the
measurement FIFO, two profile buffers and the per-channel tables.

The partition's IR figure rests on more SRAM power than the specification assumes. The sign-off
command adds the specification's macro estimates (4, 5 and 2 mW) to the power that the macros'
typical-only Liberty views give for the workload, so it analyses 78.7 mW of SRAM power in a
partition against the 29 mW that the specification assumes, and the drop still passes.

### Closure of the first full pass

| Class (T10 / P12) | Cause found | Fix | Result |
|---|---|---|---|
| Top setup −36.0 ps, `rate_count` into the early `trk_rate_ready` | `rate_count` sat on the register tree's latest east leaf, 847 ps at SS | `rate_count` and the tracking registers at those leaves that the early branch drives hang on a chain of buffers from the register tree's root, 30 um away, at about 650 ps | `rate_count` at 657 ps at SS in T12; the path passes, but the `rate_marks` registers that moved with it miss setup by up to 37.7 ps from the dispatcher (open) |
| Top hold −35.9 ps at FF on scan steps | the collector's link gates were clocked 94 ps later once global route's repair buffered their long clock net (`scripts/clock_arrivals.sh`); the chains were ordered by the clock tree stage's arrivals | ECO stage at the top on the routed database, hold repaired to 8 ps with the extracted parasitics | T12's ECO repaired hold from −29.3 to −8.2 ps but left setup at −116.8 ps after rerouting 835 nets over 64 router iterations, so it was not taken (open) |
| Top slew, 15 pins | long-wire buffers of global route's repair | ECO stage at the top (`repair_design` and Vt swaps) | 64 pins in T12 before the ECO, 54 after it (open) |
| Top DRC, 40 lines of M4.S.2 | inside every partition: the grid's V4 pads onto the noncoherent bank's supply pins, cut down to the macro under an M5 strap, 36 nm from signal wire ends on the same tracks | the bank stands 0.384 um in from the core edge (P13) | P13 signed off; T12's recorded run had not reached `drc` at this stop |
| Top IR 2.13% against the new 2.0% | the analysis draws each partition's power at its centre, through M7 to M9 | M7 straps 0.608 um (the widest its rules allow), M8 and M9 straps 1.9 um every 8 um, bump model unchanged | VDD 1.30%, VSS 1.86% against 2.0% (T12, `--only ir`) |
| Flat hold −22.1 ps across the edge, setup −26.7 ps from `scan_in[28]` | OpenSTA's timing model writes clock-to-output from the latest arrival and sets derates aside inside its check arcs | the views' check values carry the partition's derated margins, and at TT and FF their clocked outputs the earliest arrival (`flow/common/abstract.tcl`); no exception was added | flat hold across the edge −14.1 ps at FF on 10 endpoints (T10 −22.1 on 48); the `scan_in[28]` setup across the edge is still −28.4 ps (open) |
| Partition IR 0.84% against 0.5% | the limit moved to 1.0% | none needed | passes (P13) |
| `trk_` sdc rows | the locked budgets now count from the `core_clk` pin | none needed | sign-off's `sdc` passes |

The attempts behind each fix, including the ones that failed, are in
`runs/p13_t11_t12_closure.rst`.

## Open

- The top (T12) misses timing. Setup −37.7 ps at SS on `tracking/rate_marks[*].discarded`,
  which moved onto the delayed tap with `rate_count` and `tracking/committed` and lost setup from
  the dispatcher's `passed_channel`; `rate_count` itself now passes. Hold −29.3 ps at FF: +10.0 ps
  at global route, lost in detailed routing as in T10. 64 pins over the slew limit on long-wire
  buffers. The top's ECO reached hold −8.2 ps and 54 slew pins but setup −116.8 ps after its router
  needed 64 iterations and two retries on DRT-1231, so it was stopped before publishing and T12's
  figures are the finished database's. The next attempts: the delayed tap only for registers
  whose inputs all come from the early branch or the tap itself, a strong last stage on the tap
  (its BUFx4 drives 51 clock pins at 395 ps of clock slew, which fails sign-off's `clocks`), and
  an ECO that clears the wires of the cells next to its new ones before routing.
- The top's clock arrivals on the finished T12 spread 570 to 923 ps at SS over its own
  registers, over the 300 ps bound of `make check-clock-arrivals` (T10: 590 to 857 ps).
- T12's recorded sign-off run (`signoff run signoff/ndola_corr.toml --record -j 7`, in a worktree
  of `ed0d9bb` over a copy of T12's finished files) was still running at this stop, so
  `runs/signoff.csv` still holds T10's top figures. That worktree lacked the partition's sign-off
  report, so the top's power analysis read each partition at 0 W (T10: 88.6 mW each) and its IR
  drop (0.41% on VDD, 0.39% on VSS) is not a result; a separate `--only ir` run with the report in
  place read 1.30% and 1.86% (above). The run's `slack`, `electrical`, `mutants` and `drc` had not
  finished.
- `make signoff` (both levels built to GDS with their ECO stages, recorded sign-off of the
  partition and then the top, and the own checks, with one summary) is in place, but it has not
  been run from a clean checkout in one piece: the runs above were its steps, run one by one on
  the same build folder.
- CI runs its steps in three lanes (`scripts/ci.sh`). A clean-clone run of `07c4a24` with
  `SIGNOFF_CORES=8` on a loaded machine printed `12 passed, 0 failed` after 2,508 s; the top's
  mutants alone took 1,678 s of it, so the 20-minute aim is not met. Its later commits change only
  the top's clock and hold scripts (`flow/ndola_corr/`), the ECO's routing retry and the stage
  rule of `eco-LEVEL`, which CI does not run, and the documents.
- The bench still takes about 70 to 80 s a run, over the 40 s that `signoff` advises. A trial
  that shortened the drains and waits cut its simulated time by 8% but stopped watching for late
  records after the drain, so it was not taken.
- Mutants pass their bars at both levels. Survivors: partition 1, 11, 90, 93, 94 and 101, top 15,
  24, 95 and 109 (numbers of `signoff run --only mutants`). Read against the specification, none
  can be seen at the ports:
  - Partition 1 moves the overrun start 512 samples back, which reads the same entries of the
    64-entry buffer, and the round already carries the buffer-overrun flag (Sample path and rounds).
  - Partition 11 moves the time tag's change one edge later, still between slot 15's dump and
    slot 0's header (Epochs and integration, Partition schedule).
  - Partition 90 lets the load's copy of the restart flag take the same value one edge earlier;
    it is read only at the load edge (Partition schedule, Slot control and updates).
  - Partition 93 reloads the burst context of a slot that is not running, which is never used
    and is loaded again at the next running burst (Sample path and rounds).
  - Partition 94 lets one step of a header fetch finish across a one-edge reset; the first
    profile after the reset restarts the fetch before any header goes out, and the stale fields
    show only on `prof_data` with `prof_valid` low, which the interface leaves undefined
    (Clocks, resets and modes).
  - Partition 101 keeps the fold register's clock running between fold reads, where it only
    copies a value it already holds (Coherent store schedule).
  - Top 15 only moves the ring side's status copy within the 2 us status bound, 24 writes one
    slot-state macro half a cycle early, visible only in a same-address read and write that the
    design never makes, 95 repeats header reads that return the values already taken, and 109 is
    a redundant term.
- The ring reset while a write waits at the dispatcher (design review R12) was fixed and shown
  with a scratch bench only; the top's ports cannot hold the dispatcher long enough for the bench.
- Sign-off's DRC samples windows of the layout. The M4.S.2 cause was found by reading the merged
  GDS at all 72 spots; the partition's own runs had no window there.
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

- Test (what CI runs): `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`
  at both levels side by side with a lane of the four-state reset check and its bad input, the
  partition's flow through global placement with its gates, the scan shift simulation of the
  placed partition and its bad inputs, the floorplan check and its bad input, and `signoff run
  --early` on the placed partition and on the top's netlist. `SIGNOFF_CORES` (15) is the whole
  run's budget.
- Sign-off of everything: `make signoff` builds both levels to GDS (ECO stages included), runs
  `signoff run --record` on the partition and then the top, and the own checks below, and ends
  with one summary; its log folder is `build/signoff_all/`.
- Flow: `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `abstract-`
  for `corr_partition` and `ndola_corr`. `eco-LEVEL` swaps threshold voltages on the finished
  database where sign-off's slew and setup limits are missed, and repairs and reroutes
  incrementally where swaps are not enough (the top repairs hold to 8 ps there); the final
  files and views come from it. Stages rerun when the content of their inputs changes; a stage's
  key holds neither the checkout's or build folder's path nor the thread count. `make BUILD=DIR
  ...` runs the flow in another folder. `make bump-sources` writes `signoff/ndola_corr.power.toml`,
  the IR analysis's bump feed points, from the top's floorplan.
- Hand-off: `make handoff` builds both levels through their abstract stages and collects each
  level's views in `build/handoff/LEVEL/`: the GDS (the top's with the partition merged in), the
  LEF abstract, Liberty timing models at slow, typical and fast, the final netlist, the SPEF, the
  SDC of each sign-off mode and a short README.txt. It fails when a view is missing, as `make
  handoff-fails` shows. The PDK has one extraction rules file with a single process corner, so
  one SPEF serves all three corners. Its fakeram and fakeregfile memories have one typical
  Liberty view, so the partition's slow and fast models, and the top's, which are built on them,
  carry typical memory timing and are estimates.
- Own checks: `make own-checks` (four-state reset simulation, latencies, SLVT share, scan shift
  through every chain), `make check-flat-timing` (flat timing of both levels' final netlists and
  parasitics, every mode and corner), `make check-floorplan-levels` (outline, channels, pins,
  macros, routing layers and scan chains on the placed and finished databases of both levels) and
  `make check-clock-arrivals` (clock arrival of every register of the finished top by group and
  clock gate, with a bound on the spread of its own registers), each with a `-fails` target that
  shows it rejects a bad input (`check-floorplan-fails` for the floorplan script).
