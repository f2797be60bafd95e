# Ndola-CORR

Ndola-CORR is the code-tracking correlator bank of a dual-frequency GNSS receiver, built on ASAP7
at 1.0625 GHz (941 ps) with the new SRAM release. It tracks 128 channels on GPS L1 C/A, GPS L5 and
Galileo E5a with 32 complex correlator taps per channel at 1/8-chip spacing, and turns each
channel's noncoherent power profile into a Teager-Kaiser first-path estimate, an early-minus-late
discriminator value and a code-phase correction. The block is eight hardened copies of the
partition `corr_partition` (16 channel slots, nine SRAMs each) under the top `ndola_corr`.

![ndola_corr routed](doc/pictures/ndola_corr_routed.png)

The picture shows the top `ndola_corr` routed and finished (run T30 of release 1.2 after its ECO,
`make picture-final-ndola_corr`): the eight partitions in two rows, the upper row mirrored, the
top's logic on the spine between them and along the east channel, samples entering on the west
edge, the tracking interface and `core_clk` on the east edge, scan on the north edge and the ring
at the south-east corner. The partition alone (`make picture-final-corr_partition`) is in
`doc/pictures/corr_partition_routed.png`: the coherent banks in its west column, the slot-state
macros and the noncoherent bank on its east edge, and its ports on the spine edge. That picture was
drawn from P25 of release 1.1, and the one drawn from P29 of release 1.2 is the same file byte for
byte. Earlier releases' pictures are in the trees of their commits.

## State

Release 1.2 (commit `07ee54b`) is signed off at both levels. One `make signoff THREADS=8
SIGNOFF_CORES=12 PARTITION_SIGNOFF_CORES=6` of that commit, from an empty build folder (25 and 26
December, 21:21 to 01:33 UTC, 15,087 s), printed `13 passed, 0 failed`: partition run P29 gave
`SIGNOFF PASS corr_partition: 28 passed` and top run T30 gave `SIGNOFF PASS ndola_corr: 29
passed`, both with the locked limits compared, and every own check passed
(`runs/p29_t30_release.rst`). `signoff/pending` is empty.

Release 1.2 carries two mends of the top's RTL since release 1.1, each with bench programs that
fail without it. The partition's RTL is unchanged.

- The ring node rejoins the ring side under a handshake of its own after every core reset
  (`e0f02c3`; programs `core_first` and `reset_write`, `26d73ea`), so that no ring write answered
  before or during a core reset acts after it. On release 1.1 such a write could act after a
  short core reset, and a power-up with `core_rst_n` released first could perform a write.
