P19 to P22: hold recovery
=========================

Release 1.0 carries 4,157 hold buffers in the partition and 8,022 at the top. This record covers
the runs of 22 December from 18:30 UTC that found where they come from and took most of them
out: release 1.0's flow rebuilt (P19, T19), the change's first partition run (P20) with an ECO
trial (P20e) and a clock tree trial (P20c), the top's clock tree trials (T20), one ``make
signoff`` (P21, T21) and a partition run of the last commit (P22). Every run was made in a clone
of its commit under ``/var/cache`` with an empty build folder unless said otherwise.

Where the hold buffers were
---------------------------

P19 and T19 are ``ec525c6`` built again with ``make abstract-ndola_corr THREADS=8``. Their ECO
logs end as P18's and T18's do (partition setup 13.69 ps, hold 1.10 ps; top setup 5.07 ps, hold
3.50 ps, 8 pad cells at 2 sites), and their finished databases hold the same 4,157 and 8,022 hold
cells (303.0 and 585.9 um²). ``make hold-classes RUNS="P19 T19"`` gave every one of them a class
(fast corner, ps; one typical path a class):

.. code-block:: text

   corr_partition (P19)                    cells     um2 holds  launch capture  clk-q   wire   hold require
   resets                                      4    0.29     4   232.7   261.3      -    0.3   46.3     5.0
   input smp                                  86    6.27     3   232.7   259.2      -    1.3   39.5     4.7
   input upd                                 175   12.76     3   232.7   254.1      -    4.7   42.7     4.6
   input scan_in                              26    1.90     3   232.7   259.6      -    3.2   48.8     5.8
   input scan_en                               1    0.07     1   232.7   268.8      -    9.7   12.7     1.0
   SRAM inputs                              2734  199.31     7   222.8   287.5   46.2    2.2   94.9    50.0
   scan hops within a gate or leaf group      12    0.88     1   222.2   267.5   32.4    1.4   19.7     5.1
   scan hops across gates or groups          994   72.46     1   224.1   255.5   29.2    0.5   15.9     4.2
   functional within a unit                   83    6.05     2   230.4   283.2   40.1    1.4   31.2     4.9
   functional between units                   42    3.06     3   218.6   264.1   32.4    0.2   37.0     5.0

   ndola_corr (T19)                        cells     um2 holds  launch capture  clk-q   wire   hold require
   resets                                    185   14.62    14   231.2   590.2   29.1   57.4  230.8     4.9
   partition edge                             40    2.92     1   390.9   225.0   30.2    0.6   13.5   200.4
   input smp                                 292   21.29    11   409.8   469.0      -    1.0  128.2     5.0
   input trk                                 495   36.09     8     0.0    73.3      -    1.6   99.0     5.3
   input scan_in                               6    0.44     1   409.8   457.4      -   34.1   23.4    -0.2
   output scan_out                             1    0.07     1   403.2   409.8   27.8  114.9   13.2    -0.0
   scan hops within a gate or leaf group       1    0.07     1   412.7   467.5   26.1    0.9   13.9     5.8
   scan hops across gates or groups         3636  265.06     1   413.9   471.0   29.8    0.1   14.8     5.5
   functional within a unit                 3238  236.05    29    65.1   441.8   35.3    8.1  363.5     4.7
   functional between units                  128    9.33     2   399.3   459.4   31.3    0.2   25.6     5.4

A cell that serves several classes (231 in the partition, 416 at the top) counts in the first.
Three causes stood out:

- The SRAMs' clocks. Each SRAM's clock buffer hung beside the leaf of a flop that shared its
  clock, so the SRAM clocked with the ungated registers. The registers that write it sit under
  clock gates whose trees arrived sooner, and the SRAM asks 50 ps of hold on every input. In
  P19's clock tree database a write-data path launched at 207.6 ps and met the bank's clock at
  266.6 ps, with 8 ps of uncertainty and the 50 ps on top, and carried eight BUFx2. The SRAMs'
  inputs had 105 ps or more of setup slack at SS.
- The scan order. Chains in order of falling clock arrival stepped between the trees of
  different clock gates, which part at the clock port, so each step carried the 5% derate on the
  whole clock path. Hops within one leaf group share most of their path.
- The hold buffer itself. BUFx2 gives about 12 ps at FF. The kit's hold cell HB4xp67 gives
  about 38 ps for 0.102 um² against 0.073 um², and the platform's list of cells to avoid bars it
  with the other xp cells. The top's tracking unit needs some 360 ps on each path from its early
  branch into the main tree, 29 buffers a path in T19.

