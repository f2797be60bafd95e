P17 and T17: a release attempt
==============================

This record covers the runs of 22 December: ``make signoff THREADS=8`` on a clean clone of
``7256bb2`` from an empty build folder (P17, and a top that stopped in its clock tree stage), the
fix ``5aca67b``, and ``make signoff THREADS=8`` on a clean clone of ``5aca67b`` on that run's
build folder (P17 and T17). Both ran with an empty HOME, ``SIGNOFF_CORES=10`` and
``PARTITION_SIGNOFF_CORES=4``. Beside them ran only reads of their files, two pictures and five
OpenROAD and OpenSTA sessions on the top's databases (one or two threads each), none during the
top's routing. The clones and the build folder lie under ``/var/cache``, outside the
repository.

make signoff of 7256bb2 from an empty build folder
--------------------------------------------------

The release script cloned ``7256bb2`` into an empty folder with an empty build folder and started
``make signoff`` at 00:56 UTC. The partition's stages ended at these times (their key files):
synthesis 00:59, floorplan 01:00, placement 01:07, clock tree 01:10, detailed routing 01:50, final
stage 01:52, ECO 02:14 and views 02:17 (``partition_build: pass 4820 s``).

Every result file of the partition up to its final stage that carries no date, the final DEF,
netlist and constraints among them, is byte for byte P16's, and so are the ECO's final DEF,
netlist and constraints and its four views (LEF and
Liberty at slow, typical and fast). The partition's flow is therefore repeatable from a clean
checkout with 8 threads; only the databases and the SPEF, which hold a date, differ in bytes. Its
ECO printed ``ECO step: done: setup 13.69 ps, hold 1.10 ps, 0 pins over the slew limit``, as
P16's did.

The top's synthesis (02:19), floorplan and placement (02:28) ran next; its synthesized netlist and
its placed database are T16's (``cmp``), since the extra input hold of ``fc12973`` does not reach
these stages. The clock tree stage stopped after 9 minutes in its hold pads:

.. code-block:: text

   Hold pads, round 0: 5 sites padded
   Error: cts.tcl, 90 Invalid method. Must be one of: configure cget -acquire -disown -delete bus_name cell liberty_port is_bus member_iterator

``top_build: FAIL 1233 s``. The pad procedure looks a path's pins up by name, and for a name that
is a port it took the Port object, which has none of a Pin's methods. Until ``fc12973`` no path
from a port had come below the procedure's second-round limit of −40 ps; with 20 ps more hold on
the scan inputs one did. The run was stopped by hand with the partition's sign-off under way
beside it (the same sign-off ran again below).

Fix, ``5aca67b``: a port's name gives its top-level pin (``sta::get_port_pin``). An OpenROAD
session on P17's final database gave ``scan_in[3]`` as a driving top-level pin and its first load
as a load pin. The procedure then treats the port as the path's start, as it was written to.

make signoff of 5aca67b on the same build folder
------------------------------------------------

``5aca67b`` changes ``flow/ndola_corr/hold_pads.tcl`` alone, an input of the top's clock tree and
ECO stages. It was cloned into a new empty folder whose ``build`` links to the build folder above,
and ``make signoff THREADS=8`` ran there from 02:55 UTC. Make found the keys of the partition's
stages and of the top's synthesis, floorplan and placement unchanged and did not run them again
(``partition_build: pass 0 s``), so this run is not one piece from an empty build folder. Every
stage that it reused was built two hours before by the clean-clone run of ``7256bb2`` from an empty
folder, from the same inputs, and the partition's results are byte for byte those of P16 from
another clean clone.

P17
~~~

The partition's sign-off ran beside the top's build (2,398 s, ``-j 4``) and compared the locked
limits this time:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 918 s
   PASS  clocks       10 of 10 items passed, 1254 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  coverage     3 of 3 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1919 s
   PASS  gatesim      24 of 24 items passed, 2113 s
   PASS  mutants      2 of 2 items passed, 2392 s
   figures: ... synth_cells=40677 die_area_um2=17658 ... setup_slack_ns=0.01369 hold_slack_ns=0.001096 ...
   SIGNOFF PASS corr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are P16's: setup +13.69 ps at SS, hold +1.10 ps at FF, clock slew 33.7 ps at TT, IR
