P27 and T27: the ECO's slew splits along the route
==================================================

The runs of 24 December from 04:06 UTC: one ``make signoff THREADS=8 SIGNOFF_CORES=10`` of
``73c4ee1`` in the working build folder of T26 (P27, T27). ``73c4ee1`` changes only the ECO
scripts (``flow/common/eco_route.tcl``, ``flow/common/eco_next.tcl``) and the ECO stage's
session count in the ``Makefile``, so the run rebuilt the ECO and the views of the partition and
the ECO of the top, and found every earlier stage of both levels up to date from T26's build.

T26's split, read again
-----------------------

T26's record puts its hold and slew misses on the ECO splitting a clock net twice and judging
each split alone. Read again on T26's databases, the first split already failed, for another
reason. ``split_wire`` put the buffer at the middle of the straight line between the driver and
the pin. The register tree's net ``net8822`` runs from ``wire8822`` at (371.9, 111.4) um, in the
channel west of ``partitions[3]``, up that channel, east along the top edge of the lower row at
y = 175.6 um and down to ``wire8835`` at (483.2, 85.2) um, east of the partition: 268 um of wire
on M3 to M6, most of it on M5 and M6 (T26's base DEF). The straight line's middle, (427.5, 98.3) um, lies inside
``partitions[3]`` (373.4 to 481.9 by 12.0 to 174.8 um), and legalization put the buffer at
(483.1, 98.3) um, 13 um from the pin (T26's ECO database). The wire before the buffer was as long
as before and ended on a BUFx16f's input, so its slew rose from 326.6 to 364.4 ps; the split of
the extracted wires went the same way and put a second buffer at (483.1, 105.0) um, whose input
stayed at 344.9 ps. The clock slew step's leaf buffer for
``correction/band_table[37]_reg/CLK``, placed at (428.2, 148.8) um, also inside
``partitions[3]``, left that pin at 77.3 ps at TT.

The mend (``73c4ee1``)
----------------------

``split_wire`` now takes halfway along the routed wire. It decodes the net's wire into segments,
joins them where they share a point or one ends on another, takes the shortest way through them
from the driver to the pin, and tries points every half micron along that way. A point inside a
block (the partitions, with a 2 um margin) is moved out across the nearest edge when that edge is
at most 10 um away, and dropped otherwise. The buffer goes to the point whose longer share of the
route is least; a pin whose best point leaves less than a quarter of the route on either side is
left as it is, with a warning. On T26's base database, in a scratch session that split three of
its 14 slew pins and legalized the buffers:

.. code-block:: text

   ECO: wire8835/A split at (439.4, 176.8) um by a BUFx16f_ASAP7_75t_SL, 134.2 um along the route from the driver, of 268.4 um
   ECO: wire2156/A split at (483.9, 318.1) um by a BUFx3_ASAP7_75t_L, 74.9 um along the route from the driver, of 150.1 um
   ECO: ring/_1660_/ENA split at (483.9, 148.1) um by a BUFx12f_ASAP7_75t_L, 111.2 um along the route from the driver, of 222.4 um
   eco_split_wire8835_A at (439.0, 176.8)

On the extracted wires, the ECO now splits the wires over the slew limit in one session and places
the hold pads in a later one, on the extracted timing after the splits; T26 had made both in one
session, the pads on the timing from before its split. The ECO stage allows 14 sessions (10
before), since each edit is followed by an extraction and may need a routing session.

P27
---

The partition's ECO ended at P26's figures (``ECO step: done: setup 25.71 ps, hold 3.69 ps, 0
pins over the slew limit``), since it has no pin over either slew limit and the changed steps do
nothing there. Its abstract and three timing models came out byte for byte P26's (``sha256sum``
before and after), so the top's synthesis key did not change. P27's sign-off printed ``SIGNOFF PASS
corr_partition: 28 passed`` (4,495 s beside the top's build), the locked limits compared, with
P26's figures.

T27
---

The ECO on T26's finished database (9,710 s for the top's build step, all of it the ECO and its
finishing):

.. code-block:: text

   ECO: before, setup -25.32 ps, hold -31.04 ps, 14 pins over the slew limit
   ECO: after 15 swaps, on the SPEF again, setup 4.26 ps, hold -31.04 ps, 13 pins over the slew limit
   ECO: wire8835/A split at (439.4, 176.8) um by a BUFx16f_ASAP7_75t_SL, 134.2 um along the route from the driver, of 268.4 um
   ECO: repaired, on estimates for the changed nets, setup 22.12 ps, hold 8.13 ps, 0 pins over the slew limit
   ECO step: routed again: 776 violations before, 0 after
   ECO: clock pin correction/band_table[37]_reg/CLK at 107.6 ps at the typical corner
   ECO: correction/band_table[37]_reg/CLK split at (440.6, 176.8) um by a BUFx4_ASAP7_75t_L, 82.8 um along the route from the driver, of 165.2 um
   ECO step: 9 registers' clock pins given a leaf buffer, placed and routed, 0 violations
   ECO: extracted, setup 15.72 ps, hold -15.35 ps, 0 pins over the slew limit
   Hold pads: 12 cells at 3 sites
   ECO step: hold pads placed and routed, 0 violations
   ECO step: done: setup 15.72 ps, hold 5.95 ps, 0 pins over the slew limit

All 13 slew splits of the first session lie outside the partitions, each about halfway along its
route. No pin was over the slew limit on the extracted wires, so the split session did nothing and
the hold pads were placed on the extracted timing of the splits. The ECO's setup ended at
+15.72 ps, under its 20 ps aim (T26: +22.97 ps), and the 26 registers behind ``wire8835`` now arrive
at 809.3 to 810.0 ps at SS (T26: 848.0 to 848.8 ps).

Sign-off of T27
---------------

The top's sign-off (``signoff run --record -j 10``) printed ``SIGNOFF FAIL ndola_corr (not signed
off): 26 passed; failed: slack, electrical; open: clocks``:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 303 s
         fail pending/hold/*: nothing fails under the pending row ndola_corr:slack:hold/*: remove the row
   FAIL  electrical   13 of 14 items passed, 297 s
         fail pending/slew/*: nothing fails under the pending row ndola_corr:electrical:slew/*: remove the row
   OPEN  clocks       14 of 16 items passed, 959 s
         fail slew/func/TT: 61.319 ps (at most 60), correction/band_table[37]_reg/CLK; 1 of 10590 pins over
   PASS  drc          3 of 3 items passed, 5103 s

So T26's hold and slew misses are gone, and the two groups failed only on T26's rows in
``signoff/pending``, which this commit removes. Setup met at SS at +15.7 ps
(``resets/core_sync/sync_reset_n`` into ``tracking/trk_rate_ready``), and hold read +6.0 ps at FF
(``tracking/dropped_count[9]`` into ``tracking/dropped_count[11]``), +11.0 ps at TT and +8.1 ps at
SS. ``correction/band_table[37]_reg/CLK`` stays over the clock slew limit at TT, at 61.3 ps: its
leaf buffer halves a 165 um wire, and the clock step judges each pin once, so the slew after the
buffer was not read before sign-off. The other groups passed, mutants among them with the survivors
14, 24, 95 and 109, and gatesim 24 of 24 with the two new bench programs on both netlists. The
figures that the top's ``--record`` wrote into ``runs/signoff.csv`` were not committed, since T27 is
not signed off.

The own checks in the same run all passed: scan shift, four-state reset, latencies, SLVT share,
flat timing (``flat_timing PASS``), floorplan and clock arrivals (the main tree spreads 203.9 ps at
SS, within the check's 300 ps; T25 146.3 ps, T26 242.6 ps). ``make signoff`` ended with ``11 passed,
1 failed`` (the top's sign-off).

After the run, ``make check-banks THREADS=2`` printed ``BANK COVERAGE PASS``, and the bench with its
coverage module ran the top's two new runs in RTL (``core_first,generation,readout_queue``: 656
addresses written and read, ``ring_hold,rate_twice,reset_write``: 336), for the specification's
Rebank evidence. ``make picture-final-ndola_corr`` drew ``doc/pictures/ndola_corr_routed_t27.png``.
Not run on T27: ``make hold-classes``, ``make unit-table``, ``make check-rebank`` and ``make
handoff``, since the top is not signed off.

Next: the clock slew step judges its pins again after a split and sizes the leaf buffer to the
wire, then the top's ECO and sign-off run again (about 3.5 hours).
