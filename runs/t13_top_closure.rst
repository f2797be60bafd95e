T13: the top's clock taps, reset synchronizer, hold pads and ECO
================================================================

T13 is the top on P13's partition, started from T12's placement (RTL ``5ab7be2``, synthesis,
floorplan and placement of T12) with the flow of ``88c632a`` from the clock tree on, ``THREADS=8``.
It went through four clock tree starts on the same placement (T13a to T13c were stopped), global
and detailed routing, and the ECO of ``0c9a318``. From its final report on, the partition's views
were those that ``aea9e73`` writes (setup checks as tables over the input transition, see below);
they were written again from P13's ECO database while T13 was in detailed routing, which reads no
timing. T12's
synthesis, floorplan and placement keys no longer match the committed constraints after
``aea9e73`` (the functional-mode exception in ``func.sdc``, which the flow's constraints leave
out), so make was told not to rebuild those stages (``make -o synth-ndola_corr -o
floorplan-ndola_corr -o place-ndola_corr -o abstract-corr_partition eco-ndola_corr``).

What T12 left
-------------

T12's routed database missed setup by 37.7 ps, hold by 29.3 ps and the slew limit on 64 pins, and
sign-off's clock slew on the delayed tap (395 ps at TT against 60 ps). Reading its paths gave four
causes:

* ``tracking/rate_marks[*].discarded`` sat on the delayed tap, whose clock came out 114 ps earlier
  on the routed database than at the clock tree stage (543 ps against 657 ps at SS), while the
  dispatcher that feeds it stayed on the main tree. One four-drive buffer drove the tap's 51
  clock pins over 150 um, which is also the clock slew.
* The ECO's repair timed the nets it changed with no wires (EST-0027) and put 190 ps of hold
  buffers on the core reset's shared buffer chain while it read +76 ps of setup there; the routed
  result read −116.8 ps on ``samples/columns[3].valid_copy[2]``.
* The ECO's threshold-voltage swaps left a false worst slack (−907 ps) in the same session. Read
  again on the SPEF after the swaps, T12's routed database stood at +23.6 ps of setup, so the
  swaps themselves had repaired the −37.7 ps.
* 136 of T12's 199 hold misses at FF were the correction unit's band table, reset from the core
  reset's synchronizer on the early branch (about 25 ps at FF) while it is clocked at about
  560 ps at FF.

Clock tree starts
-----------------

.. list-table::
   :header-rows: 1

   * - Start
     - Change
     - Hold after the clock tree stage's repair (FF)
     - Stopped because
   * - T13a
     - Delayed tap with a BUFx12 drive and a BUFx8 leaf for each group of at most 12 clock pins;
       registers join it only with 80 ps of setup left after the move
     - −222.8 ps (``correction/band_table[158]``, TNS −4,340 ps)
     - the core reset's paths from the early branch into the main tree needed some 540 ps at FF
       and still had to fit the cycle at SS, where the same buffers are 2.5 times slower
   * - T13b
     - The core reset's synchronizer on a tap of its own at 445 ps at SS
     - −171.3 ps (band table)
     - the hold pads went to the band table's gate outputs, which the functional paths share,
       and were capped at a fifth of the need
   * - T13c
     - Hold pads read each path from its start (OpenSTA lists a path's pins from the endpoint
       back) and take the pin nearest the start whose setup slack leaves room
     - −146.9 ps (``tracking/rate_count[2]``, 21 endpoints)
     - the resizer weighs a hold buffer against the setup slack at its driver, so it padded no
       path whose driver also feeds the early branch (core reset into ``rate_count``, the
       dispatcher's ``issue_valid``)
   * - T13
     - Hold pads take every path below −60 ps, not −150 ps
     - +10.0 ps (the flow's margin)
     - carried on

T13's clock tree stage put 25 registers on the delayed tap behind 15 stages and 3 leaf buffers (656
to 665 ps at SS), ``rate_marks`` among them; none of the 16 ``tracking/dropped_count`` registers,
which T12 had put there, joined (in T13b, 14 of them were held back by the 80 ps setup rule). The reset synchronizer's two
flops sit behind 8 stages at 445 ps. The hold pads took 356 cells at 25 sites, and the resizer's
second repair 19 buffers. The top's registers arrived at 426 / 712 / 854 ps (min / mean / max,
the reset tap included) at SS.

