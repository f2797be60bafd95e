P18 and T18: release 1.0
========================

This record covers the runs of 22 December from 06:31 UTC: ``make signoff THREADS=8`` on a clean
clone of ``74b5c1e`` from an empty build folder (P18 and T18), with an empty HOME,
``SIGNOFF_CORES=10`` and ``PARTITION_SIGNOFF_CORES=4``, and, beside it, a preview of the top's
ECO stage of the same commit on T16's finished base database (4 threads), with the project's
flat timing script on its result (2 jobs). The clones and build folders lie under
``/var/cache``, outside the repository.

make signoff of 74b5c1e from an empty build folder
--------------------------------------------------

The release script cloned ``74b5c1e`` into an empty folder with an empty build folder and started
``make signoff`` at 06:31 UTC.

P18
~~~

The partition's stages ended at these times (their key files): synthesis 06:32, floorplan 06:33,
placement 06:36, clock tree 06:37, detailed routing 07:06, final stage 07:08, ECO 07:22 and views
07:23 (``partition_build: pass 3134 s``). Its final DEF, netlist and constraints and its four
views (LEF and Liberty at slow, typical and fast) are byte for byte P17's and so P16's
(``cmp``): the partition's flow gave the same result from a third clean checkout.

The partition's sign-off ran beside the top's build (1,467 s, ``-j 4``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 607 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  bench        15 of 15 items passed, 971 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  gatesim      24 of 24 items passed, 1231 s
   PASS  mutants      2 of 2 items passed, 1463 s
   figures: ... synth_cells=40677 die_area_um2=17658 ... setup_slack_ns=0.01369 hold_slack_ns=0.001096 ...
   SIGNOFF PASS corr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are P16's and P17's.

T18
~~~

The top's synthesis ended at 07:24, floorplan 07:25, placement 07:29, clock tree 07:35, detailed
routing 08:05 and final stage 08:10. Its synthesized netlist, the constraints of its placement and
clock tree stages and its final DEF, netlist and constraints are T16's (``cmp``), since
``a5fc0c6`` returned the implementation constraints to T16's and moved the extra input hold into
the ECO's.

The ECO stage ran from 08:10 to 08:49 and read ``constraints/ndola_corr/eco.sdc``, which asks the
sample bus, ``scan_en`` and the scan inputs for 20 ps more hold than sign-off:

.. code-block:: text

   ECO: after 12 swaps, setup 5.28 ps, hold -10.51 ps, 9 pins over the slew limit
   ECO: after 9 wires split, setup 5.28 ps, hold -10.51 ps, 0 pins over the slew limit
   [INFO RSZ-0032] Inserted 21 hold buffers.
   ECO: repaired, on estimates for the changed nets, setup 5.28 ps, hold 8.01 ps, 0 pins over the slew limit
   ECO: resets/partitions[4].reset_copy_n_reg/CLK split at (83.3, 206.0) um by a BUFx4_ASAP7_75t_L
   ECO: extracted, setup 5.07 ps, hold -1.25 ps, 1 pins over the slew limit
   Hold pads: 8 cells at 2 sites
   ECO step: done: setup 5.07 ps, hold 3.50 ps, 0 pins over the slew limit

``top_build: pass 5169 s``. The same ECO stage of ``74b5c1e`` had run beside the partition's build,
with 4 threads, in a clone of its own on T16's finished base database (which T18's equals), from
06:35 to 07:48. Its log gave the same lines and its final DEF, netlist and constraints equal
T18's (``cmp``), so the ECO gives the same result with 4 and 8 threads. The project's flat timing
script on that preview passed, as it then did on T18.

T18's sign-off ran from 08:49 with the own checks beside it (2,364 s, ``-j 10``):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 300 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  routing      6 of 6 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 2357 s
   figures: ... synth_cells=37109 die_area_um2=1.9238e+05 ... cell_area_um2=7862 ... power_mw=719.38 period_ns=0.941 setup_slack_ns=0.016019 hold_slack_ns=0.003495 ...
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +16.0 ps at SS (``resets/core_sync/sync_reset_n_reg`` to ``tracking/skid_valid_reg``), hold
+3.5 ps at FF and +8.2 ps at SS, clock slew 47.4 ps at TT (at most 60), port skew 37.2 ps at SS
(at most 47.05), slew 307.3 ps at worst (at most 320), IR drop 1.86% on VSS and 1.30% on VDD,
0 routing violations on 49,101 signal nets, coverage 99.7% of lines and 99.5% of branches, mutants
93.3% (control 90%). These are T16's figures but for the cell area (7,862.0 um² against 7,871.0
for T17) and the wire length.

.. list-table:: Summary of make signoff (10,668 s, 06:31 to 09:29 UTC)
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition_build
     - pass
     - 3,134 s
   * - partition_signoff
     - pass, 28 checks
     - 1,467 s
   * - top_build
     - pass
     - 5,169 s
   * - bump_sources
     - pass
     - 1 s
   * - top_signoff
     - pass, 29 checks
     - 2,364 s
   * - scan_shift
     - pass, 120 chains of 172 to 584 flops, 66,600 flops
     - 29 s
   * - fourstate
     - pass, 5,997 core edges
     - 16 s
   * - latency
     - pass, 5 stages in all 8 partitions, 2 cycles
     - 213 s
   * - slvt_share
     - pass, partition 15.9% finished, top 10.1% finished
     - 3 s
   * - flat_timing
     - pass
     - 558 s
   * - floorplan
     - pass
     - 22 s
   * - clock_arrivals
     - pass, main tree spread 247.1 ps
     - 36 s

The run ended with ``12 passed, 0 failed`` and both verdicts ``SIGNOFF PASS``. It is the first
``make signoff`` of one commit that passed in one piece from an empty build folder, and release
1.0 is this commit and this run. The whole run took under three hours on this machine, against
about five for P17 and T17; the machine was otherwise idle but for the ECO preview.

After the run
-------------

``make handoff THREADS=8`` in the same clone wrote the top's views (its abstract stage) and
collected 10 files for each level in ``build/handoff/`` in 102 s. ``make picture-final-LEVEL``
drew both layout pictures; the partition's is byte for byte P17's. ``make unit-table RUNS="P18
T18"`` failed on T18's final database: the ECO's repair added cells named ``clone16910`` and
``clone16911`` at the top level, which the script cannot give to a unit, and it stops on them as
written. The cells by unit in the specification therefore stay P13's and T13's (README, Open).

On 22 December from 12:10 UTC, after the release, ``scripts/unit_table.tcl`` got rows for the
gates that timing repair clones (``clone`` and a number: the 2 OA211x2 cells of T18, counted apart
and not in a unit) and took the ECO's wire splits (``eco_split_``) as timing repair buffers and
its hold pads (``eco_pad_``) as hold pads; the first run with only the clone row had counted
T18's 19 ECO cells and P18's 2 as the levels' own cells. ``make unit-table RUNS="P18 T18"`` on
the release build then wrote ``doc/units.rst`` in 7 s: 40,677 and 46,474 standard cells for the
partition, 37,109 and 48,917 for the top, synthesized and finished, each equal to OpenROAD's
count by cell type. ``make unit-table-fails`` on the same build still rejected its bad input (no
finished top database).

The gate-level logs of both sign-offs (``gatesim``, 192 logs: two levels, the synthesized and
the final netlist, twelve runs, four starts) were read for the bench's closing lines. Every
run's profile and time-tag counts were the same from every start and on both netlists, and equal
to P13's and T13's in the specification's table, which now names P18 and T18.
