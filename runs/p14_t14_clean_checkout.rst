P14 and T14: both levels from a clean checkout, and the ECO in sessions
======================================================================

This record covers the runs of 21 December: the ECO stage taken apart into sessions on T13's
routed database (T13e), ``make signoff`` on a clean clone of ``a3b8373`` (P14 and T14), and the
top T14 finished with the ECO of ``1699a3c``. Every flow run used ``THREADS=8`` unless stated.

What T13 left
-------------

T13's recorded sign-off missed hold on two endpoints (−3.7 ps at FF, −1.7 ps at SS) and the slew
limit on two pins: ``ring/wire8936/A`` (398 ps, on a net that the database marks as a clock net,
a 112 um wire into a clock gate of the ring clock, which ``repair_design`` skips) and
``wire8676/A`` (325 ps, at the end of a 113 um wire). Its ECO stage had been finished by hand,
so make's key of it was not written.

ECO changes
-----------

``a3b8373``:

* Pins over the slew limit after the threshold-voltage swaps get a buffer at the middle of
  their wire (``split_wire``), on a net of the same type, so clock nets too. The resizer stops on
  the split nets (EST-0104) until the estimates are made again and the SPEF read once more, as
  after the swaps; the SPEF then drops the moved pin from each split net (STA-1651), and those
  nets are timed on estimates until they are extracted.
* The top's hold pads can run on the finished database: in ECO mode they keep the extracted
  parasitics, and every round takes each path below the threshold, since padding an endpoint's
  worst start can bring up its next start (the trial on T13: ``tracking/in_address[3]`` went
  from −3.7 ps to +0.6 ps on a second start).
* ``make signoff`` runs the partition's sign-off beside the top's build, and the own checks
  beside the top's sign-off.

``9834637``, after T13e's first attempt (below):

* The repair's session routes once. Later sessions (``flow/common/eco_next.tcl``, one step a
  session, at most ten) route the violations left, extract, place the hold pads and finish.
* The stage recipe now fails the stage when a step fails. Before, a failing command inside a
  stage's ``&&`` chain let make write the stage's key (bash's ``-e`` does not stop on a failing
  command that is not the last of an ``&&`` list).

``1699a3c``: the step on the extracted wires also splits wires over the slew limit, besides the
hold pads.

T13e: the ECO on T13's routed database
--------------------------------------

T13e is T13's routed database (the base variant, unchanged) with the ECO stage run again by make
(``make -o`` on every earlier stage of the top and on the partition's views, whose keys no longer
match the committed constraints, see ``t13_top_closure.rst``), ``THREADS=6``.

First attempt, ``a3b8373``: the repair swapped 21 cells, split 8 wires (``ring/wire8936/A``
among them), added or resized 380 cells and routed 757 nets again. Its first routing pass
stopped on DRT-1231, the second ended with 645 violations after 64 iterations, and a third pass
in the same session started from the same 645 and ended with them after another 25 minutes. The
run was stopped. T13's own ECO had shown the same (607 violations in its first pass, 0 after a
pass in a new session).

Second attempt, ``9834637`` (1 h 44 min in all):

.. list-table::
   :header-rows: 1

   * - Session
     - Step
     - Setup (flow constraints)
     - Hold
     - Slew pins
   * - repair (40 min)
     - 21 swaps, 8 wires split, 380 cells added or resized, one routing pass
     - +5.19 ps on estimates
     - −9.16 ps on estimates
     - 0 on estimates
   * - 1 (31 min)
     - 645 violations routed again in a new session: 0 left
     -
     -
     -
   * - 2
     - extracted
     - −29.85 ps on ``partitions[7]``'s ``scan_in[3]``, +1.74 ps on the rest
     - −3.97 ps
     - 1 (``wire8676/A``)
   * - 3 (24 min)
     - hold pads below 3 ps: 20 cells at 5 sites in two rounds; routed, 0 violations
     -
     - +3.47 ps before routing
     -
   * - 4, 5
     - extracted; done
     - −29.85 ps, +1.74 ps on the rest
     - +3.47 ps (``collector/links[2].held_data[35]``, a scan step)
     - 1 (``wire8676/A``, 325.07 ps)