.. list-table::
   :header-rows: 1

   * - T13
     - clock tree
     - global route
     - routed (before ECO)
     - after ECO
   * - Setup at SS
     - +20.6 ps
     - +20.1 ps
     - −27.7 ps (scan inputs into partition 2, see below)
     - +1.3 ps (``dispatch/issue_valid``) beside the scan inputs, which read −30.2 ps
   * - Hold at FF
     - +10.0 ps
     - +4.6 ps
     - −23.8 ps (``samples/partition_data[89]``)
     - −3.7 ps on 1 endpoint (``tracking/in_address[3]``)
   * - Pins over the slew limit at SS
     -
     -
     - 12 (T12: 64)
     - 2

Global route ended with no overflow (13.7% of the resources used), detailed routing with 0
violations after 43 minutes. The stage times were 13 minutes for the clock tree, 16 for global
route, 43 for detailed routing and 6 for the final report.

Partition views with transition tables
--------------------------------------

Flat timing of T12 read −28.4 ps of setup from ``scan_in[28]`` into partition 2, where the top on
P13's view read +6.0 ps. The view measured every input's margin with the pin switching at once;
behind the top's 220 ps scan wire the first buffer in the partition takes 84 ps instead of 31 ps.
``flow/common/abstract.tcl`` now writes each setup check as a table over the transition at the
pin (0 to 320 ps); the first entry equals the old scalar, hold and clock-to-output are unchanged
(212 of the 214 setup tables rise with the transition, the two of ``scan_en`` stay flat; at most 66.8 ps higher at SS). The views were written again from P13's
ECO database before T13's final report, so T13's routed figures and its ECO use them. In
functional mode the path is also false: with ``scan_en`` held low every scan flop loads D, and the
kit's SI setup group without a ``when`` condition keeps the check on under case analysis.
``func.sdc`` now drops setup from the 120 scan inputs in that mode and keeps hold. The flow's own
constraints leave ``scan_en`` switching and keep the check, which is why T13's routed database
shows the scan inputs at −27.7 ps (shift mode times the same wires).

ECO
---

The table's figures are the flow's constraints (functional mode with ``scan_en`` left switching,
both corners) on the extracted parasitics, as the ECO script reports them. The ECO of
``0c9a318`` read the routed database's SPEF on top of placement estimates, so that the nets it
changes are timed on estimates, not on bare wires as in T12.

.. list-table::
   :header-rows: 1

   * - ECO step (T13)
     - Setup
     - Hold
     - Slew pins
   * - routed database
     - −27.72 ps
     - −23.79 ps
     - 12
   * - 21 threshold-voltage swaps, read again on the SPEF
     - +5.19 ps
     - −23.79 ps
     - 8
   * - repair on the estimates (381 cells added or resized, 759 nets rerouted)
     - +5.19 ps
     - −9.16 ps
     - 1
   * - first routing pass, extracted
     - +4.83 ps
     - −3.75 ps
     - 2
   * - second routing pass, extracted (the published database)
     - −30.17 ps on ``partitions[7]``'s ``scan_in[3]``, +1.33 ps on the rest
     - −3.69 ps
     - 2

The hold repair keeps 25 ps of setup room, which left ``tracking/in_address[3]`` at −3.7 ps; the
next endpoints are at +0.6 ps and above. ``ring/wire8936`` (398 ps) and ``wire8676`` (325 ps) are
long-wire buffers that ``repair_design`` did not mend. The second routing pass moved the wire of
``partitions[7]``'s ``scan_in[3]`` from +4.8 to −30.2 ps; in functional mode sign-off's
constraints drop setup from the scan inputs, and shift mode gives them 4 ns.

The first routing pass stopped once on DRT-1231 (``tracking/entries[15].stored[52]_reg/SE``),
then ran its 64 iterations and ended with 607 violations (shorts, spacing and end-of-line rules
on M2 to M4, beside resized cells), its last 60 iterations changing nothing. The ECO stage
as committed in ``2397336`` removes the wires of the nets that the router's report names and
routes again until no violation is left (``flow/common/eco_route.tcl``). T13's first pass had run
before that file existed, so its second pass was run by hand on the first pass's database with
the committed procedure: the wires of 495 nets were removed, and the router went from 2,727
violations to 0 in 15 minutes. The report and the merged GDS were then made with the partition's
GDS (the stage had stopped at the merge without it, fixed in ``2397336``), and the finished files
were copied to ``build/ndola_corr/final`` as the stage does. Make's key of the stage was not
written, so ``make eco-ndola_corr`` would run it again from its start.

The finished top has 49,781 standard cells (T12 49,807): 10,584 flops, 12,126 timing repair and
hold buffers, 1,673 clock buffers and 659 clock inverters.

