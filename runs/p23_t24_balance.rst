P23 to T24: main-tree balance and the release 1.1 runs
======================================================

The runs of 23 December from 00:16 UTC: one ``make signoff`` of ``c174818`` (P23, T23), the
top's clock tree trials of the main-tree balance on T21's placement (T22a to T22e), and one
``make signoff`` of ``54af1d3``, which carries the balance (P24, T24). Each ``make signoff`` ran
as ``make signoff THREADS=8 SIGNOFF_CORES=10`` in a clean clone of its commit under
``/var/cache``, with an empty build folder, an empty HOME and the locked limits beside the
clone, so that the ``lock`` group was compared.

The top's main-tree spread
--------------------------

T21's finished database spread its main-tree registers over 223.7 ps at SS (574.1 to 797.8 ps),
against at most 150 ps. Its clock tree stage database, read leaf by leaf on placement
parasitics, showed where the ends come from:

- The late end is a column of 36 leaf buffers by the east edge, beside the tracking interface,
  at 739 to 824 ps. The tree builder reaches them from the core's middle over chains of up to four
  wire buffers, whose outputs arrive at 690 to 797 ps, while the register tree's root buffer
  stands some 10 to 150 um from them by the clock pin. Next come seven of the collector's word
  gates (buffers[0]) at about 770 ps, one buffer stage later than their neighbours at about
  700 ps.
- The early end is whole gate groups and ungated leaves with fewer stages: the ring's gate
  ``ring/_1614_`` (574 to 589 ps on the final database), the collector's and detector's
  ungated registers (from 604 ps) and the sample interface's (from 581 ps).

The balance step (``flow/ndola_corr/balance.tcl``) answers each: late ungated leaves move to
feeds of their own from the register root with a delay chain that brings them to the median,
late clock gates move one stage up the tree where their enable and registers keep 40 ps of setup,
and early leaves and gates get chains of four-drive buffers in front of their input, up to a
95 ps window below the latest register. It was reviewed before its first trial
(``doc/design_review.rst``, Main-tree balance at the top).

Trials at the clock tree stage
------------------------------

Each trial ran the top's clock tree stage alone (``do-cts``, 4 threads) on T21's placement and
P21's views, from the working tree. T22a is ``c174818``'s stage, which reproduces T21's
(hold and setup figures equal). The spread counts the registers of the main tree, off the
tracking branch and the taps, on placement parasitics at the stage's end; the hold cells are
counted on its database.

.. code-block:: text

   trial  change                                   spread SS   spread FF   setup    hold cells
   T22a   c174818 (as T21)                          224.4 ps    176.1 ps   +22.4    1,783 (180.2 um2)
   T22b   balance, first revision                   112 ps      107 ps     +21.6    1,633 (166.4 um2)
   T22c   + second early round at measured delay    109 ps      107 ps     +20.0    1,611 (163.7 um2)
   T22d   + repeaters on the feeds, port leaves     109 ps      111 ps     +20.1    1,607 (163.3 um2)
   T22e   + hold cell rescue below 60 ps (54af1d3)   109.1 ps    110.8 ps   +20.7    1,773 (172.3 um2)

In T22e the step moved 36 late leaf buffers onto 7 feeds behind 16 delay stages (their registers
at 592 ps mean against a median of 591 ps), kept one for its setup (``clkbuf_leaf_244``, which
then held the latest register), moved 22 clock gates one stage up and put 195 delay stages in
193 chains in front of early leaves and gates. The worst slew on the new nets was 54.9 ps at SS
(82.8 ps in T22b, before the feeds had repeaters). The stage took 11 minutes against 8.5. The
delayed tap took the three ``rate_count`` registers (T21: 16 tracking registers), since the
others no longer arrive late.

T22e's wider rescue turned 107 hold cells on paths below 60 ps of setup slack back into buffers,
for 166 more cells than T22d. T21's failing path (``tracking/used[4]`` into
``tracking/dropped_count[12]``, -18.7 ps at sign-off) had read +22 ps at its clock tree stage
with two HB4xp67 on it.

P23 and T23: make signoff of c174818
------------------------------------

``make signoff`` of ``c174818`` (no balance step) started at 00:16 UTC and ended at 03:27 UTC
(11,434 s, beside the trials and the second run). Every step passed:

.. code-block:: text

   partition_build      pass 2756 s
   partition_signoff    pass 2050 s
   top_build            pass 5524 s
   top_signoff          pass 3152 s
   scan_shift, fourstate, latency, slvt_share, flat_timing, floorplan, clock_arrivals   pass
   SIGNOFF PASS corr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   12 passed, 0 failed