The change
----------

``facd011`` and ``16db72d`` changed the clock tree stage (``flow/common/post_cts.tcl``):

- Each SRAM's clock buffer moves to a tap of the ungated register tree that arrives earlier by
  the SRAM inputs' hold shortfall, as long as their setup keeps 40 ps, and the port budgets are
  read again after the move.
- Each chain walks the clock tree depth first, the flops of one leaf buffer together, latest
  first, with the two flops nearest the mean arrival at its ends.
- Hold repair may use HB1xp67 to HB4xp67. Hold cells on paths that miss setup turn back into
  BUFx2 and a second pass with buffers finishes. The routing stage's list of cells to avoid no
  longer bars the hold cells.

One reviewer with no part in the change then reviewed it (``doc/design_review.rst``, C1 to C5),
which led to ``fbb160b`` (views' clock tree paths from the registers alone) and ``6ed879c``
(SRAM clocks through a tap buffer, scan inputs asked for 20 ps more hold in the partition's
ECO). P21's sign-off then found the scan inputs' port buffers bypassed (``dbb0f51``).

P20: the partition of ``facd011``
---------------------------------

P20 ran ``facd011``'s partition flow before the hold cell rescue was added (6 threads, from
P19's placement). At its clock tree stage seven SRAM clocks moved to earlier taps, and their
inputs' hold went from -36 to -75 ps to +2.7 to +37.0 ps at FF. Slot-state banks 0 and 1 stayed
at -13.8 and -33.2 ps, since their first move did not improve hold. The stage ended with 438 hold
cells (44.7 um²), setup +32.5 ps and hold +10.0 ps on the flow's constraints (P19's clock tree
stage: 3,546 cells, 258 um²). A clock tree trial before it had hung each SRAM's buffer on its tap
directly, walking up the tree one stage at a time. That slowed the tree's root delay chain by
16 ps at FF and moved every ungated register with it, after the port budgets had been read, and
the scan outputs missed setup by up to 52.6 ps when the budgets were read again. P20 places the
buffer halfway and reads the budgets after the move.

The finished partition had 471 hold cells (48.0 um²), but its ECO ended at setup +11.18 ps and
hold -2.02 ps: ``scan_in[1]`` into the first flop of chain 1 at SS, which the ECO left since it
had not made it worse. Sign-off was not run on P20.

P20e ran the ECO stage alone on P20's routed database with ``6ed879c``'s constraints. It read
hold -22.02 ps with the scan inputs' extra 20 ps, added or resized 10 cells and ended at setup
+11.50 ps and hold +6.12 ps. ``signoff run --only slack`` on it (own folder, 4 jobs) passed: setup
+11.4 ps at SS, hold +6.1 ps at FF, and in shift +19.4 ps at SS and +11.4 ps at TT.

P20c ran ``6ed879c``'s clock tree stage on P20's placement (4 threads). Every SRAM clock pin read
75.5 ps of slew or less at SS (P20 on the same placement: up to 227.6 ps at coherent bank 3), with
377 hold cells (38.4 um²), setup +14.6 ps (``prof_ready`` into ``link/prof_data``) and hold
+10.0 ps.

T20: the top's clock tree stage
-------------------------------

T20 ran the top's clock tree stage of ``facd011`` on T19's placement and P19's views (4 threads).
Without the rescue it ended at 1,749 hold cells (177.9 um²) but setup -39.9 ps: HB4xp67 behind a
flop output loaded with twelve pins took 146 ps at SS (``detector/psi_maximum[0]`` into
``detector/threshold_parts[68]``). With the rescue, 12 hold cells turned back into buffers and
the stage ended at 1,780 hold cells (179.8 um²), setup -7.3 ps (``scan_in[3]`` of partition 7,
-6.9 ps in T19) and hold -21.7 ps before the ECO's pads (T19's clock tree stage: 7,328 cells,
535.3 um², setup -25.6 ps, hold -21.6 ps).

P21 and T21: make signoff of fbb160b
------------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=10`` started at 20:34 UTC on a clean clone of ``16db72d``
with an empty build folder and an empty HOME. Before its partition reached the abstract stage the
clone was moved to ``fbb160b``, which changes ``flow/common/abstract.tcl`` alone, an input of
that stage only, so the build is ``fbb160b``'s.