drop 0.84% on VSS, coverage 100% of lines and branches, mutants 93.3% (control 80%) with the same
six survivors, 46,474 cells placed. The gate-level runs compared the same profiles and time tags
as P13's on both netlists (837 profiles and 4,122 time tags in 15 program runs).

T17
~~~

T17 is the first top built with ``fc12973``, whose implementation constraints ask the sample
bus, ``scan_en`` and the scan inputs for 20 ps more hold than sign-off (a minimum input delay of
−20 ps against the block-mean reference). Its synthesized netlist and placed database are T16's.
From the clock tree stage on it differs:

.. list-table::
   :header-rows: 1

   * - Stage
     - T16
     - T17
   * - Clock tree stage, hold buffers of the repairs
     - 46 and 357 (64 pad cells at 5 sites)
     - 46 and 406 (64 pad cells at 5 sites)
   * - Global route, hold buffers of the repair
     - 22
     - 153
   * - Routed, before the ECO (flow constraints)
     - setup −9.33 ps, hold −10.51 ps, 11 slew pins
     - setup −4.90 ps, hold −18.42 ps, 9 slew pins
   * - ECO repair (swaps, long wires, repair)
     - 12 swaps, 198 cells
     - 10 swaps, 8 wires split, 287 cells added or resized, 571 nets routed again
   * - ECO after extraction (flow constraints)
     - setup +6.15 ps, hold +3.47 ps
     - setup −12.91 ps, hold −9.92 ps; after one hold pad site (4 cells) hold +7.05 ps
   * - Clock slew step
     - ``resets/partitions[4].reset_copy_n_reg`` (70.6 ps) buffered
     - the same register (69.7 ps at TT) buffered

The top's ECO stage passed (``top_build: pass 8962 s``; the ECO ran from 03:54 to 05:20), but it
ended with setup at −12.91 ps at SS on the flow's constraints, into ``samples/pin_data[13]_reg``
and four more bits of the sample bus. An OpenROAD session on T17's final database and SPEF read
that path:

.. code-block:: text

   Startpoint: smp_data[13] (input port clocked by core_clk)
   Endpoint: samples/pin_data[13]_reg
                        376.00 1142.27 v input external delay
        ... 14 hold buffers (BUFx2_ASAP7_75t_R) and the input buffer, 422 ps at SS ...
                               1565.77   data arrival time
                               1552.86   data required time
                                -12.91   slack (VIOLATED)
   min, FF:  -20.00 external delay; data arrival 561.58, required 490.25, slack 71.32 (MET)

The path's capture clock lies 108 ps before the reference at SS and 67 ps after it at FF, so
the path must be at least about 100 ps long at FF and at most about 411 ps at SS. The hold
repairs before routing, at the clock tree stage and at global route, padded it to 171 ps at FF,
71 ps more than it needs with the extra margin. T16's final database, read the same way, has 12
hold buffers on the path, setup +37.4 ps at SS and hold +57.1 ps at FF with the extra 20 ps
(+77 ps without). Both tops are padded far past the need on this path; T17's two more buffers
cost the rest of the setup room. The ECO's setup repair adds and resizes but removes no
buffer, so it could not recover it (README, Open).

Fix, ``a5fc0c6``: the extra 20 ps are asked only in the ECO, on the routed database with
extracted wires (``constraints/ndola_corr/eco.sdc``, read when ``FLOW_VARIANT`` is ``eco``). The
implementation constraints return to those of T16, so the top builds as T16 did up to its final
stage, and the ECO pads where the block's mean needs it. T15e did this on T15's database and
reached +8.0 ps of hold with setup unchanged (+3.05 ps). An OpenROAD session of the ECO variant
on T17's final database read ``eco.sdc`` and applied the −20 ps; no flow run has used it yet.

