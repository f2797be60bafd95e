P28 and T28: the top's reads of the partitions after a short core reset
=======================================================================

The runs of 24 December from 15:12 UTC, in the working build folder of P27 and T27, each a stage
target of the ``Makefile`` with ``THREADS=8`` (the partition's with ``THREADS=4``), beside the
bench and CI runs of the session. No ``make signoff`` ran, and neither level's sign-off was run
on these layouts.

The fault
---------

A partition clears its outputs four edges after the top's ``core_reset_n`` falls: two pipeline
stages in ``reset_control``, the partition's reset input register, and its output registers,
which take the reset at the next edge. A core reset that the synchronizer captured on one to three
edges let the top's logic out of reset before that. At its first edge out of reset the profile
collector registered ``link_request`` from the partitions' ``prof_valid`` of before the reset,
granted one link and raised its ``prof_ready``. From the next edge every ``prof_valid`` was low,
since the partitions' own reset had now acted, but that ``prof_ready`` and the collector's busy
state stayed high until a last word that never came. A channel enabled after the reset in a
partition whose slots were all idle then never gave a record.

The new bench program ``link_reset`` (``a00c7a0``) loads slots 0 and 1 of every partition but
partition 2 so that each finishes a profile every round, pulls ``core_rst_n`` low for one, two and
three core cycles at round phase 130, while profiles wait at the links and one crosses its link,
and after each reset enables channel 32 alone and requires a record from it in each of six rounds,
compared with the model. It runs after ``reset_write`` in the run
``ring_hold,rate_twice,reset_write,link_reset``, since sign-off's ``design`` check allows twelve
bench runs (a thirteenth run failed it: ``fail bench/runs: 13 runs (at most 12)``). On ``3eaa4dc``
with the new bench (``signoff run signoff/ndola_corr.toml -j 3 --only bench``):

.. code-block:: text

   fail run/test=ring_hold,rate_twice,reset_write,link_reset: BENCH FAIL: 18 errors
   ERROR at time 87514000 (core edge 92902): after a core reset of 1 edges channel 32 gave 0 records, then none for 2048 cycles
   ERROR at time 94266000 (core edge 100070): channel 0: record missing: expected epoch 1 tag 575 ... got epoch 2 tag 607 ... profile-overrun 1 ...
   ERROR at time 103556000 (core edge 109932): after a core reset of 2 edges channel 32 gave 0 records, then none for 2048 cycles
   ERROR at time 119599000 (core edge 126963): after a core reset of 3 edges channel 32 gave 0 records, then none for 2048 cycles

The mend (``6137328``)
----------------------

``reset_control`` gives ``partitions_settled``, a register that is low in the three cycles that
follow a cycle in which ``core_reset_n`` fell, and the top reads ``prof_valid`` and ``upd_ready``
as low while it is. During a longer reset the top's logic is in reset anyway, so the release of a
long reset and the edge *m* = 0 are unchanged. Hiding the two outputs loses no transfer: the
collector's ``prof_ready`` is low in those cycles, since it grants only on a request, and a word
reaches a dispatcher slice no earlier than three edges after the top's logic leaves reset (source
register, issue register, slice), so no slice holds a word then. That second half rests on this
argument; no bench program has an update in flight at a short reset.

On the mended RTL, ``signoff run signoff/ndola_corr.toml -j 4 --only design,bench`` printed ``PASS
design 14 of 14`` and ``PASS bench 16 of 16 items passed`` (the twelve runs took 189 s in all on
the loaded machine). The new run's closing lines:

.. code-block:: text

   bench: after a core reset of 1 edges channel 32 gave a record in each of 6 rounds
   bench: after a core reset of 2 edges channel 32 gave a record in each of 6 rounds
   bench: after a core reset of 3 edges channel 32 gave a record in each of 6 rounds
   bench: test link_reset compared 20 profiles and 328 time tags with the model
   BENCH PASS

``make check-banks THREADS=2`` printed ``BANK COVERAGE PASS`` (2048 of 2048 addresses written and
read by the lanes and the fold). The bench with its coverage module ran
``ring_hold,rate_twice,reset_write,link_reset`` (528 addresses, 4 banks) and
``core_first,generation,readout_queue`` (656, 4 banks) for the specification's Rebank evidence.

The ECO's clock slew step (``16c9a2d``)
--------------------------------------

