P28 signed off and T29: the top's reads of the partitions after a power-up
==========================================================================

The runs of 24 and 25 December from 21:58 UTC, in the working build folder of P28 and T28, each a
stage target of the ``Makefile`` with ``THREADS=8``, beside the bench, CI and own-check runs of
the session. No ``make signoff`` ran. The partition's sign-off ran on its own, and the top's was
not run on T29.

The fault
---------

``partitions_settled`` (``6137328``) was low only in the three cycles after a fall of
``core_reset_n`` that its history had seen. At power-up both flops of the core reset's
synchronizer can start low, so the top's ``core_reset_n`` is low from the first edge and no fall
lies in the history. A partition whose reset stages started high still shows ``prof_valid`` from
before its reset at the top's first edge out of reset, and the mask was then open. The profile
collector granted that link and held its ``prof_ready`` and its busy state until a last word that
never came, so a channel enabled alone in another partition never gave a record.

The new bench program ``power_up`` (``7f74cdf``) asserts both resets 0.1 ns after time 0,
releases ``core_rst_n`` so that the synchronizer captures it on edge 1 alone, releases
``ring_rst_n`` four ring cycles later, then configures and enables channel 68 (partition 4) alone
and requires a record from it in each of eight rounds, compared with the model. One simulation
gives one power-up, so ``make check-power-up`` builds the RTL bench with ``--x-initial unique``
and runs the program from seeds 1 to 300 with random initial register values, four at a time. On
the RTL before the mend (``d9f7df2`` with the new bench) it failed 5 of 300 runs (seeds 123, 136,
221, 231 and 280), and over seeds 1 to 1000 it failed 29, each with:

.. code-block:: text

   ERROR at time 2898000 (core edge 3076): after power-up channel 68 gave 0 records, then none for 2048 cycles
   ERROR at time 6202000 (core edge 6584): channel 68: 4 expected records never came, first epoch 0 tag 95 ...
   BENCH FAIL: 2 errors

``make check-power-up-fails`` runs the check on a copy of the RTL whose top reads ``prof_valid``
without the mask. On the committed tree (``THREADS=3``) it printed ``power-up: 300 runs, 243
passed, 57 failed`` and ``rejected the bad input as expected``.

The mend (``146eb4b``)
----------------------

``partitions_settled`` is now high only when ``core_reset_n`` was high at the three edges before.
A partition's reset input register holds ``core_reset_n`` from three edges before, and its output
registers take that reset at the next edge, so from then on its outputs follow the latest reset.
The rule needs no fall and reads no stage's power-up value. The top reads ``prof_valid`` and
``upd_ready`` as low at edges *m* = 0 to 2 after every core reset. After a reset of four edges or
more both outputs are low there anyway (their reset value, then the slot state memory's 32 cycles
of initialization), so a long reset behaves as before, and *m* = 0 is unchanged.

On the mended RTL ``signoff run signoff/ndola_corr.toml -j 4 --only bench`` printed ``PASS bench
16 of 16 items passed`` (the twelve runs took 184 s in all). On the committed tree (``7f74cdf``,
``THREADS=4``, 10 min 26 s with the bench's build) ``make check-power-up`` printed ``power-up: 300
runs, 300 passed, 0 failed``. A CI dry run of ``7f74cdf`` (clean clone, empty
HOME, ``SIGNOFF_CORES=4`` beside T29) printed ``12 passed, 0 failed`` after 4,719 s. Its mutant
runs left the same survivors as before the mend: partition 1, 11, 90, 93, 94 and 101, top 14,
25, 95 and 109.

P28's sign-off
--------------

``signoff run signoff/corr_partition.toml -j 3 --out`` (a folder of its own, without
``--record``) on P28's views and the working tree of ``146eb4b``, 21:58 to 23:36, beside T29:

.. code-block:: text

   SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +25.5 ps at SS, hold +6.9 ps at FF (+12.6 ps at TT, +19.3 ps at SS), clock slew 34.3 ps,
IR drop 0.84%, 0 DRC violations, lines and branches 100%, mutants 93.3% (control 80%). The
bench's files were being edited in the same tree while it ran (the ``power_up`` program), so its
bench and gate-level runs read the bench as it then stood. ``make signoff`` runs it again.

T29
---

``make eco-ndola_corr THREADS=8`` built the top anew from synthesis of ``146eb4b`` (21:58), with
P28's views. The synthesized netlist has 37,204 standard cells and the eight partitions.
Timing-driven placement added 282.6 um² (4.1%). The balance step after the tree builder took the
main tree's spread at SS from 197 ps to 106 ps (10,145 registers, 517 / 575 / 623 ps min / median
/ max). Global routing had no overflow, and its repair left the flow's constraints at -12.2 ps on
``partitions[2].partition/scan_in[3]``, the path that sign-off does not time for setup (README,
Open). Detailed routing ended with 0 violations after 51 minutes.