The partition's figures: setup +25.5 ps at SS, hold +6.9 ps at FF, 88.31 mW, cell area
6,125.5 um². The top's: setup +14.4 ps at SS (``tracking/read_pointer[0]`` into
``tracking/head_data[63]``), hold +7.3 ps at FF (``samples/partition_data[87]``), port skew
30.0 ps, 716.13 mW, cell area 7,474.2 um², 42,912 placed cells. Its ECO opened at setup
-21.30 ps and hold -23.81 ps on the flow's constraints and ended at +14.38 and +7.28 ps with 122
cells added or resized.

``make hold-classes RUNS="P23 T23"`` counted 413 hold cells (41.1 um²) in the partition and
2,254 (220.4 um²) at the top, within the targets (2,078 cells and 151 um²; 4,011 cells and
293 um²). The main tree spread 270.6 ps at SS (582.1 to 852.7 ps; ``make check-clock-arrivals``
bounds it at 300 ps), against the target of 150 ps.

T23's setup, 1.6 ps below release 1.0's +16.0 ps, is the head tap. The head registers of the
measurement FIFO take the net of the register tree nearest 615 ps at SS from below, walking up
from their leaf (``early_tap``); on T23's tree the first such net arrived at 562 ps, so paths
from the FIFO's storage into ``head_data`` lost some 50 ps against the target's placement.

P24 and T24: make signoff of 54af1d3
------------------------------------

``make signoff`` of ``54af1d3`` started at 01:19 UTC and ended at 04:31 UTC (11,495 s, beside
T23 for its first two hours). Every step passed:

.. code-block:: text

   partition_build      pass 2828 s
   partition_signoff    pass 1891 s
   top_build            pass 5475 s
   top_signoff          pass 3191 s
   scan_shift, fourstate, latency, slvt_share, flat_timing, floorplan, clock_arrivals   pass
   SIGNOFF PASS corr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   12 passed, 0 failed

P24's finished database is byte for byte P23's (``54af1d3`` changes nothing that the partition
reads but a log line), and so are its sign-off figures. The top's clock tree stage balanced its
tree as the trials did:

.. code-block:: text

   Balance before: 10141 registers, 484 / 577 / 708 ps (min / median / max) at SS, spread 225 ps at SS and 178 ps at FF
   Balance: 40 late leaf buffers on 9 feeds behind 15 delay stages, 11 buffers of their old feeds removed, their registers at 581 ps mean at SS
   Balance: 4 late leaves kept for their setup
   Balance: 0 clock gate moves one stage up
   Balance: 274 delay stages in 269 chains in front of early leaves and gates
   Balance at the end of the stage: 10141 registers, 628 / 642 / 738 ps (min / median / max) at SS, spread 111 ps at SS and 112 ps at FF
   Hold cells on paths below 60 ps of setup slack turned into buffers: 141

On the final database ``make check-clock-arrivals`` read the main tree at 616.0 to 762.3 ps at
SS, a spread of 146.3 ps (143.8 ps at FF), within the 150 ps aimed at by 3.7 ps. The top's sign-off
figures: setup +6.5 ps at SS (``tracking/read_pointer[0]`` into ``tracking/head_data[63]``),
hold +5.5 ps at FF (``correction/held[22]`` into ``correction/epsilon[12]``), port skew 19.7 ps,
clock slew 51.3 ps at TT, 716.56 mW, cell area 7,501.1 um², 43,384 placed cells. The ECO opened
at setup -26.58 ps and hold -0.75 ps on the flow's constraints and ended at +6.54 and +7.65 ps
with 35 cells added or resized; its worst setup endpoint was the same head register.
``make hold-classes RUNS="P24 T24"`` counted 413 hold cells (41.1 um²) in the partition and
2,430 (218.6 um²) at the top.

T24's setup misses release 1.0's +16.0 ps by 9.5 ps, on the same head tap as T23: its clock
tree stage put the head registers on a net at 542 ps at SS (T23: 562 ps, target 615 ps), since
the balance's chains changed the tree's stages below that point. The tap takes the first net at or
below the target, with nothing to make up the rest. A delay chain in front of the head buffer up
to the target, as the other taps have, is the fix in view; it changes the top's clock tree stage
and was not run.

T24h: the head tap with a delay chain
-------------------------------------