The scan input's setup is timed by the flow's constraints, which leave ``scan_en`` switching;
sign-off drops it in functional mode, and shift mode gives it 4 ns (see ``t13_top_closure.rst``).
``wire8676/A`` had been under the limit after the swaps and came back over it once the repair's
routing was done, so the split of ``a3b8373`` did not see it. With ``1699a3c``'s step, run on a
copy of T13e's result (a scratch folder, not published), the wire was split by a
``BUFx16f_ASAP7_75t_L`` at (187.2, 263.1) um, 2 nets were routed with 0 violations, and the
extracted result read hold +3.47 ps, 0 pins over the slew limit and setup −29.56 ps on the scan
input. T13e was not signed off.

P14 and T14: make signoff on a clean clone of a3b8373
-----------------------------------------------------

``make signoff THREADS=8`` with ``SIGNOFF_CORES=12`` and ``PARTITION_SIGNOFF_CORES=4``, on a
clean clone of ``a3b8373`` with an empty HOME and its own build folder, started at 06:57. Its
summary:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition_build
     - pass, 3,826 s (P14, synthesis to views)
   * - partition_signoff
     - pass, 2,863 s: ``SIGNOFF PASS corr_partition: 28 passed``
   * - top_build
     - stopped after 5,209 s in its ECO stage (below)
   * - fourstate
     - pass, 24 s
   * - bump_sources, top_signoff, scan_shift, latency, slvt_share, flat_timing, floorplan,
       clock_arrivals
     - not run (they need the top's build)

The top was built through its final stage (T14). Its ECO stage was stopped once the stage had
begun, since ``a3b8373``'s ECO routes again in the same session, which T13e had shown not to
converge. ``make signoff`` therefore printed ``3 passed, 9 failed``.

P14 is P13's netlist (40,677 cells synthesized) built again with the current scripts. Its ECO
split 2 wires over the slew limit (``taps/dump_i[7]_reg/SI`` among them), added or resized 19
cells and routed 33 nets again; its one routing pass ended with 0 violations. Sign-off (from the
run's ``runs/signoff.csv`` and report): setup +13.7 ps at SS, hold +1.1 ps at FF
(``taps/accumulator_q[23]`` into ``taps/dump_q[23]``), IR drop 0.84% on VSS and 0.81% on VDD
against 1.0%, clock slew 33.7 ps, 46,474 cells placed, 0 router violations, coverage 100% / 100%,
mutants 93.3% (control 80%, the survivors 1, 11, 90, 93, 94 and 101 as before).

T14 is the top from ``a3b8373``'s synthesis on P14's views. Its netlist is the same as T13's
(37,109 cells). The clock tree stage put 26 registers on the delayed tap (659 to 665 ps at SS)
and the reset synchronizer's 2 on its tap (444 ps); its hold pads took 64 cells at 5 sites, and
the repair that followed 357 hold buffers to +10.0 ps at FF, with setup at −46.0 ps only on
``partitions[7]``'s ``scan_in[3]`` (flow constraints). Global route: setup +20.6 ps, hold
+10.0 ps after 22 more buffers, no overflow. Detailed routing took 45 minutes and ended with 0
violations.

T14's ECO with 1699a3c
----------------------

The run's ECO stage was run again from a second clean clone at ``1699a3c`` on the same build
folder, by make, with every earlier stage of the top and the partition's views held (``make -o
kit -o synth-ndola_corr ... -o final-ndola_corr -o abstract-corr_partition eco-ndola_corr``). The
partition's files and keys are those of the run above, and the top's are those of its stages up
to the final one. A first attempt with ``9834637`` was stopped once its extracted result showed
a pin over the slew limit that its pad step could not mend (``wire2141/A``, 329.7 ps); its
figures up to that point matched the table below.

.. list-table::
   :header-rows: 1

   * - ECO step (T14, 53 minutes)
     - Setup (flow constraints)
     - Hold
     - Slew pins
   * - routed database
     - −9.33 ps on ``partitions[0]``'s ``scan_in[11]``, +16.8 ps beyond the scan inputs
     - −10.51 ps (``samples/partition_data[87]``)
     - 11
   * - 12 threshold-voltage swaps, read again on the SPEF
     - +5.28 ps
     - −10.51 ps
     - 9
   * - 9 wires split, repair on estimates (198 cells added or resized, 393 nets routed again,
       one pass, 0 violations)
     - +5.28 ps
     - +8.01 ps
     - 0
   * - extracted
     - +3.37 ps
     - +2.94 ps (``tracking/rate_entries[1].stored[63]``)
     - 1 (``wire2141/A``, 329.7 ps)
   * - ``wire2141/A`` split and 4 pad cells at 1 site, routed with 0 violations, extracted
     - +3.37 ps (``partitions[2]``'s ``scan_in[5]``)
     - +3.47 ps (``samples/partition_data[94]``)
     - 0


T14's own checks
----------------

Run from the second clone on T14's files after its ECO, with P14 (``make check-scan``,
``check-latency``, ``check-slvt``, ``check-flat-timing``, ``check-floorplan-levels``,
``check-clock-arrivals`` and ``make bump-sources`` with ``git diff --exit-code`` on its output),
all passed:

* flat timing (1,087 s): setup met in every mode and corner (top +16.0 ps from the core reset's
  synchronizer, inside the partitions +17.8 ps, across the edge +157.5 ps at SS in
  functional mode); hold met everywhere (top +3.5 ps from ``samples/columns[3].data_copy[22]``,
  inside the partitions +1.4 ps, across the edge +9.6 ps at FF);
* clock arrivals at SS: the main tree 647 / 732 / 894 ps (min / mean / max), a spread of 247 ps
  against the script's 300 ps (T13: 283 ps); the early branch 43.6 to 130.1 ps; the taps (reset
  synchronizer at 422 ps, the head register and the delayed tap) up to 685 ps; the partitions'
  clock pins 312 to 321 ps;