The ECO (from about 00:10):

.. code-block:: text

   ECO: before, setup -10.84 ps, hold -20.10 ps, 13 pins over the slew limit
   ECO: after 22 swaps, on the SPEF again, setup 23.38 ps, hold -20.10 ps, 9 pins over the slew limit
   ECO: after 9 wires split, setup 23.38 ps, hold -20.10 ps, 0 pins over the slew limit
   ECO: repaired, on estimates for the changed nets, setup 23.38 ps, hold 8.03 ps, 0 pins over the slew limit
   ECO: 134 cells added or resized, 264 nets routed again
   ECO: routing left 1389 violations
   ECO step: routed again: 1389 violations before, 0 after
   ECO step: extracted
   ECO: clock pin ring/core_register_reg/CLK at 93.4 ps at the typical corner
   ECO step: round 1: 17 registers' clock pins given a leaf buffer, placed and routed, 0 violations
   ECO step: extracted
   ECO step: no register's clock pin over 55 ps at the typical corner
   ECO: extracted, setup 6.79 ps, hold -2.83 ps, 1 pins over the slew limit
   ECO: after 1 wires split, on unextracted new nets, setup 6.79 ps, hold -2.83 ps, 0 pins over the slew limit
   ECO step: 1 of 1 wires over the slew limit split, placed and routed, 0 violations
   ECO step: extracted
   ECO step: no register's clock pin over 55 ps at the typical corner
   ECO: extracted, setup 6.79 ps, hold -2.83 ps, 0 pins over the slew limit
   ECO: after hold pads, on unextracted new nets, setup 6.79 ps, hold 0.17 ps, 0 pins over the slew limit
   ECO: 100 cells added or resized, 125 nets routed again

The first session's detailed routing stopped four times on a scan enable pin without an access
point (DRT-1231, ``collector/buffers`` and ``tracking/entries`` registers), and routed on the fifth
attempt, of the six that the script allows. The first extraction found 17 registers' clock pins
over the 55 ps target at TT, from 56.8 to 93.4 ps, in ``ring``, ``detector``, ``correction`` and
``resets``. Each got a leaf buffer, and the next extraction found none over 55 ps. On that
extraction setup had fallen from +23.4 ps (estimates for the changed nets) to +6.8 ps at SS, with
hold at -2.8 ps at FF and one data wire over the slew limit, which the next session split.
After that split was routed (0 violations) and extracted, no clock pin was over 55 ps and no wire
over the slew limit, and the ECO placed hold pads (100 cells added or resized, 125 nets, hold
+0.17 ps on estimates). It was routing them when the session landed (about 03:05), and a landing
ends every run. One more extraction and its report and GDS were still ahead of it. The ECO
stage publishes nothing and writes no key until its last session reports ``done``, so the next
``make eco-ndola_corr`` runs the whole ECO again from T29's routed database, which is kept.

Not run on T29: the end of its ECO, the top's sign-off, the own checks that read the finished top,
``make hold-classes``, ``make unit-table``, ``make check-rebank``, ``make handoff`` and its
picture.