T24h ran the top's clock tree stage alone (4 threads) on T24's placement and P24's views, with
a chain of four-drive buffers in front of the head tap's buffer up to the 615 ps target, kept on
the branch ``head-tap-delay`` (``f6af8c4``) and not on ``main``; ``t24h_head_tap_delay.patch``
beside this record is that commit as ``git format-patch`` wrote it. The change was reviewed before
the trial (``doc/design_review.rst``, H1 to H8). The tap took three stages, the head registers'
gate read 620 ps at SS (T24: 542 ps) and the head registers 619 to 730 ps. On each stage's
database, placement parasitics:

.. code-block:: text

                                     T24 (54af1d3)   T24h
   worst setup into head_data           +57.5 ps      +85.4 ps
   worst setup from the head registers  +60.3 ps      +28.6 ps   (tracking/trk_meas_last)
   worst hold from the head registers   +18.0 ps      +12.8 ps
   stage setup / hold                   +20.6 / +10.0 +20.6 / +10.0
   hold cells                           2,034         1,975

T24's paths into ``head_data`` lost 51 ps from this stage to sign-off (+57.5 to +6.5 ps), on a
``read_pointer`` net with twelve loads. The chain moves the limit to the paths out of the head
registers, whose drift to sign-off was not measured, and the registers' latest clock pin reached
the 730 ps bound that the comment gives. A target between the two, or a chain sized by the
slack on both sides, is the next thing to judge; neither was run.

Before and after
----------------

Release 1.0's figures are P18's and T18's. The hold cells come from ``scripts/hold_classes.sh``,
the spread from ``scripts/clock_arrivals.sh``, the rest from sign-off's figures. Clock tree cells
were not counted on P23 to T24.

.. list-table::
   :header-rows: 1
   :widths: 30 20 17 17 16

   * - Figure
     - Release 1.0 (P18, T18)
     - P23, T23 (``c174818``)
     - P24, T24 (``54af1d3``)
     - Target of this work
   * - Hold buffers and pads, partition
     - 4,157 cells, 303.0 um²
     - 413 cells, 41.1 um²
     - 413 cells, 41.1 um²
     - at most 2,078 cells and 151 um²
   * - Hold buffers and pads, top
     - 8,022 cells, 585.9 um²
     - 2,254 cells, 220.4 um²
     - 2,430 cells, 218.6 um²
     - at most 4,011 cells and 293 um²
   * - Top main-tree spread at SS
     - 247.1 ps
     - 270.6 ps (582.1 to 852.7)
     - 146.3 ps (616.0 to 762.3)
     - at most 150 ps
   * - Setup at SS, sign-off
     - partition +13.7 ps, top +16.0 ps
     - partition +25.5 ps, top +14.4 ps
     - partition +25.5 ps, top +6.5 ps
     - not lower
   * - Hold at FF, sign-off
     - partition +1.1 ps, top +3.5 ps
     - partition +6.9 ps, top +7.3 ps
     - partition +6.9 ps, top +5.5 ps
     - met
   * - Sign-off and own checks
     - both PASS, 12 passed
     - both PASS, 12 passed
     - both PASS, 12 passed
     - pass
   * - Finished standard cells
     - partition 46,474, top 48,917
     - partition 41,649, top 42,912
     - partition 41,649, top 43,384
     -
   * - Cell area
     - partition 6,520.9 um², top 7,862.0 um²
     - partition 6,125.5 um², top 7,474.2 um²
     - partition 6,125.5 um², top 7,501.1 um²
     -
   * - ``power_mw`` with the workload
     - partition 88.65, top 719.38
     - partition 88.31, top 716.13
     - partition 88.31, top 716.56
     -

What is open
------------

- The top's setup at sign-off is below release 1.0's on both runs (T23 +14.4 ps, T24 +6.5 ps),
  so release 1.1 is not made. The cause is the head tap's placement on the tree (above). T24h's
  chain to 615 ps moved the limit to the paths out of the head registers (+28.6 ps at the clock
  tree stage); it is on the branch ``head-tap-delay`` and needs a better target and a full run.
- The spread meets 150 ps by 3.7 ps only. Four late leaves stayed for their setup in T24, and
  the latest registers hang on them.
- The head tap, the delayed tap and the reset tap keep absolute targets, which the balance
  moves the tree under.
- The scan inputs of partition 2 read -47.3 ps at T24's global routing on the flow's
  constraints (not a sign-off path), as partition 0's did in T21.
- The CI dry run of ``54af1d3`` (clean clone, empty HOME, ``SIGNOFF_CORES=4``, loaded machine)
  printed ``12 passed, 0 failed`` in 2,840 s.