T17's sign-off ran after the partition's, with the own checks beside it (2,168 s, ``-j 10``):

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 91 s
           fail setup/func/SS: -0.013032 ns (at least 0), smp_data[13] to samples/pin_data[13]_reg/D; 5 of 22033 endpoints miss, by 0.06306 ns in all
   PASS  clocks       16 of 16 items passed, 284 s
   PASS  ir           2 of 2 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2162 s
           note: the deck ran on 390 of the die's 1950 windows; --seed draws others
   SIGNOFF FAIL ndola_corr (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: hold +6.3 ps at FF, +9.5 ps at TT and +9.4 ps at SS, clock slew 51.7 ps
at TT (the clock slew step's leaf buffer on the reset copy register), IR drop 1.86% on VSS,
coverage 99.7% of lines and 99.5% of branches, mutants 93.3% (control 90%) with the same four
survivors, drc 0 judged markers, 49,048 cells and 7,871.0 um² of cells placed. The gate-level
runs compared the same profiles and time tags as T13's (884 profiles and 4,319 time tags in 16
program runs). ``runs/signoff.csv`` holds P17's and T17's recorded figures.

Summary of make signoff
~~~~~~~~~~~~~~~~~~~~~~~

The run of ``5aca67b`` ended at 06:01 UTC after 11,131 s with ``10 passed, 2 failed``:

.. list-table::
   :header-rows: 1

   * - Step
     - Status
     - Result
   * - partition_build
     - pass 0 s
     - every stage up to date (built by the run of ``7256bb2``)
   * - partition_signoff
     - pass 2,398 s
     - ``SIGNOFF PASS corr_partition: 28 passed``
   * - top_build
     - pass 8,962 s
     - clock tree stage to GDS after the ECO (setup −12.91 ps on the flow's constraints)
   * - bump_sources
     - pass 1 s
     - no change to the bump feed points
   * - top_signoff
     - **FAIL** 2,168 s
     - ``SIGNOFF FAIL ndola_corr (not signed off): 28 passed; failed: slack``
   * - scan_shift
     - pass 26 s
     - 120 chains of 172 to 584 flops (66,600 flops) shifted on the final netlists
   * - fourstate
     - pass 14 s
     - no unknown control output on 5,997 core edges after reset
   * - latency
     - pass 256 s
     - sample pin to buffer 5 stages in all 8 partitions, bank read to write-back 2 cycles (544
       writes), on the RTL and on the final netlists
   * - slvt_share
     - pass 2 s
     - partition 22.6% synthesized, 15.9% finished; top 16.2% and 10.1% (4,933 of 49,048)
   * - flat_timing
     - **FAIL** 496 s
     - setup −6.9 ps at SS on 5 endpoints, ``smp_data[13]`` into ``samples/pin_data[13]_reg``;
       hold met everywhere (top +9.4 ps at SS, +6.3 ps at FF; across the edge +9.9 ps at SS,
       +10.5 ps at FF; inside the partitions +1.4 ps at FF)
   * - floorplan
     - pass 22 s
     - both levels, placed and finished
   * - clock_arrivals
     - pass 35 s
     - the main tree's registers spread 260.3 ps at SS (bound 300 ps)

Flat timing meets hold on ``scan_in[102]`` and every other block-mean input, which was what
``fc12973`` was for; its setup miss is sign-off's, read against the block's mean, which lies
about 6 ps earlier here.

What was not run or not checked
-------------------------------

- No ``make signoff`` has passed from an empty build folder in one piece. The run of ``5aca67b``
  reused the partition's stages and the top's first three stages of the run of ``7256bb2`` by
  key.
- ``a5fc0c6`` (the extra input hold in the ECO only) has not been run. Its effect is predicted
  from T16 (the same implementation constraints up to the final stage) and T15e (the same ECO
  margin on a routed database), not measured.
- ``make handoff`` was not run on T17, since its top failed sign-off.
- The cells by unit (``doc/units.rst``) stay P13's and T13's; they were not generated again.
- The ECO still cannot remove a buffer to mend setup. A step that takes hold buffers back off a
  path with setup below zero and hold to spare would have mended T17 (71 ps of hold to spare at
  FF on the worst path); it has not been written.