- The top reads the partitions' `prof_valid` and `upd_ready` as low at edges *m* = 0 to 2 after
  every core reset, whatever its width and whatever values the registers take at power-up, so
  that the profile collector never waits on a link that the partition's reset has since cleared
  (`6137328`, then `146eb4b`). On release 1.1 a core reset of one to three edges in traffic could
  stop profile collection. The program `link_reset` (`a00c7a0`) takes short resets in traffic
  and fails on the RTL before `6137328` with 18 errors. `make check-power-up` (`7f74cdf`) runs the
  program `power_up` from 300 power-ups with random register values and a one-edge core reset.
  It failed 5 of 300 on the RTL before `146eb4b` and passes all 300 on it (P29 and T30's run).

Release 1.2's top keeps less timing margin than release 1.1's: +6.3 ps of setup at SS and
+0.13 ps of hold at FF at sign-off, against +25.2 and +5.5 ps (Open gives the cause).

RTL freeze: the RTL was frozen at commit `5ab7be2`. The changes since are the two mends above, so
that no register of the top acts on a ring write or on a partition's output from before a core
reset, at any reset width.

The bench has one program more than release 1.2's sign-off ran: `restart_offset` (`f0b097e`)
disables a slot while a correction's offset acts, enables it again and requires the new use to
start with the offset 0 (specification, Slot control and updates). It runs after `generation` at
both levels, so that neither set has more than twelve runs. On an RTL copy whose burst fields
lose the restart flag (`tests/cases/restart_flag_not_loaded.patch`), which every earlier run
passed, all four records of the new use differ from the model's; `make
check-restart-offset-fails` builds the RTL bench on that copy and passes only when the program
fails there (it ran once, outside CI). The RTL is unchanged. Release 1.2's layouts, built again
from an empty build folder in a clean clone with an empty HOME (P30, T31), passed sign-off with
this bench: `SIGNOFF PASS corr_partition: 27 passed` (lock N/A in that clone, then passed alone)
and `SIGNOFF PASS ndola_corr: 29 passed`, both with P29's and T30's figures, every own check and
`make check-rebank` passing (`runs/p30_t31_restart_offset.rst`). Those steps ran by hand, not as
one `make signoff`.

The figures below are release 1.2's, from the runs named in the last column, recorded in
`runs/`. The own checks on P29 and T30 ran inside `make signoff`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | partition +25.5 ps (`prof_ready` into `link/prof_data[11]`); top +6.3 ps (`correction/scale[7]` into `correction/product_low[22]`); sign-off, every mode and corner | P29, T30 |
| Hold at FF, 8 ps uncertainty | partition +6.9 ps at FF (`state/word[45]` into a scan input of `samples/bands[2].entries[40].value[7]`); top +0.13 ps at FF (`detector/pairs[6].odd_stored[31]` into `detector/hits[11]`), +11.3 ps at TT and +11.7 ps at SS (sign-off) | P29, T30 |
| Flat timing across both levels | `flat_timing PASS`: setup met everywhere (top +6.3 ps, inside the partitions +58.2 ps, across the edge +193.5 ps at SS); hold met everywhere (top +0.1 ps, inside the partitions +6.9 ps, across the edge +6.6 ps at FF; across the edge +2.0 ps at SS) | `make check-flat-timing` on T30 with P29 |
| Throughput, 8 × `TAPS` correlations per cycle, 256 | 256.00 | bench `test=workload`, P29 and T30 sign-off |
| Sample pin to every partition's buffer, at most 5 cycles, equal | 5 cycles in all eight, on the RTL and on the final netlists of both levels | `scripts/latency.sh` on P29 and T30 |
| Coherent read to write-back, at most 5 cycles | 2 cycles, RTL and final netlists | `scripts/latency.sh` on P29 and T30 |
| SLVT at most 35% of cells | partition 22.6% synthesized, 17.5% finished; top 17.0% synthesized, 11.9% finished | `scripts/slvt_share.sh` on P29, T30 |
| Partition 1:1.5, ports on the spine edge, 46% start; outline at most 17,660 um² | 108.5 × 162.75 um = 17,658 um², all ports on the north edge on M5, 45.9% at placement | P29 sign-off `goals`, `check_floorplan` |
| Top two rows of four, upper row mirrored, channels at most 12 um; outline at most 192,400 um² | 493.92 × 389.5 um = 192,382 um², channels 11.98 and 12 um | T30, `check_floorplan` |
| Tracking registers on an early branch, at most 150 ps at SS | 41.0 to 126.3 ps at SS; the top's main tree spreads 140.8 ps at SS (600.3 / 661.9 / 741.1 ps min / mean / max over 10,145 registers); its taps (reset synchronizer, head registers, delayed tap) 424.8 to 648.8 ps | T30 finished, `make check-clock-arrivals` |
| Scan chains of at most 600 flops, each shifted through | partition 12 chains of 578 to 584 (7,002 flops); top 120 chains of 175 to 584 through the partitions (66,607 flops), all shifted on the final netlists | `scripts/scan_shift.sh` on P29, T30 |
| Cells, estimates: 21,000 per partition, 17,000 top | 40,677 per partition synthesized, 41,649 finished; top 37,204 synthesized, 43,777 finished; by unit in the specification (Cells by unit, P29 and T30) | P29, T30; `make unit-table RUNS="P29 T30"` |
| Static IR drop, 1.0% partition, 2.0% top | partition 0.84% on VSS and 0.81% on VDD at the slot-state macros; top 1.30% on VDD and 1.85% on VSS at partition 0, 716 mW with the partitions' power, fed at the bumps | P29, T30 sign-off |
| Coverage, 90% of lines and branches | partition 100% / 100%; top 99.7% / 99.5% | P29, T30 sign-off |
| Sign-off at both levels | partition `SIGNOFF PASS corr_partition: 28 passed` with the locked limits compared; top `SIGNOFF PASS ndola_corr: 29 passed`; one `make signoff` of `07ee54b` from an empty build folder, `13 passed, 0 failed` | P29, T30 |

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
| Top setup −36.0 ps, `rate_count` into the early `trk_rate_ready` | `rate_count` sat on the register tree's latest east leaf, 847 ps at SS | `rate_count` and the tracking registers at those leaves that the early branch drives hang on a chain of buffers from the register tree's root, now with a BUFx12 drive and a BUFx8 leaf for every 12 clock pins, and only registers that keep 80 ps of setup after the move | the delayed tap at 644 to 649 ps at SS on the finished T13 (T12 drifted from 657 to 543 ps); setup met at both levels in flat timing (T12 −37.7 ps on `rate_marks`) |
| Top hold −35.9 ps at FF on scan steps | the collector's link gates were clocked 94 ps later once global route's repair buffered their long clock net; the core reset's synchronizer on the early branch fed the whole main tree, some 540 ps later at FF, through buffers 2.5 times slower at SS (T12's band-table misses); the resizer weighs a hold buffer against the setup slack at the driver, so it padded no path whose driver also feeds the early branch; the ECO timed the nets it changed with no wires | the reset synchronizer on a tap of its own at 445 ps; the top's hold pads on the pin nearest the start that leaves setup room, for every path below −60 ps at the clock tree stage and below 3 ps on the ECO's extracted wires; the ECO reads the SPEF over placement estimates and routes what is left in sessions of its own | T13: −3.7 ps on one endpoint after the ECO; T14: +10.0 ps at the clock tree stage and at global route, −10.5 ps routed, +3.5 ps after the ECO with its hold pads on the extracted wires; sign-off's hold passes (+3.5 ps at FF, +8.2 ps at SS) |
| Top slew, 15 pins | long-wire buffers of global route's repair; `repair_design` skips clock nets and judged unchanged nets on estimates | the ECO splits each wire over the limit with a buffer at its middle, clock nets too, after the swaps and again on the extracted wires | T14: 11 pins routed, 0 after the ECO; sign-off's `electrical` passes |
| Top DRC, 40 lines of M4.S.2 | inside every partition: the grid's V4 pads onto the noncoherent bank's supply pins, cut down to the macro under an M5 strap, 36 nm from signal wire ends on the same tracks | the bank stands 0.384 um in from the core edge (P13) | T13 and T14: sign-off's `drc` passes (T14: 0 markers judged in the 390 of 1,950 windows it drew) |
| Top IR 2.13% against the new 2.0% | the analysis draws each partition's power at its centre, through M7 to M9 | M7 straps 0.608 um (the widest its rules allow), M8 and M9 straps 1.9 um every 8 um, bump model unchanged | T14: VDD 1.30%, VSS 1.86% against 2.0% (T13: 1.30% and 1.86%) |
| Flat hold −22.1 ps across the edge, setup −26.7 ps from `scan_in[28]` | OpenSTA's timing model writes clock-to-output from the latest arrival, sets derates aside inside its check arcs, and takes every input margin at an instant edge (52 ps optimistic behind the top's 220 ps scan wire); in functional mode the scan input path is also false, with `scan_en` low every scan flop loads D | the views carry derated check margins, the earliest clock-to-output at TT and FF, and setup tables over the input transition (`flow/common/abstract.tcl`); functional mode drops setup from the 120 scan inputs and keeps hold, and sign-off lists them as static | T14 with P14: across the edge setup +157.5 ps at SS, hold +9.6 ps at FF (T13 with P13: +160.2 ps, +3.9 ps) |
| Partition IR 0.84% against 0.5% | the limit moved to 1.0% | none needed | passes (P13) |
| `trk_` sdc rows | the locked budgets now count from the `core_clk` pin | none needed | sign-off's `sdc` passes |
| Top clock slew 395 ps (T12's delayed tap) | one BUFx4 drove 51 clock pins over 150 um; in T14 the tree builder hung one register on a trunk net, and no step of the flow judged the typical corner, where the limit applies | drive and leaf buffers (above); the ECO's clock slew step gives each clock pin over 55 ps at TT a leaf buffer (`347a740`) | T13: sign-off's `clocks` passes (59.1 ps at TT against 60 ps); T14: 70.6 ps on that register; T14c: 47.4 ps on the worst register after the step (the ECO's extraction, which read T14's 70.56 ps as sign-off did); T15: the step buffered that register (68.6 ps before) and 7 others at 57 to 60 ps, and its full sign-off passed `clocks` (48.8 ps on the worst pin); T16: the step buffered that register (70.6 ps) alone, and sign-off passed `clocks` (47.4 ps) |
| Flat hold −3.6 ps at SS from `scan_in[102]` (T15 with P15) | the constraints time the port against the mean clock arrival of the registers; at the top alone that mean is the top's (750.6 ps at SS), in flat timing it includes the partitions' registers (732.3 ps), as the specification's "block's mean" reads | the top's flow asked the block-mean inputs for 20 ps more hold (`fc12973`); since `a5fc0c6` only the ECO asks it | T17, with it from the clock tree stage on, met hold in flat timing but missed setup at sign-off by 13.0 ps on the sample bus, over-padded before routing; T18, with it in the ECO only, passes sign-off (setup +16.0 ps, hold +3.5 ps) and flat timing (top hold +8.2 ps at SS) |

The attempts behind each fix, including the ones that failed, are in
`runs/p13_t11_t12_closure.rst`, `runs/t13_top_closure.rst`, `runs/p14_t14_clean_checkout.rst`,
`runs/p15_t15_make_signoff.rst`, `runs/p16_t16_release_attempt.rst`, `runs/p17_t17_release.rst`
and `runs/p18_t18_release.rst`.

## Open

- Release 1.2's top keeps +6.3 ps of setup at SS and +0.13 ps of hold at FF at sign-off (flat
  timing: +0.1 ps of hold at FF). Its ECO swapped threshold flavours to +23.4 ps of setup in its
  first session. Its clock slew step then gave 17 registers' clock pins a leaf buffer (56.8 to
  93.4 ps at TT before, none over 55 ps after), which clocks those registers about 28 ps later at SS
  (`correction/scale[7]` from 711.2 to 739.6 ps, `make check-clock-arrivals` on the base and the
  finished database), and
  the worst setup path now starts at one of them (`correction/scale[7]`). The next extraction read
  +6.8 ps. The swaps run only in the ECO's first session, so no later step took that setup back,
  and the hold pads placed on the extracted wires then ended at +0.13 ps. Swapping again after
  the clock slew rounds is a change of the ECO and needs a new layout, and it was not made.
- Release 1.2's `make signoff` ran in the working checkout at `07ee54b`, clean and with an empty
  build folder, not in a clean clone with an empty HOME as release 1.1's did. While it ran only
  documents that no stage reads were edited in that checkout (`doc/integration.rst`).
- The `upd_ready` half of the top's reads of the partitions after a core reset is argued, not
  shown by the bench: no program has an update in flight at a short core reset or at power-up.
  The argument is in `rtl/top/ndola_corr.sv` (a word reaches a dispatcher slice no earlier than
  three edges after the top's logic leaves reset).
- `make check-power-up` runs in `make signoff` and in `own-checks`, not in CI: its bench build and
  300 runs take about nine minutes on four cores. `power_up` is in none of sign-off's twelve
  bench runs, since it must start at time 0 and would change the start of every program after it,
  so sign-off's gate-level runs don't take it.
- The bench program `link_reset` runs after `reset_write` in one run, since sign-off's `design`
  check allows at most twelve bench runs; the design file's thirteenth run failed it.
- The head tap takes the first net of the register tree at or below 615 ps at SS, which was
  548 ps on T30's tree, so the paths into the head registers lose setup against the target's
  placement. They keep +30.3 ps or more at T30's sign-off (T27: +48.6 ps). The head tap's delay
  chain (branch `head-tap-delay`, clock tree stage trial T24h) is not taken: it moved the limit to
  the paths out of the head registers.
- The main-tree spread (140.8 ps at SS on T30, 146.3 ps on T25) meets 150 ps. The head tap, the
  delayed tap and the reset tap keep absolute targets, which the balance moves the tree under.
- The flow's constraints read `partitions[2].partition/scan_in[3]` at -12.2 ps at T30's global
  routing. Sign-off does not time that path for setup in either mode.
- Review finding C4 (SRAM input setup kept at the clock move, read on placement estimates) is
  open (`doc/design_review.rst`).

- The whole `make signoff` takes three to four and a half hours on an idle machine (release 1.0:
  10,668 s, release 1.2: 15,087 s with the top's ECO at 1.6 hours), and the top's sign-off needs most of the machine's 47 GB:
  nothing large should run beside it.
- The block-mean reference: the specification times the sample bus, `scan_en` and the scan
  inputs against the block's mean clock arrival. Sign-off and the flow at the top see only the
  top's registers (mean 750.6 ps at SS on T15), flat timing also the partitions' (732.3 ps), so
  its reference is about 15 ps earlier and a hold margin under about 15 ps at the top can fail
  in flat timing (T15: −3.6 ps at SS on `scan_in[102]`). The ECO's 20 ps margin (`a5fc0c6`)
  covers it (T18: flat timing passes); the sample bus's setup window at SS is about 410 ps and
  its hold at FF needs about 100 ps (T17), and the hold repairs before routing pad it well past
  that (T16 and T18: 12 hold buffers on `smp_data[13]`, setup +37 ps).
- The ECO's setup repair on the top cannot mend a path by removing a buffer (`1a28905`); T15's
  one endpoint under the repair's 5 ps margin, `partitions[7].partition/scan_in[3]`, stayed at
  +2.82 ps on the flow's constraints.
- The integration notes (`doc/integration.rst`) give the figures of P29 and T30, with a short list
  of those not measured again.
- CI (`make ci`, three lanes): a clean-clone run of `f0b097e` (the program `restart_offset`) with
  an empty HOME and `SIGNOFF_CORES=7`, beside a layout build on eight threads, printed `12 passed,
  0 failed` after 2,769 s; the partition's function lane, on one core, took all of it (mutants
  2,766 s). A clean-clone run of `1e64294` (release 1.2's records) with an
  empty HOME and `SIGNOFF_CORES=15` on an idle machine printed `12 passed, 0 failed` after 826 s.
  Earlier clean-clone runs with an empty HOME and `SIGNOFF_CORES=4` on a
  machine loaded with the release 1.1 runs printed `12 passed, 0 failed` for `deb0cc2` (2,726 s),
  `b53ef85` (3,134 s) and `54af1d3` (2,840 s); one of `ed574e4` with `SIGNOFF_CORES=12` on an
  idle machine took 1,090 s, and one of `0477ddd` (release 1.1's records) 1,138 s. One of `26d73ea` (the ring node's mend and
  its tests) with `SIGNOFF_CORES=5` beside the layout runs printed `12 passed, 0 failed` after
  4,513 s. A clean-clone run of `e48f1ca` with an empty HOME and
  `SIGNOFF_CORES=15` on an idle machine printed `12 passed, 0 failed` after 531 s; one of `11cac92`
  took 592 s, one of `36564c2`
  took 553 s; one of `ae30ba9` took 1,014 s, one of `debc169` with `SIGNOFF_CORES=12` took 761 s, and
  one of `aea9e73` with `SIGNOFF_CORES=4` on a machine loaded with the top's routing 2,515 s. The
  20-minute aim holds only with most of the machine.
- The bench's twelve runs took 42 s in all in P18's sign-off and 48 s in T18's, over the 40 s that
  `signoff` advises. A `perf` profile of the workload run (T18's bench binary, 4.3 s alone) put
  43% of the time in the partitions' RTL and 46% in Verilator's trigger evaluation, whose 2,007
  triggers are all but 3 the design's gated clocks (1,536 of them the sample buffer's entry
  clocks), so the bench's own code has little to give. A trial that shortened the drains and
  waits cut its simulated time by 8% but stopped watching for late records after the drain, so
  it was not taken. With the programs added since release 1.1, the top's twelve runs took 187 s in
  all in the CI dry run of `16c9a2d` on a loaded machine (`link_reset` about 12 s of it), and with
  `restart_offset` (3.3 s alone) 130 s at the top and 109 s in the partition in that of `f0b097e`.
- Mutants pass their bars at both levels. Survivors: partition 1, 11, 90, 93, 94 and 101, top 14,
  25, 95 and 109 (numbers of `signoff run --only mutants` in the CI dry runs of `16c9a2d` and of
  `f0b097e`, which drew the same survivors with `restart_offset` in the bench). Read against the specification, none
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
  - Top 14 starts the core side's copy of the status acknowledge low after a core reset, so the
    core asks for a new status a few edges earlier, which only moves the ring side's status copy
    within the 2 us status bound (the counts are zero after the reset either way), 25 writes one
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
- The partition's views beyond a 320 ps input transition are extrapolated from the table's last
  two entries; partition 0's `scan_in[6]` and `scan_in[9]` were driven at about 1 ns in T12.
- The rebank evidence with both final netlists at once (`make check-rebank`) ran from one start
  only, on P19 and T19 (release 1.0's flow rebuilt), on P25 and T25 (release 1.1) and on P29 and
  T30 (release 1.2), where all twelve runs passed each time; sign-off's random and all-ones starts
  were not repeated for that pairing.

## Release 1.0

Release 1.0 is commit `74b5c1e`. Its figures come from one `make signoff THREADS=8
SIGNOFF_CORES=10` on a clean clone of that commit with an empty build folder and an empty HOME
(22 December, 10,668 s): partition run P18 and top run T18, both `SIGNOFF PASS`, and every own
check passing (`runs/p18_t18_release.rst`). `make handoff` on that build wrote the views of both
levels (`build/handoff/`, 102 s). Later commits change records and documents, and the script
`scripts/unit_table.sh` (with `unit_table.tcl`), which builds no part of the design: it now gives
the ECO's cells and the gates that timing repair cloned rows of their own, and wrote the cells by
unit from the release build. With the release come the memory map (`doc/memory_map.rst`), the
integration notes (`doc/integration.rst`, on P18 and T18), the cells by unit (P18 and T18) and the
rebank evidence in the specification (P18 and T18), as they stand in the tree of `74b5c1e`; the
tree now gives release 1.1's. To rebuild it: check out `74b5c1e`, then `make signoff THREADS=8
SIGNOFF_CORES=10` and `make handoff THREADS=8`.

## Release 1.1

Release 1.1 is commit `6799c6e`. Its figures come from one `make signoff THREADS=8
SIGNOFF_CORES=10` on a clean clone of that commit with an empty build folder and an empty HOME
(23 December, 06:01 to 08:51 UTC, 10,211 s, `12 passed, 0 failed`): partition run P25
(`SIGNOFF PASS corr_partition: 28 passed`, the locked limits compared) and top run T25
(`SIGNOFF PASS ndola_corr: 29 passed`), and every own check passing (`runs/p25_t25_release.rst`).
`make handoff THREADS=8` on that build then wrote the views of both levels (`build/handoff/`,
148 s, 10 files for each level). The commits after it that change the design lead to release
1.2.

Release 1.1 takes out the hold repair that release 1.0 carries (4,157 hold buffers in the
partition, 8,022 at the top) at its causes, and balances the top's main tree to within 150 ps at
SS, with every release 1.0 target still met and the RTL and the bench unchanged. The causes,
found by `make hold-classes` on release 1.0's flow rebuilt (P19, T19), are the SRAMs' clocks
(2,734 of the partition's hold cells stand at SRAM inputs), the scan order (994 and 3,636 cells on
scan hops across clock gates) and the hold buffer itself (BUFx2, about 12 ps at FF). The clock
tree stage now feeds each SRAM's clock from an earlier tap of the register tree, orders each scan
chain along the clock tree and repairs hold with the kit's hold cells, turning them back into
buffers on paths with little setup room; the partition's views give the registers' clock
insertion; at the top a balance step (`flow/ndola_corr/balance.tcl`) moves late leaves and clock
gates to earlier nets and puts delay in front of early ones; and the top's ECO swaps threshold
flavours on the routed database until setup reads 20 ps (5 ps before, which left T24 at +6.5 ps
on the head tap's paths). The clock and scan changes were reviewed by one reviewer with no part in
them (`doc/design_review.rst`): the first (C1 to C5) after its first runs, the balance (B1 to B12)
before its first trial and its revision (R1 to R8) during it.

Against release 1.0 (P18, T18), on the finished databases of the release runs. Hold cells come
from `make hold-classes`, the spread from `make check-clock-arrivals`, clock tree cells from `make
unit-table`, the rest from sign-off:

| Figure | Release 1.0 (P18, T18) | Release 1.1 (P25, T25) | Target |
|---|---|---|---|
| Hold buffers and pads, partition | 4,157 cells, 303.0 um² | 413 cells, 41.1 um² | at most 2,078 cells and 151 um² (met) |
| Hold buffers and pads, top | 8,022 cells, 585.9 um² | 2,430 cells, 218.6 um² | at most 4,011 cells and 293 um² (met) |
| Top main-tree spread at SS | 247.1 ps (647.3 to 894.4) | 146.3 ps (616.0 to 762.3) | at most 150 ps (met) |
| Setup at SS, sign-off | partition +13.7, top +16.0 ps | partition +25.5, top +25.2 ps | not lower (met) |
| Hold at FF, sign-off | partition +1.1, top +3.5 ps | partition +6.9, top +5.5 ps | met |
| Every release 1.0 target, own checks, flat timing | met | met (State above) | met |
| Finished standard cells | 46,474 and 48,917 | 41,649 and 43,384 | |
| Cell area | 6,520.9 and 7,862.0 um² | 6,125.5 and 7,501.1 um² | |
| Clock tree cells | 1,733 (285 um²) and 2,369 (404 um²) | 1,740 (287 um²) and 2,629 (434 um²) | |
| `power_mw` with the workload | 88.65 and 719.38 | 88.31 and 716.56 | |

The record of each run that decided something is in `runs/p19_p22_hold_recovery.rst`,
`runs/p23_t24_balance.rst` and `runs/p25_t25_release.rst`. With the release come the integration
notes (`doc/integration.rst`, on P25 and T25) and the cells by unit (`doc/units.rst`, P25 and T25).
To rebuild it: `make signoff THREADS=8 SIGNOFF_CORES=10`, then `make handoff THREADS=8`.

## Release 1.2

Release 1.2 is commit `07ee54b`. Its figures come from the one `make signoff` of State above
(P29, T30, `runs/p29_t30_release.rst`). `make handoff THREADS=6` on that build then wrote the
views of both levels (`build/handoff/`, about 165 s, 10 files for each level, whose layouts,
netlists, parasitics, abstracts and timing models equal the build's final files and views under
`cmp`). Later commits change records and documents only.

Release 1.2 mends the two faults of release 1.1's top RTL that State lists, with their bench
programs and `make check-power-up`. The partition's RTL, its flow and its layout are release
1.1's: P29's ECO ended at P25's figures, its sign-off wrote P25's figures, and its picture is P25's
byte for byte. The top's flow adds the ECO's wire splits along the routed wire and its clock slew
rounds on every extraction (`16c9a2d`). The rebank evidence with both final netlists passed all
twelve of the top's runs (`make check-rebank`, specification, Rebank evidence).

Against release 1.1 (P25, T25), on the finished databases of the release runs. Hold cells come
from `make hold-classes`, the spread from `make check-clock-arrivals`, clock tree cells from `make
unit-table`, the rest from sign-off:

| Figure | Release 1.1 (P25, T25) | Release 1.2 (P29, T30) |
|---|---|---|
| Setup at SS, sign-off | partition +25.5, top +25.2 ps | partition +25.5, top +6.3 ps |
| Hold at FF, sign-off | partition +6.9, top +5.5 ps | partition +6.9, top +0.13 ps |
| Hold buffers and pads | 413 cells (41.1 um²) and 2,430 (218.6 um²) | 413 cells (41.1 um²) and 3,012 (272.1 um²) |
| Top main-tree spread at SS | 146.3 ps (616.0 to 762.3) | 140.8 ps (600.3 to 741.1) |
| Top clock slew at TT, worst pin | 51.3 ps | 54.5 ps |
| Finished standard cells | 41,649 and 43,384 | 41,649 and 43,777 |
| Cell area | 6,125.5 and 7,501.1 um² | 6,125.5 and 7,539 um² |
| Clock tree cells | 1,740 (287 um²) and 2,629 (434 um²) | 1,740 (287 um²) and 2,334 (404 um²) |
| `power_mw` with the workload | 88.31 and 716.56 | 88.31 and 715.78 |

The top's hold cells stay within release 1.1's targets (at most 4,011 cells and 293 um²), and its
spread within 150 ps. To rebuild it: `make signoff THREADS=8 SIGNOFF_CORES=12
PARTITION_SIGNOFF_CORES=6`, then `make handoff THREADS=8`.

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
- Sign-off of everything: `make signoff THREADS=8 SIGNOFF_CORES=10` builds both levels to GDS
  (ECO stages included), runs `signoff run --record` on the partition beside the top's build and
  then on the top, with the own checks below beside the top's sign-off, and ends with one
  summary; its log folder is `build/signoff_all/`. `THREADS` is make's (4 unless given on the
  command line); the partition's sign-off takes `PARTITION_SIGNOFF_CORES` (4).
- Flow: `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `abstract-`
  for `corr_partition` and `ndola_corr`. `eco-LEVEL` swaps threshold voltages on the finished
  database where sign-off's slew and setup limits are missed, splits long wires over the slew
  limit halfway along their route, and repairs and reroutes incrementally where that is not enough (the top swaps and
  repairs setup to 20 ps and hold to 8 ps there; the setup repair removes no buffers). Later sessions, one step each, route what
  violations are left, extract, give every clock pin over 55 ps at the typical corner a leaf
  buffer (a session with that corner alone, repeated on every new extraction, at most three
  rounds of buffers), split wires still over the slew limit and, in a later session, at
  the top, put hold pads on every path below 3 ps on the extracted wires. A split buffer goes
  halfway along the routed wire, outside the partitions; the final files and views come from the stage. Stages rerun when the content of their inputs changes; a stage's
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
  `make check-clock-arrivals` (clock arrival of every register of the finished top by group,
  clock gate and branch, with a bound on the spread of its main tree), `make check-banks` (every
  address of the 32 coherent banks written and read in the RTL bench) and `make unit-table
  RUNS="P T"` (cells, flops and area by unit into `doc/units.rst`), `make hold-classes RUNS="P T"`
  (every hold cell of both finished levels by the path that it serves, with a typical path's clock
  arrivals, clock-to-output, wire and requirement at FF) and `make check-rebank` (the bench's
  twelve runs on both final netlists at once, about eight minutes), each with a `-fails` target
  that shows it rejects a bad input (`check-floorplan-fails` for the floorplan script).