The partition's build passed in 3,279 s. Its ECO repaired hold below 5 ps with 4 cells and ended
at setup +22.41 ps and hold +6.81 ps. Its sign-off (2,065 s, 4 jobs) failed one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 993 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   PASS  slack        36 of 36 items passed, 995 s
   figures: ... cell_area_um2=6130.7 ... power_mw=88.287 ... setup_slack_ns=0.022699 hold_slack_ns=0.006806
   SIGNOFF FAIL corr_partition (not signed off): 26 passed; failed: electrical; not applicable: lock, ...

The chain stitching had always put each chain's first flop on the scan input's port net and left
the port buffer unloaded, to be removed; release 1.0's stacked BUFx2 hid that. ``dbb0f51`` keeps
the port buffer. The lock group was not applicable because the clone's parent folder had no
copy of the locked limits; later clones have one. P21's finished database has 469 hold cells
(47.7 um²):

.. code-block:: text

   corr_partition (P21)                      cells     um2 holds  launch capture  clk-q   wire   hold require
   resets                                        1    0.10     1   213.3   234.4      -    0.2   40.7     5.0
   input smp                                    27    2.76     1   213.3   232.2      -    0.7   50.6     4.7
   input upd                                    64    6.53     1   213.3   240.9      -    3.0   51.0     5.1
   input scan_in                                10    0.93     1   213.3   241.5      -    2.9   61.6     1.6
   input scan_en                                 1    0.10     1   213.3   258.5      -   45.8   37.4    -1.5
   SRAM inputs                                 205   20.92     1   204.2   257.7   30.7   18.9   38.3    50.0
   scan hops within a gate or leaf group         1    0.10     1   197.3   233.7   31.8    0.8   50.9     5.8
   scan hops across gates or groups             79    8.03     1   224.4   257.1   34.5    0.7   51.6     5.6
   functional within a unit                     68    6.94     1   202.9   265.3   43.6    1.4   48.2     4.1
   functional between units                     13    1.33     1   199.0   230.0   33.2    0.5   40.0     5.3
   total (50 cells serve several classes)      469   47.75

T21 was built on P21's views. Their clock tree paths now come from the registers (358 ps at SS
for partition 0 with its pin's 303 ps, against T19's 408 ps), so the top's register tree got
fewer delay stages, and the partitions' registers and the top's arrive together: 654.1 ps at SS
for the partitions (view and pin) against the top's main-tree mean of 670.5 ps on T21's final
database before its ECO (T19: 724.6 against 732.2 ps). Its clock tree stage turned no hold cell
back into a buffer and padded no site. Before the ECO, ``scripts/hold_classes.sh`` found 2,178
hold cells (220.3 um²):

.. code-block:: text

   ndola_corr (T21 before its ECO)         cells     um2 holds  launch capture  clk-q   wire   hold require
   resets                                     71    6.85     4   231.2   514.0   27.1   29.8  208.8    -4.5
   partition edge                            157   15.88     3   183.0   516.7  299.6    0.2  106.0    -4.9
   input smp                                  81    8.27     3   383.7   447.1      -    0.5  108.3    -5.4
   input trk                                 157   16.02     3     0.0    76.3      -    0.7  112.3    -5.2
   input scan_in                               4    0.38     1   383.7   432.5      -   43.3   76.7    -7.8
   scan hops within a gate or leaf group       1    0.10     1   382.7   437.2   29.2    0.4   47.8     5.7
   scan hops across gates or groups          403   40.05     1   377.5   428.4   36.0    2.1   57.3     5.5
   functional within a unit                 1183  120.36     2   333.9   459.0   31.5    1.1   78.2     4.6
   functional between units                  121   12.35     1   362.7   442.7   41.4    3.3   61.8     4.6

The main tree still spreads 250.3 ps at SS (574.2 to 824.5 ps), as T19's did (247.1 ps): no step
of this change balances it.

T21's global routing stage, whose repair could use the hold cells without the clock tree stage's
rescue (finding C5), raised the hold cells from 1,784 to 2,178. Its ECO opened at setup -60.52 ps
and hold -13.56 ps on the flow's constraints, added or resized 90 cells and ended at setup
-59.64 ps and hold +5.12 ps:

.. code-block:: text

   ECO: before, setup -60.52 ps, hold -13.56 ps, 95 pins over the slew limit
   ECO step: done: setup -59.64 ps, hold 5.12 ps, 0 pins over the slew limit

   partitions[0].partition/scan_in[6] (corr_partition) 1055.56 1116.08  -60.52 (VIOLATED)
   partitions[0].partition/scan_in[7] (corr_partition) 1054.98 1096.08  -41.10 (VIOLATED)
   correction/band_table[162]_reg/D (SDFHx1_ASAP7_75t_L) 1635.29 1669.72  -34.43 (VIOLATED)