* scan shift through all 120 chains of the top (66,600 flops) and the partition's 12; latencies 5
  stages in all eight partitions and 2 cycles from a coherent read to its write-back on the final
  netlists of both levels; SLVT 10.1% of the finished top (4,930 of 48,899 cells) and 15.9% of the
  partition; floorplan levels; the bump feed points unchanged.

T14's sign-off
--------------

``signoff run signoff/ndola_corr.toml --record -j 12`` from the second clone at ``65641d1`` (the
pending list without T13's hold and slew rows; a first start at ``1699a3c`` reported that nothing
failed under those rows and was stopped) took 4,035 s and printed ``SIGNOFF FAIL ndola_corr (not
signed off): 28 passed; failed: clocks``:

* slack: setup +16.0 ps at SS (from the core reset's synchronizer to ``tracking/skid_valid``),
  +151.7 ps at TT, +193.7 ps at FF; hold +8.2 ps at SS, +7.1 ps at TT, +3.5 ps at FF
  (``samples/columns[3].data_copy[22]`` to ``samples/partition_data[94]``); shift mode setup
  +118.1 ps at SS;
* electrical: no pin over the slew limit (worst 307.3 ps at SS on ``tracking/_07673_/C1``);
* clocks: port skew within its limits at every corner, clock slew 70.6 ps at TT on
  ``resets/partitions[4].reset_copy_n_reg/CLK`` against 60 ps, 1 of 10,584 pins (failed);
* IR drop 1.30% on VDD and 1.86% on VSS at partition 0 against 2.0%, 719 mW;
* drc with 0 judged markers in 390 of the die's 1,950 windows (4,026 s), routing, lvs, gatesim,
  crossings, coverage 99.7% / 99.5%, mutants 93.3% (control 90%, survivors 15, 24, 95 and 109 as
  before) and the rest passed.

The failing pin's register hangs on the trunk net ``clknet_5_2_0_core_clk_regs``: a BUFx12 at
x = 98 um drives it, about 30 um away, and six BUFx8 leaf buffers 73 to 80 um to the west. It is
listed in ``signoff/pending``.
