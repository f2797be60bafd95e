P30 and T31: release 1.2's layouts with the program restart_offset
==================================================================

Both levels were built again from an empty build folder, in a clean clone with an empty HOME,
then signed off with the bench of ``f0b097e``, which adds the program ``restart_offset``. The RTL,
the flow and the constraints are release 1.2's (``07ee54b``).

- Build: ``make THREADS=8 eco-ndola_corr`` in a clean clone of ``435a356``, from 19:43 UTC on
  26 December to 00:10 UTC on 27 December (16,026 s), beside the CI dry run of ``f0b097e`` and the
  bench work of that commit.
- Sign-off: the steps of ``scripts/signoff.sh`` after the builds, by hand, in a clean clone of
  ``536156a`` whose build folder was that build (stage keys do not name the checkout):
  ``signoff run signoff/corr_partition.toml --record -j 6`` from 23:29 UTC, beside the top's ECO;
  then ``make eco-ndola_corr`` (every stage of both levels up to date, 1 s), ``bump-sources``,
  ``signoff run signoff/ndola_corr.toml --record -j 12`` from 00:10 UTC and the own checks beside
  it.
  This is not one ``make signoff``: the partition's sign-off ran before the top's build had ended.
- That clone had no ``../shared/lock`` when the partition's sign-off ran, so it wrote ``lock``
  N/A (``SIGNOFF PASS corr_partition: 27 passed``). ``signoff lock`` and ``signoff run
  signoff/corr_partition.toml --only lock`` then passed in it, and the top's sign-off compared the
  locked limits.

The run
-------

.. code-block:: text

   partition_signoff    pass 2107 s
   top_build            pass 1 s
   bump_sources         pass 2 s
   top_signoff          pass (01:17 UTC, drc 3,589 s of it)
   scan_shift           pass 97 s
   fourstate            pass 64 s
   power_up             pass 403 s
   latency              pass 860 s
   slvt_share           pass 5 s
   flat_timing          pass 1002 s
   floorplan            pass 44 s
   clock_arrivals       pass 77 s
   SIGNOFF PASS corr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

P30 and T31 against P29 and T30
-------------------------------

P30's sign-off wrote P29's 14 figures into ``runs/signoff.csv`` unchanged: 41,649 finished cells,
setup +25.5 ps at SS, hold +6.9 ps at FF, clock slew 34.3 ps, IR drop 0.84%, 88.31 mW, lines and
branches 100%, mutants 28 of 30 and 16 of 20, with the survivors 1, 11, 90, 93, 94 and 101.
Its ``gatesim`` passed 24 of 24 items with ``test=generation,restart_offset`` among the runs.

T31's ECO printed T30's lines, from the first session's four DRT-1231 stops to ``ECO step: done:
setup 6.32 ps, hold 0.13 ps, 0 pins over the slew limit``. Its sign-off wrote T30's figures
into ``runs/signoff.csv`` unchanged: 37,204 synthesized and 43,777 finished cells, setup +6.3 ps
at SS, hold +0.13 ps at FF, +11.3 ps at TT and +11.7 ps at SS, clock slew 54.54 ps, IR drop 1.85%,
715.78 mW, lines 99.7% and branches 99.5%, mutants 28 of 30 and 18 of 20 with the survivors 14,
25, 95 and 109. Its ``gatesim`` passed 24 of 24 items with
``test=core_first,generation,readout_queue,restart_offset`` among the runs.

Flat timing of T31 with P30 gave T30's figures: setup at SS +6.3 ps at the top, +58.2 ps inside
the partitions, +193.5 ps across the edge; hold at FF +0.1 ps at the top, +6.9 ps inside the
partitions, +6.6 ps across the edge, and +2.0 ps across the edge at SS. The main tree spreads
140.8 ps at SS. ``make check-power-up``: 300 runs, 300 passed.

``make check-rebank`` on the final netlists of P30 and T31 passed all twelve of the top's runs
(compile 724 s, peak 3.7 GB, beside the top's sign-off). ``restart_offset`` compared 13 profiles
and 13 time tags there, and its run ``test=core_first,generation,readout_queue,restart_offset``
wrote and read 672 coherent bank addresses at the macros' pins (656 without the program).
