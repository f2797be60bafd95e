P25 and T25: the ECO's setup margin and the release 1.1 run
============================================================

The runs of 23 December from 05:58 UTC: the top's ECO stage alone on T24's finished base variant
with a setup margin of 20 ps (T24e), and one ``make signoff`` of ``6799c6e``, which carries that
margin (P25, T25). The ``make signoff`` ran as ``make signoff THREADS=8 SIGNOFF_CORES=10`` in a
clean clone of its commit under ``/var/cache``, with an empty build folder, an empty HOME and the
locked limits beside the clone, so that the ``lock`` group was compared.

The top's setup at sign-off
---------------------------

T24 (``54af1d3``) passed sign-off at both levels but read +6.5 ps of setup at SS at the top,
below release 1.0's +16.0 ps, on ``tracking/read_pointer[0]`` into ``tracking/head_data[63]``.
Sign-off's report of that path (T24, functional mode, SS) gives its stages:

.. code-block:: text

   read_pointer[0]_reg/QN   SDFHx1_ASAP7_75t_L   12 loads   139.7 ps
   _07115_                  NAND2x1_ASAP7_75t_SL 10 loads   114.4 ps
   place6214                BUFx2_ASAP7_75t_L    13 loads    95.8 ps
   place6213                BUFx5_ASAP7_75t_L    21 loads    77.0 ps
   _07118_                  OA22x2_ASAP7_75t_R    1 load    126.7 ps
   _07119_                  AND5x1_ASAP7_75t_R    1 load     65.7 ps
   launch clock 697.2 ps, capture clock 580.3 ps (the head tap), slack +6.5 ps

The ECO on the routed database (``flow/common/eco.tcl``) swaps the threshold flavour of the
slowest stage of the worst path, one cell at a time, while the worst setup slack is below its
margin. The top's margin was 5 ps. T24's ECO opened at -26.58 ps and stopped after 17 swaps at
+6.54 ps, the same path, whose slow stages still had faster flavours; its extraction and sign-off
read the same figure. The flow's repair before routing aims 20 ps past the limit on estimated
wires, and this path lost 51 ps from the clock tree stage to sign-off (+57.5 to +6.5 ps), so no
stage before the ECO worked on it.

The top's ECO margin is now 20 ps (``flow/ndola_corr/config.mk``), 4 ps above the target. A swap
changes only the implant layers of a cell, so the placement and the wires stay as they are, and
each swap is kept only if hold through the cell stays above 10 ps or no worse than before. The
clock tree is not changed, so the change needed no review under the job's rules. The head tap's
delay chain of T24h (branch ``head-tap-delay``) is not taken.

T24e: the ECO alone on T24
--------------------------

T24e ran the top's ECO stage and its finishing steps alone (4 threads) with the margin of
``6799c6e`` on a copy of T24's build, from T24's finished base variant, and then ``signoff run
--only timing`` on its final files:

.. code-block:: text

                                   T24 (margin 5 ps)     T24e (margin 20 ps)
   ECO opened at                   -26.58 ps             -26.58 ps
   threshold swaps                 17                    20
   after the swaps                 +6.54 ps              +24.03 ps
   cells added or resized          35                    35
   after extraction, setup / hold  +6.54 / +7.65 ps      +24.02 / +7.65 ps
   sign-off setup at SS            +6.5 ps               +25.2 ps
   sign-off hold at FF             +5.5 ps               +5.5 ps

The three further swaps were ``tracking/place6214`` (BUFx2 from LVT to SLVT, on the head path),
``tracking/hold9738`` and ``collector/hold10576`` (HB4xp67 from RVT to LVT). The head path reads
+29.2 ps at sign-off, and the worst is now ``tracking/stream_fits`` into ``tracking/committed[5]``
at +25.2 ps. Sign-off's timing groups (``parasitics``, ``electrical``, ``slack``, ``corners``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``) passed; the run is no sign-off, since
``--only`` leaves the other checks out.

P25 and T25: make signoff of 6799c6e
------------------------------------

The run started at 06:01 and ended at 08:51 UTC (10,211 s) with ``12 passed, 0 failed``:

.. code-block:: text

   partition_build      pass 2667 s
   partition_signoff    pass 2023 s
   top_build            pass 4999 s
   bump_sources         pass 1 s
   top_signoff          pass 2544 s
   scan_shift           pass 46 s
   fourstate            pass 20 s
   latency              pass 369 s
   slvt_share           pass 3 s
   flat_timing          pass 610 s
   floorplan            pass 22 s
   clock_arrivals       pass 44 s
   SIGNOFF PASS corr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

P25's final netlist, database, DEF and views are byte for byte P24's (``cmp``). Its SPEF differs in
the date line alone and its GDS in time stamps alone; KLayout's layout comparison of the two GDS
files found no difference. T25's placement and clock tree databases are byte for byte T24's, and
its ECO printed T24e's lines: 20 swaps, +24.03 ps after them, 35 cells added or resized, 70 nets
routed again, +24.02 ps setup and +7.65 ps hold after extraction. Its final netlist, DEF and SPEF
(but the date line) are T24e's.

Sign-off, at SS unless named:

.. code-block:: text

                                 P25                          T25
   setup, worst                  +25.5 ps (prof_ready into    +25.2 ps (tracking/stream_fits into
                                 link/prof_data[11])          tracking/committed[5])
   hold at FF                    +6.9 ps                      +5.5 ps (correction/held[22] into
                                                              correction/epsilon[12])
   hold at TT / SS               +12.6 / +19.3 ps             +12.7 / +10.3 ps
   clock slew at TT              34.3 ps                      51.3 ps
   IR drop, VSS / VDD            0.84 / 0.81 %                1.85 / 1.30 %
   power_mw with the workload    88.31                        716.56
   lines / branches covered      100 / 100 %                  99.7 / 99.5 %
   mutants caught, all / control 28 of 30 / 16 of 20          28 of 30 / 18 of 20 (1 equivalent)

The mutants that survived are those listed in the README (partition 1, 11, 90, 93, 94 and 101,
top 15, 24, 95 and 109). Flat timing of T25 with P25 passed in every mode and corner: setup at SS
+25.2 ps at the top, +58.2 ps inside the partitions and +174.9 ps across the edge; hold at FF
+5.5 ps at the top, +6.9 ps inside the partitions and +8.5 ps across the edge. The main tree of
T25 spreads 146.3 ps at SS (616.0 to 762.3 ps over 10,141 registers), the early branch reads 41.7
to 126.0 ps and the taps 425.3 to 626.0 ps (``make check-clock-arrivals``).

After the run, in the same build: ``make hold-classes RUNS="P25 T25"`` counted 413 hold cells
(41.07 um²) in the partition and 2,430 (218.64 um²) at the top, the counts of P24 and T24, since the
swaps changed no hold cell's count; ``make unit-table RUNS="P25 T25"`` wrote ``doc/units.rst``
(clock tree 1,740 cells and 287 um² in the partition, 2,629 cells and 434 um² at the top);
``make check-rebank`` ran the bench's twelve runs on T25's final netlist with P25's in all eight
partitions (compile 334 s, peak 3.7 GB) and printed ``rebank_pair PASS``, every run with the
profiles and time tags of the specification's table (Rebank evidence) and the bank addresses of
its last column:

.. code-block:: text

   run                            profiles  time tags  coherent addresses written and read
   test=workload                        39        466  2048
   test=reset                           26        123   256
   test=reset +seed=2 +pulse            26        123   256
   test=fold,readout_fold              363        585  1808
   test=correction                      40        128   256
   test=prefetch                         0        780   960
   test=backpressure                    30        256   512
   test=samples,slots                   33        348   800
   test=clip                            14         14   144
   test=buffer                         196        784    96
   test=generation,readout_queue        67        261   544
   test=ring_hold,rate_twice            50        451   320

It ran from one start, as the target does; sign-off's random and all-ones starts were not
repeated for this pairing. Then ``make handoff THREADS=8`` built the top's abstract stage and
wrote 10 files for each level into ``build/handoff/`` in 148 s.

Before and after
----------------

Release 1.0's figures are P18's and T18's, on the finished databases of its release run.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Figure
     - Release 1.0 (P18, T18)
     - Release 1.1 (P25, T25, ``6799c6e``)
     - Target of this work
   * - Hold buffers and pads, partition
     - 4,157 cells, 303.0 um²
     - 413 cells, 41.1 um²
     - at most 2,078 cells and 151 um²
   * - Hold buffers and pads, top
     - 8,022 cells, 585.9 um²
     - 2,430 cells, 218.6 um²
     - at most 4,011 cells and 293 um²
   * - Top main-tree spread at SS
     - 247.1 ps (647.3 to 894.4)
     - 146.3 ps (616.0 to 762.3)
     - at most 150 ps
   * - Setup at SS, sign-off
     - partition +13.7 ps, top +16.0 ps
     - partition +25.5 ps, top +25.2 ps
     - not lower
   * - Hold at FF, sign-off
     - partition +1.1 ps, top +3.5 ps
     - partition +6.9 ps, top +5.5 ps
     - met
   * - Sign-off, own checks, flat timing
     - both PASS, 12 passed
     - both PASS, 12 passed
     - pass
   * - Finished standard cells
     - partition 46,474, top 48,917
     - partition 41,649, top 43,384
     -
   * - Cell area
     - partition 6,520.9 um², top 7,862.0 um²
     - partition 6,125.5 um², top 7,501.1 um²
     -
   * - Clock tree cells
     - partition 1,733 (285 um²), top 2,369 (404 um²)
     - partition 1,740 (287 um²), top 2,629 (434 um²)
     -
   * - ``power_mw`` with the workload
     - partition 88.65, top 719.38
     - partition 88.31, top 716.56
     -

Every target of the job is met in one ``make signoff`` of one commit, so release 1.1 is made at
``6799c6e``.

CI
--

A CI dry run of ``0477ddd`` (the records of this release on ``6799c6e``) on a clean clone with an
empty HOME and ``SIGNOFF_CORES=12`` printed ``12 passed, 0 failed`` in 1,138 s.

What is open
------------

- The top's setup rests on the ECO's swaps. The paths into the head registers lose some 50 ps
  between the clock tree stage and sign-off, behind the head tap's absolute target (542 ps at SS
  on this tree against 615 ps). The delay chain of T24h is not taken.
- The spread meets 150 ps by 3.7 ps only; four late leaves stay for their setup.
- The head tap, the delayed tap and the reset tap keep absolute targets.
- The flow's constraints read the scan inputs of partition 2 at -47.3 ps at T24's global
  routing (not a sign-off path); T25 repeats T24 up to its ECO.
- Review finding C4 is open.