Own checks on the finished T13
------------------------------

On T13's files after its ECO, with P13:

* flat timing (``make check-flat-timing``, 703 s): setup met in every mode and corner (top +1.3 ps
  on ``dispatch/issue_valid``, inside the partitions +17.7 ps, across the edge +160.2 ps at SS in
  functional mode); hold −3.7 ps at FF (``tracking/in_address[3]``) and −1.7 ps at SS
  (``collector/buffers[0].words[5].stored[15]``) in the top, +1.1 ps inside the partitions and
  +3.9 ps across the edge at FF (T12: −14.1 ps on 10 endpoints);
* clock arrivals (``make check-clock-arrivals``): the main tree 626 / 738 / 909 ps (min / mean /
  max) at SS, 283 ps against the 300 ps bound, now that the taps are a branch of their own: the
  reset synchronizer at 426 ps, the head register at 594 to 699 ps, the delayed tap at 644 to
  649 ps; the early branch 43 to 125 ps;
* scan shift through all 120 chains (66,600 flops), the latencies (5 stages in all eight
  partitions, 2 cycles from a coherent read to its write-back, on the final netlists of both
  levels), the SLVT share (9.9% of the finished top) and ``check-floorplan-levels`` pass;
* ``make unit-table RUNS="P13 T13"`` wrote ``doc/units.rst`` again.

Sign-off
--------

``signoff run signoff/ndola_corr.toml --record -j 8`` on T13 after its ECO (``01eff25`` with the
pending rows of the hold and slew misses), 60 minutes:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst ring/wire8936/A 0.3976 ns (at most 0.32), wire8676/A 0.3251 ns
   OPEN  slack        26 of 30 items passed
           fail hold/func/SS: -0.001749 ns (at least 0), collector/word_data[15]_reg/QN to collector/buffers[0].words[5].stored[15]_reg/D; 1 of 22079 endpoints
           fail hold/func/FF: -0.003687 ns (at least 0), tracking/reserve_pointer[5]_reg/QN to tracking/in_address[3]_reg/D; 1 of 22079 endpoints
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN ndola_corr (not signed off): 27 passed; open: slack, electrical

Setup met in every mode and corner (+1.3 ps, ``dispatch/issue_valid``). The clock slew read
59.1 ps at TT against 60 ps (T12 395 ps), the port skew 42.3 ps against 47.1 ps. IR drop 1.30% on
VDD and 1.86% on VSS at partition 0 against 2.0%, at 719 mW. DRC found no marker in the 390
windows that the deck drew (T10's M4.S.2 markers came from the partition's bank, moved in P13).
Crossings passed 6 of 6 with the scan inputs listed as static in functional mode; coverage
99.7% of lines and 99.5% of branches; mutants, bench, gatesim, equivalence and LVS passed. The
figures went to ``runs/signoff.csv``.

Hold pads on the finished database (trial)
------------------------------------------

After the sign-off run, a scratch script put the top's hold pads (``flow/ndola_corr/hold_pads.tcl``
with its placement estimates left out, so that the SPEF stays) on T13's finished database, with
the ECO's legalisation and routing procedure: 2 sites, 8 cells, 12 nets rerouted, no routing
violation. Extracted, hold read +0.58 ps and setup was unchanged (−30.2 ps only on the scan
input that functional sign-off drops). The result was neither published nor signed off, and the
step is not yet part of the ECO stage.

Not run or not checked
----------------------

* T13's ECO stage did not run under make in one piece (see ECO); make's key of it is not
  written. P13's layout was not rebuilt with the ECO script of ``0c9a318`` and ``2397336``, only its
  views were written again.
* A recorded sign-off run on T13's routed database before the ECO was started (``-j 6``, in a
  worktree of ``aea9e73`` over copies of those files) and stopped once the ECO's database was
  ready. By then it had passed size, placement, structure, design, equiv, grid, sdc, power, lvs,
  macros, ir, routing, gatesim and rtl and failed crossings (96 unlisted scan inputs, listed since
  ``01eff25``); its slack, electrical, clocks, mutants, drc, bench and coverage had not finished.
* The T12 trial of the ECO with placement estimates (``eco_test``, ``-j 4``) was stopped in detailed
  routing after its repair read setup +23.6 ps and hold +8.0 ps; it gave no extracted figure.
* Shift mode was timed by flat timing and by sign-off, not by the flow, whose constraints are the
  functional mode's with ``scan_en`` switching.