The band table's paths come from the core reset's synchronizer and carried an HB4xp67 of the
routing stage's repair at their end. The ECO repaired them (+42.2 ps on the final SPEF). The
scan input of partition 0 is a bare top-level wire of 62.5 fF into the partition, +49.3 ps at the
clock tree stage, which the partition's view now charges with the hold cell behind P21's scan
inputs. It stayed at -59.6 ps. ``b53ef85`` bars the hold cells from the routing stage again; the
scan input case is open. T21's finished database has 2,247 hold cells (225.3 um²).

T21's sign-off (``-j 10``, beside the own checks) failed its ``slack`` check on three endpoints,
while ``partitions[0]`` ``scan_in[6]`` is not a sign-off path, since the functional mode drops
setup from the scan inputs:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 138 s
           fail setup/func/SS: -0.018738 ns (at least 0), tracking/used[4]_reg/QN to tracking/dropped_count[12]_reg/D; 3 of 22033 endpoints miss, by 0.02427 ns in all

That path carries two HB4xp67, ``tracking/hold11708`` of the routing stage (140.6 ps at SS behind
a 47 ps edge) and ``tracking/hold10293`` of the clock tree stage (110.3 ps). The project's flat
timing failed on the same endpoints (setup -18.7 ps at SS); the other own checks that had ended
passed (scan shift, four-state, latency, SLVT share, floorplan).