T27's step judged each clock pin once, so ``correction/band_table[37]_reg/CLK`` kept 61.3 ps at TT
behind its one leaf buffer. Every step that changes the layout now drops the clock pins' judgment
together with the extraction, the pins are judged on every new extraction, and a pin still over the
55 ps target gets another split, for at most three rounds. The ECO may take 20 sessions.

P28
---

The partition's inputs are unchanged but for the ECO script, so ``make abstract-corr_partition
THREADS=4`` ran its ECO and views again on P27's database (15:15 to about 16:05). The ECO took three
sessions (``extracted``, ``no register's clock pin over 55 ps at the typical corner``, ``done:
setup 25.71 ps, hold 3.69 ps, 0 pins over the slew limit``, P27's figures), and the abstract and the
three timing models came out byte for byte P27's (``sha256sum`` before and after), so the top's
synthesis key did not change from them. P28's sign-off was not run.

T28
---

``make final-ndola_corr THREADS=8`` built the top anew from synthesis (15:12 to 17:24), started from
the working tree whose RTL and flow inputs were then committed unchanged as ``6137328`` and
``16c9a2d``. After the ECO, ``make eco-ndola_corr abstract-corr_partition`` on the committed tree
found every stage of both levels up to date. The synthesized netlist has 37,207 cells. Placement
ended at 7,135.5 um² after timing-driven placement, global routing had no overflow, and detailed
routing ended with 0 violations after 50 minutes. At global routing the flow's constraints read ``partitions[2].partition/scan_in`` at
-40.0 ps, the path that sign-off does not time for setup (README, Open).

The ECO (``make eco-ndola_corr THREADS=8``, from 17:33):

.. code-block:: text

   ECO: before, setup 5.85 ps, hold -29.01 ps, 15 pins over the slew limit
   ECO: after 20 swaps, on the SPEF again, setup 20.12 ps, hold -29.01 ps, 13 pins over the slew limit
   ECO: after 13 wires split, setup 20.12 ps, hold -29.01 ps, 0 pins over the slew limit
   ECO: repaired, on estimates for the changed nets, setup 20.12 ps, hold 8.07 ps, 0 pins over the slew limit
   ECO: 104 cells added or resized, 208 nets routed again
   ECO: routing left 911 violations
   ECO step: routed again: 911 violations before, 0 after
   ECO step: extracted
   ECO: clock pin collector/contexts[1].exported_reg/CLK at 61.5 ps at the typical corner
   ECO: clock pin collector/contexts[1].header[62]_reg/CLK at 61.7 ps at the typical corner
   ECO: clock pin ring/core_register_reg/CLK at 56.2 ps at the typical corner
   ECO: collector/contexts[1].exported_reg/CLK split at (322.1, 181.0) um by a BUFx4_ASAP7_75t_L, 33.8 um along the route from the driver, of 67.5 um
   ECO step: round 1: 9 registers' clock pins given a leaf buffer, placed and routed, 0 violations
   ECO step: extracted
   ECO step: no register's clock pin over 55 ps at the typical corner
   ECO: extracted, setup 21.08 ps, hold 5.38 ps, 0 pins over the slew limit
   ECO step: done: setup 21.08 ps, hold 5.38 ps, 0 pins over the slew limit

The first session's detailed routing stopped four times on a pin without an access point
(DRT-1231, on scan and data pins of ``tracking`` and ``dispatch`` registers), and the session took
88 minutes (T27: 58). Nine registers' clock pins were over the 55 ps target at TT on the first
extraction, seven of them in ``collector/contexts[1]`` at 59.8 to 61.7 ps, over sign-off's 60 ps
limit. Each got a leaf buffer halfway along its 62 to 89 um wire, and on the next extraction the
clock step found no register's clock pin over 55 ps at TT, so it needed no second round. No wire
was over the slew limit on the extracted wires, and hold stayed above the pads' threshold, so
neither the split nor the pad session changed anything. The ECO ended at setup +21.08 ps at SS
(``correction/band[0]``, on the flow's constraints), above its 20 ps aim, and hold +5.38 ps at FF
(``partitions[5].partition/upd_data[33]``). The whole ECO stage, with its report and GDS, ran
from 17:33 to 20:15, when it published the final files.

Not run on P28 or T28: sign-off at either level, the own checks, ``make hold-classes``, ``make
unit-table``, ``make check-rebank`` and ``make handoff``. ``make picture-final-ndola_corr`` drew
``doc/pictures/ndola_corr_routed_t28.png``.

Next: ``make signoff THREADS=8 SIGNOFF_CORES=10`` in the same build folder, which finds every stage
of both levels up to date and runs the sign-offs and the own checks.
