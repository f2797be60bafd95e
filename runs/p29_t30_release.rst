P29 and T30: release 1.2
========================

One ``make signoff THREADS=8 SIGNOFF_CORES=12 PARTITION_SIGNOFF_CORES=6`` of ``07ee54b`` in the
working checkout, clean, on a new machine with an empty build folder, from 21:21 UTC on 25 December
to 01:33 UTC on 26 December (15,087 s). Beside it ran only reads of finished files (the
partition's picture and hold classes, and the integration notes' timing reads of a few GB), and
only documents that no stage reads were edited in the checkout meanwhile. The run was
not made in a clean clone with an empty HOME, as release 1.1's was.

The run
-------

.. code-block:: text

   partition_build      pass 2624 s
   partition_signoff    pass 1532 s
   top_build            pass 10125 s
   bump_sources         pass 2 s
   top_signoff          pass 2356 s
   scan_shift           pass 62 s
   fourstate            pass 41 s
   power_up             pass 230 s
   latency              pass 488 s
   slvt_share           pass 5 s
   flat_timing          pass 665 s
   floorplan            pass 30 s
   clock_arrivals       pass 49 s
   SIGNOFF PASS corr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   13 passed, 0 failed

``power_up`` is the new step of ``7f74cdf`` (``power-up: 300 runs, 300 passed, 0 failed``).

P29
---

P29's ECO printed P25's and P27's lines (``ECO step: done: setup 25.71 ps, hold 3.69 ps, 0 pins
over the slew limit``), its sign-off wrote P25's 14 figures into ``runs/signoff.csv`` unchanged,
``make hold-classes`` counted P25's 413 hold cells (41.07 um²), and the picture drawn from its
database is P25's file byte for byte (``cmp``). Its detailed routing took 14 minutes.

T30
---

T30 repeats T29's inputs (``runs/p28_t29_power_up.rst``) and gave T29's figures wherever T29 got
to: 37,204 synthesized standard cells, the balance step's spread from 197 to 106 ps at SS, -12.2 ps
on ``partitions[2].partition/scan_in[3]`` at global routing on the flow's constraints, which
sign-off does not time for setup, and the same ECO lines up to the hold pads. Detailed routing
took 31 minutes and left 0 violations. The ECO ran from 23:17 to 00:46, then its report and GDS:

.. code-block:: text

   ECO: before, setup -10.84 ps, hold -20.10 ps, 13 pins over the slew limit
   ECO: after 22 swaps, on the SPEF again, setup 23.38 ps, hold -20.10 ps, 9 pins over the slew limit
   ECO: repaired, on estimates for the changed nets, setup 23.38 ps, hold 8.03 ps, 0 pins over the slew limit
   ECO step: routed again: 1389 violations before, 0 after
   ECO step: round 1: 17 registers' clock pins given a leaf buffer, placed and routed, 0 violations
   ECO: extracted, setup 6.79 ps, hold -2.83 ps, 1 pins over the slew limit
   ECO step: 1 of 1 wires over the slew limit split, placed and routed, 0 violations
   ECO: after hold pads, on unextracted new nets, setup 6.79 ps, hold 0.17 ps, 0 pins over the slew limit
   ECO step: hold pads placed and routed, 0 violations
   ECO step: done: setup 6.32 ps, hold 0.13 ps, 0 pins over the slew limit

The first session's routing stopped four times on a scan enable pin without an access point
(DRT-1231), about six minutes each, and routed on the fifth attempt of six, as in T29. The whole
ECO took 13 sessions and 1.6 hours on an otherwise idle machine, against about three hours for
T29's unfinished ECO beside other runs.

The 17 leaf buffers of the clock slew round clock their registers later. ``correction/scale[7]_reg``
moved from 711.2 to 739.6 ps at SS (``make check-clock-arrivals`` on the base and the finished
database), and sign-off's worst setup path starts there. The ECO swaps threshold flavours only in
its first session, so setup stayed at the +6.8 ps of the first extraction, and the hold pads ended
at +0.13 ps. Both pass, with less margin than release 1.1.

Sign-off, at SS unless named:

.. code-block:: text

                                 P29                          T30
   setup, worst                  +25.5 ps (prof_ready into    +6.3 ps (correction/scale[7] into
                                 link/prof_data[11])          correction/product_low[22])
   hold at FF                    +6.9 ps                      +0.13 ps (detector/pairs[6].odd_stored[31]
                                                              into detector/hits[11])
   hold at TT / SS               +12.6 / +19.3 ps             +11.3 / +11.7 ps
   clock slew at TT              34.3 ps                      54.5 ps
   IR drop, VSS / VDD            0.84 / 0.81 %                1.85 / 1.30 %
   power_mw with the workload    88.31                        715.78
   lines / branches covered      100 / 100 %                  99.7 / 99.5 %
   mutants caught, all / control 28 of 30 / 16 of 20          28 of 30 / 18 of 20 (1 equivalent)

The mutants that survived are those of the README: partition 1, 11, 90, 93, 94 and 101, top 14,
25, 95 and 109. Flat timing of T30 with P29 passed in every mode and corner: setup at SS +6.3 ps at
the top, +58.2 ps inside the partitions and +193.5 ps across the edge; hold at FF +0.1 ps at the
top, +6.9 ps inside the partitions and +6.6 ps across the edge, and +2.0 ps across the edge at SS.
The main tree spreads 140.8 ps at SS (600.3 to 741.1 ps over 10,145 registers), the early branch
reads 41.0 to 126.3 ps and the taps 424.8 to 648.8 ps.

After the run
-------------

In the same build, beside each other:

- ``make hold-classes RUNS="P29 T30"``: 413 hold cells (41.07 um²) in the partition and 3,012
  (272.06 um²) at the top (T25: 2,430 and 218.64 um²).
- ``make unit-table RUNS="P29 T30"`` wrote ``doc/units.rst``: 43,777 finished standard cells at the
  top (T25: 43,384), 2,334 clock tree cells (T25: 2,629).
- ``make check-rebank``: every one of the top's twelve runs passed on the final netlists of P29 and
  T30 together (compile 469 s, peak 3.7 GB), with the counts of the specification's tables.
- ``make handoff THREADS=6``: 10 files for each level in ``build/handoff/``, equal under ``cmp`` to
  the final files and views.
- ``make picture-final-ndola_corr``: ``doc/pictures/ndola_corr_routed.png``.

Not run: a clean clone with an empty HOME, and sign-off's random and all-ones starts for the paired
final netlists.