T21's sign-off ended at 23:50 UTC (``make signoff`` itself was still in its last own check):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail corr_partition: build/signoff/corr_partition/report.json says FAIL
   figures: ... cell_area_um2=7463.9 ... power_mw=715.83 period_ns=0.941 setup_slack_ns=-0.018738 hold_slack_ns=0.005125 ...
   SIGNOFF FAIL ndola_corr (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` fails because P21's sign-off failed. ``clocks``, ``electrical``, ``ir``, ``routing``,
``drc``, ``gatesim`` and ``mutants`` passed. Hold at sign-off was +5.1 ps.

P22: the partition of dbb0f51
-----------------------------

P22 is ``dbb0f51``'s partition, built with ``make abstract-corr_partition THREADS=4`` on a clean
clone from 22:02 UTC beside T21. Its clock tree stage moved the SRAM clocks as P20c did, with the
same figures. Its ECO read the scan inputs' extra 20 ps of hold, opened at hold -23.39 ps, added
or resized 11 cells and ended at setup +17.06 ps and hold +4.12 ps on its own constraints. Its
finished database has 412 hold cells (41.7 um²):

.. code-block:: text

   corr_partition (P22)                       cells     um2 holds  launch capture  clk-q   wire   hold require
   resets                                        1    0.10     1   210.6   233.8      -    0.2   40.7     4.9
   input smp                                    27    2.76     1   210.6   231.6      -    0.8   50.4     4.7
   input upd                                    64    6.53     1   210.6   240.0      -    3.2   51.1     5.1
   input scan_in                                19    1.62     2   210.6   241.3      -    1.3   65.6     5.0
   input scan_en                                 1    0.10     1   210.6   250.7      -   48.3   37.4    -2.0
   SRAM inputs                                 154   15.72     1   202.1   258.0   32.7   12.7   40.5    50.0
   scan hops within a gate or leaf group         2    0.20     1   190.5   226.7   31.4    1.0   51.8     5.8
   scan hops across gates or groups             81    8.24     1   223.8   254.4   29.1    0.2   46.2     4.1
   functional within a unit                     50    5.10     1   202.5   257.4   41.4    0.6   45.9     4.4
   functional between units                     13    1.33     1   194.4   228.6   33.3    0.4   39.8     5.3
   total (50 cells serve several classes)      412   41.70

``signoff run signoff/corr_partition.toml -j 4`` on P22 (own folder, without ``--record``, 23:13
to 23:54 UTC) passed every check of the design, ``lock`` (the locked limits compared),
``electrical`` (the port buffer check), ``slack``, ``drc``, ``gatesim`` and ``mutants`` among them.
Its one failure is the ``record`` check, which compares the figures with those that release 1.0
recorded:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 6125.8, recorded as 6520.9 (within 130)
           fail wire_length_um: 2.6692e+05, recorded as 4.1011e+05 (within 8.2e+03)
   figures: ... cell_area_um2=6125.8 wire_length_um=2.6692e+05 power_mw=88.315 period_ns=0.941 setup_slack_ns=0.017059 hold_slack_ns=0.006159 ...
   SIGNOFF FAIL corr_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` records the figures (``--record``), which leaves that check out. P22 is not
signed off by this run, and no top has been built on its views.

Before and after
----------------

Release 1.0's figures are P18's and T18's, which P19 and T19 repeat. The hold cells and cells by
unit come from ``scripts/hold_classes.sh`` and ``scripts/unit_table.sh`` on the finished
databases, the spread from ``scripts/clock_arrivals.sh``, the rest from sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Figure
     - Release 1.0 (P18, T18)
     - P21, T21 (``fbb160b``)
     - Target of this work
   * - Hold buffers and pads, partition
     - 4,157 cells, 303.0 um²
     - 469 cells, 47.7 um²
     - at most 2,078 cells and 151 um²
   * - Hold buffers and pads, top
     - 8,022 cells, 585.9 um²
     - 2,247 cells, 225.3 um²
     - at most 4,011 cells and 293 um²
   * - Top main-tree spread at SS
     - 247.1 ps (647.3 to 894.4 ps)
     - 223.7 ps (574.1 to 797.8 ps)
     - at most 150 ps
   * - Setup at SS
     - partition +13.7 ps, top +16.0 ps (sign-off)
     - partition +22.7 ps, top -18.7 ps (sign-off)
     - not lower
   * - Hold at FF
     - partition +1.1 ps, top +3.5 ps (sign-off)
     - partition +6.8 ps, top +5.1 ps (sign-off)
     - met
   * - Finished standard cells
     - partition 46,474, top 48,917
     - partition 41,697, top 42,937
     -
   * - Cell area
     - partition 6,520.9 um², top 7,862.0 um²
     - partition 6,130.7 um², top 7,463.9 um² (sign-off)
     -
   * - Clock tree cells
     - partition 1,733 (285 um²), top 2,369 (404 um²)
     - partition 1,733 (285 um²), top 2,306 (401 um²)
     -
   * - ``power_mw`` with the workload
     - partition 88.65, top 719.38
     - partition 88.29, top 715.83
     -

The hold targets are met in P21 and T21, but neither level is signed off, so they do not yet
count as met for a release.

What is open
------------

- No ``make signoff`` of one commit has passed at both levels with this change, so release 1.1
  is not made. P21's partition failed only the port buffer check, fixed in ``dbb0f51``; T21
  missed setup by 18.7 ps at SS on three tracking endpoints, behind two hold cells, one of them
  from the routing stage (``b53ef85`` bars them there), and flat timing failed on the same paths.
- The partition's scan inputs: hold repair put a hold cell behind some of them in P21, and its
  view passes that delay on to the top, where the scan wires into partition 0 are long. The
  flow's constraints, which time them in the functional mode, read ``scan_in[6]`` at -59.6 ps
  after T21's ECO; sign-off does not time that path for setup in either mode, but the ECO's setup
  figure stays negative while it does.
- The top's main-tree spread (at most 150 ps) was not attempted. On T19 the extremes are single
  groups: the ring's clock gate ``ring/_1614_`` (72 registers, 647 to 662 ps), the correction
  unit's ungated band table (up to 846 ps) and ``tracking/dropped_count`` (894 ps, behind a leaf
  that the tree builder fed over four wire buffers from a distant branch). 83 registers lie below
  670 ps and 282 above 800 ps of 10,118. A balancing step at the top's clock tree stage, with
  delay in front of early gates and late leaves moved to earlier taps as the SRAMs' clocks now
  are, would address them; it is a clock structure change and needs its review first.
- The tap targets of the top (core reset synchronizer 450 ps, head register 615 ps, delayed tap
  650 ps at SS) are absolute. With the views' corrected insertion the main tree arrives some 60 ps
  earlier than in T19 (mean 670.2 against 732.2 ps), and the paths between the taps and the main
  tree moved by as much.
- P20e's partition setup (+11.4 ps at sign-off, ``prof_ready`` into ``link/prof_data``) was below
  release 1.0's +13.7 ps; P21 had +22.7 ps.
- Review findings C4 and C5 (``doc/design_review.rst``); C5's routing-stage part is closed by
  ``b53ef85``, not yet run.
- ``6ed879c``, ``dbb0f51`` and ``b53ef85`` have not run together in one flow of both levels; P22
  ran the partition of ``dbb0f51``.
