T15's full sign-off, P16 and T16: make signoff of one commit again
===================================================================

This record covers the runs of the evening of 21 December: T15's full recorded sign-off and the
project's own checks on it, ``make handoff`` on T15, ``make signoff THREADS=8`` on a clean clone
of ``bc1e7a2`` (P16), which stopped in the partition's ECO, and its continuation from ``8bf4083``
(P16 and T16). All ran with an empty HOME from clean clones of the commit named; the clones and
build folders lie under ``/var/cache``, outside the repository.

T15's full recorded sign-off
----------------------------

T15 is the top built by ``make signoff`` of ``347a740`` with its ECO of ``1a28905``
(``runs/p15_t15_make_signoff.rst``), on P15's partition views. ``signoff run
signoff/ndola_corr.toml --record -j 4`` ran from the clone of ``1a28905`` on T15's build folder,
in a folder of its own, beside the partition's build of P16, from about 19:21 UTC (a first start at
19:04 was stopped by mistake with a make job started beside it, below). It took 6,778 s, the
``drc`` check the longest.

.. code-block:: text

   slack setup/func/SS     0.007464 ns, detector/threshold[0]_reg/QN to detector/hits[25]_reg/D
   slack hold/func/SS      0.006649 ns, dispatch/enabled[17]_reg/QN to tracking/reply_drops[0]_reg/SI
   slack hold/func/TT      0.008677 ns, discriminator/state[1]_reg/QN to collector/links[2].held_data[47]_reg/SI
   slack hold/func/FF      0.00547 ns, dispatch/refused_count[3]_reg/QN to ring/status_snapshot[19]_reg/D
   clocks slew/func/TT     48.835 ps (at most 60), detector/spacing[2]_reg/CLK; 0 of 10584 pins over
   clocks port_skew/func/SS/core_clk  0.046709 ns (at most 0.04705), mean 0.7506
   electrical slew/func/SS 0 pins over; worst ring/wire8926/A 0.3167 ns (at most 0.32)
   ir drop/VSS             1.859 % (at most 2), at partitions[0].partition
   ir drop/VDD             1.3013 % (at most 2), at partitions[0].partition
   routing                 0 violations, 0 shorts, 0 of 49378 signal nets open
   coverage                lines 99.733 % (1496 of 1500), branches 99.519 % (621 of 624)
   mutants                 93.333 % (28 of 30), control 90 % (18 of 20)
   drc                     deck on 390 of the die's 1950 windows, 0 judged markers
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first ``SIGNOFF PASS``. It does not come from one ``make signoff`` of one
commit: the top was built at ``347a740``, its ECO run at ``1a28905``, and the partition under it
is P15 (``347a740``). Its recorded figures are the top's rows of ``runs/signoff.csv``.

The project's own checks on T15
-------------------------------

From the same clone, one after another beside the sign-off run, with every build stage held
(``make -o``), since ``1a28905``'s stage keys differ from the build folder's in the partition's
ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make bump-sources`` and ``git diff`` of the bump feed points
     - pass (no change)
     - 2 s
   * - ``make check-scan``
     - pass: the partition's 12 chains and the top's 120 chains (172 to 584 flops, 66,600 flops)
       shifted on the final netlists
     - 58 s
   * - ``make check-fourstate``
     - pass: no unknown control output on 5,997 core edges after reset
     - 22 s
   * - ``make check-latency``
     - pass: sample pin to buffer 5 stages in all 8 partitions and bank read to write-back 2
       cycles (544 writes), on the RTL, on the RTL top with the partition's final netlist, and on
       both final netlists
     - 444 s
   * - ``make check-slvt``
     - pass: partition 22.6% synthesized, 15.9% finished (7,367 of 46,475); top 16.2% and 10.1%
       (4,945 of 49,194)
     - 4 s
   * - ``make check-flat-timing``
     - **FAIL**: hold −3.6 ps at SS on one endpoint, in both modes: ``scan_in[102]`` into
       ``detector/detection[13]_reg/SI``. Setup met everywhere; hold across the edge +8.8 ps at
       FF, inside the partitions +0.8 ps at FF
     - 752 s
   * - ``make check-floorplan-levels``
     - pass
     - 22 s
   * - ``make check-clock-arrivals``
     - pass: the main tree's registers spread 256.3 ps at SS (bound 300 ps)
     - 41 s

The first attempt at these checks ran ``make bump-sources`` without ``-o``. Make then found the
partition's ECO key changed (``1a28905`` changed ``eco.tcl``) and started the partition's ECO
again in T15's build folder, which removed the partition's ECO results folder (its ``final/`` and
``views/`` folders, which the top's sign-off reads, were not touched). That job was stopped after
15 minutes; stopping it by its process group also stopped the first start of the sign-off run,
which was then started again.

The flat timing miss
~~~~~~~~~~~~~~~~~~~~

Sign-off at the top read the same path at +9.4 ps at SS. The difference is the reference of the
port's budget: the constraints time ``scan_in`` against the mean clock arrival of the registers
(sign-off's ``at_mean_arrival``). At the top alone these are the top's 10,412 registers, mean
750.6 ps at SS; in flat timing they include the partitions' 56,088 registers, mean 732.3 ps, so
the block's mean lies about 15 ps earlier and the reference pin in flat timing
(``partitions[4].partition/taps/accumulator_q[80]_reg/CLK``) arrives about 13 ps earlier on the
path's early clock. The specification and the integration notes time the scan ports and the
sample bus against the block's mean clock arrival, so flat timing reads the budget as written;
the top's flow and sign-off read it against a later reference.

An OpenROAD session on T15's final database and the ECO's extracted wires counted the hold slack
of every path from an input port: under the flow's constraints, 5 endpoints below 40 ps at SS and
88 at FF, the worst ``scan_in[102]`` at 11.7 ps (SS) and 11.0 ps (FF); all other ports timed
against the core clock's mean had over 20 ps.

Fix, ``fc12973``: the top's flow constraints give the sample bus, ``scan_en`` and the core clock's
scan inputs a minimum input delay of −20 ps against the same reference, 20 ps more hold than
sign-off asks. The same session with these constraints put ``scan_in[102]`` at −8.3 ps (SS) and
−9.0 ps (FF), under the flow's 8 ps hold target, and no other path. ``fc12973`` changes an input
of the top's synthesis, so it takes a full rebuild of the top; see T15e below for its ECO on a
copy of T15.

``make handoff`` on T15 and on T16
----------------------------------

From the clone of ``1a28905`` with the earlier stages held, ``make handoff THREADS=4`` wrote the
top's timing models (three sessions) and collected 10 files a level in ``build/handoff/``: GDS,
LEF, Liberty at slow, typical and fast, netlist, SPEF, the SDC of each mode and a README. It
passed in 263 s. In the clone of ``8bf4083`` on P16's and T16's build folder, with no stage held,
make ran only the top's abstract stage and the collection, and passed in 234 s (beside T16's
sign-off run).

P16: make signoff on a clean clone of ``bc1e7a2``
-------------------------------------------------

The release script cloned ``bc1e7a2`` into an empty folder, linked an empty build folder and ran
``make signoff THREADS=8`` with ``SIGNOFF_CORES=12`` and ``PARTITION_SIGNOFF_CORES=4`` from 19:03
UTC, T15's sign-off beside it. The partition's build reached its ECO; the ECO's second session,
the clock slew step, stopped at once with ``invalid bareword "isBlock"``: the block-master filter
of ``7f04a3f`` had one bracket too few in its condition. It had been tried only in a probe session
written separately, not in the flow's script. The summary printed ``1 passed, 11 failed`` after
4,069 s (``fourstate`` passed).

Fix, ``8bf4083``: the instance is taken in a statement of its own. A ``tclsh`` run of the
changed lines with stand-ins for the database calls kept a register and skipped a block.

P16 and T16: make signoff of ``8bf4083`` on P16's build folder
--------------------------------------------------------------

To fit the session, ``8bf4083`` was cloned into a new empty folder whose ``build`` links to P16's
build folder, and ``make signoff THREADS=8`` ran there from 20:26 UTC with an empty HOME. The
partition's stages up to its final stage were not run again: ``8bf4083`` changes only
``eco_next.tcl``, an input of the ECO stage alone, so their keys matched P16's (``bc1e7a2``). A
run from an empty build folder would have repeated those stages; this one is therefore not a
clean-checkout run of ``8bf4083``.

Stage times (UTC, the key files' times): the partition's synthesis ended at 19:06, its
placement at 19:15, its clock tree at 19:17, detailed routing at 19:54 and its final stage at
19:56 (53 minutes from the start, beside T15's sign-off); its ECO and views of ``8bf4083`` at
20:44. The top's synthesis ended at 20:45, placement 20:54, clock tree 21:03, routing 21:53, its
final stage 21:59 (75 minutes) and its ECO 23:00 (61 minutes).

P16
~~~

P16's ECO: 0 registers' clock pins over 55 ps at TT (the memories' read clocks are no longer
considered), so the clock slew step added nothing; after extraction setup +13.69 ps and hold
+1.10 ps on the flow's constraints. The partition's build (ECO and views) passed in 1,038 s.
Its sign-off ran beside the top's build (2,650 s, ``-j 4``):

.. code-block:: text

   slack setup/func/SS   0.01369 ns, coherent/lane_add_word[2]_reg/QN to coherent/lane_clip[1]_reg/D
   slack hold/func/FF    0.001096 ns, taps/accumulator_q[23]_reg/QN to taps/dump_q[23]_reg/D
   clocks slew/func/TT   33.685 ps (at most 60), coherent/fold_word[62]_reg/CLK; 0 of 7002 pins over
   ir drop/VSS           0.84129 % (at most 1), at state/banks[1].bank/sram
   ir drop/VDD           0.80871 % (at most 1), at state/banks[0].bank/sram
   coverage              lines 100 % (830 of 830), branches 100 % (293 of 293)
   mutants               93.333 % (28 of 30), control 80 % (16 of 20)
   lock                  N/A: the locked limits were not found, so nothing was compared
   SIGNOFF PASS corr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The second clone's folder lacked the link to the locked limits that the release script makes, so
the lock check did not compare them. ``signoff run signoff/corr_partition.toml --only lock`` in a
folder of its own, once the link was made, printed ``PASS lock 2 of 2 items passed``. The link was
in place before the top's sign-off began. P16 finished with 46,474 cells (P15: 46,475, the memory
clock buffer); its netlist before the ECO is P14's, and its views carry no memory clock buffer.

T16
~~~

P16's four views (LEF and the three Liberty models) are byte for byte P14's, and T16's
synthesized netlist is T14's (``cmp`` against the build folder of T14's run). T16's database
before the ECO read T14's figures: setup −9.33 ps, hold −10.51 ps and 11 pins over the slew limit
on the flow's constraints (T14: −9.3 ps, −10.5 ps). Its ECO of ``8bf4083``:

.. list-table::
   :header-rows: 1

   * - Session
     - Step
     - Setup (flow constraints, SS)
     - Hold
   * - repair
     - 12 swaps (setup to +5.28 ps), 9 long wires split, repair: 198 cells added or resized, 393
       nets routed again, 0 violations
     - +5.28 ps on estimates
     - +8.01 ps on estimates
   * - 1, 2
     - extracted; clock slew step: ``resets/partitions[4].reset_copy_n_reg/CLK`` at 70.6 ps at TT
       (T14's failing pin), a BUFx4 at (83.3, 206.0) um, 0 violations; no other register over
       55 ps
     -
     -
   * - 3, 4
     - extracted: setup +6.15 ps, hold −1.25 ps, 1 pin over the slew limit; that wire split and
       hold pads (9 cells added or resized, 12 nets routed again), 0 violations
     - +6.15 ps
     - +3.47 ps on estimates
   * - 5, 6
     - extracted; done
     - +6.15 ps
     - +3.47 ps

These are T14c's figures, which ran the same steps by hand on a copy of T14's database. The
top's build (through its ECO) passed in 8,199 s.

make signoff's remaining steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``partition_build`` (P16's ECO and views)
     - pass
     - 1,038 s
   * - ``partition_signoff`` (beside the top's build)
     - pass: ``SIGNOFF PASS corr_partition: 27 passed``
     - 2,650 s
   * - ``top_build`` (T16, through its ECO)
     - pass
     - 8,199 s
   * - ``bump_sources``
     - pass (no change to the committed feed points)
     - 1 s
   * - ``top_signoff``
     - FAIL: stopped by the kernel's out-of-memory killer (below)
     - 1,109 s
   * - ``scan_shift``
     - pass: partition 12 chains of 578 to 584 flops (7,002); top 120 chains of 172 to 584
       (66,600)
     - 49 s
   * - ``fourstate``
     - pass
     - 28 s
   * - ``latency``
     - pass: sample pin to buffer 5 stages in all 8, bank read to write-back 2 cycles, on the RTL
       and the final netlists
     - 556 s
   * - ``slvt_share``
     - pass: partition 15.9% finished (7,367 of 46,474), top 10.1% (4,930 of 48,904)
     - 9 s
   * - ``flat_timing``
     - pass: setup top +16.0 ps, inside the partitions +17.8 ps, across the edge +157.3 ps (SS);
       hold top +3.5 ps, inside +1.4 ps, across +9.6 ps (FF); at SS hold +8.2 ps
     - 968 s
   * - ``floorplan``
     - pass
     - 23 s
   * - ``clock_arrivals``
     - pass: early branch 43.6 to 130.1 ps at SS, main tree 647.4 / 732.3 / 894.4 ps, spread
       247.0 ps (bound 300 ps), taps 422.4 to 685.3 ps
     - 54 s

The summary printed ``11 passed, 1 failed`` and make exited with an error after 10,925 s.

The top's sign-off step was killed at about 23:20 UTC: the kernel's log names the sign-off's Python
process (12,676,056 kB resident) as chosen by its out-of-memory killer, with the machine's 47 GB and no
swap taken by it, its workers at ``-j 12``, the flat timing sessions of the same run and T15e's
OpenROAD session (11 GB, a side run of this session). No sign-off check had failed by then.

T16's sign-off again
~~~~~~~~~~~~~~~~~~~~

T15e was stopped, and once ``make signoff`` had ended, ``signoff run signoff/ndola_corr.toml
--record -j 10`` ran from the same clone on the same files, from 23:29 UTC, with nothing else
beside it but ``make handoff`` for its last minutes.

It took 3,764 s:

.. code-block:: text

   slack setup/func/SS     0.016019 ns, resets/core_sync/sync_reset_n_reg/QN to tracking/skid_valid_reg/D
   slack hold/func/SS      0.008184 ns, detector/pair_maximum[25]_reg/QN to detector/psi_maximum[25]_reg/D
   slack hold/func/TT      0.00709 ns, detector/stream_data[42]_reg/QN to detector/pairs[3].even_stored[28]_reg/SI
   slack hold/func/FF      0.003467 ns, samples/columns[3].data_copy[22]_reg/QN to samples/partition_data[94]_reg/D
   clocks slew/func/TT     47.402 ps (at most 60), detector/spacing[2]_reg/CLK; 0 of 10584 pins over
   clocks port_skew/func/SS/core_clk  0.037239 ns (at most 0.04705), mean 0.7199
   electrical slew/func/SS 0 pins over; worst tracking/_07673_/C1 0.3073 ns (at most 0.32)
   ir drop/VSS             1.8589 % (at most 2), at partitions[0].partition
   ir drop/VDD             1.3013 % (at most 2), at partitions[0].partition
   routing                 0 violations, 0 shorts, 0 of 49088 signal nets open
   coverage                lines 99.733 % (1496 of 1500), branches 99.519 % (621 of 624)
   mutants                 93.333 % (28 of 30), control 90 % (18 of 20)
   drc                     deck on 390 of the die's 1950 windows, 0 judged markers
   SIGNOFF PASS ndola_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

48,904 cells finished (T14: 48,899; the clock slew step's leaf buffer and the ECO's pads make the
difference). Its recorded figures are the top's rows of ``runs/signoff.csv``, beside P16's.

What is left for a release run: ``make signoff`` of one commit from an empty build folder, with
nothing large beside the top's sign-off. HEAD after this record carries ``fc12973``, which
changes the top's build.

T15e: the ECO of ``fc12973`` on a copy of T15
---------------------------------------------

T15e copied T15's build folder (the top's and the partition's stages, the kit) and ran the top's
ECO stage of ``fc12973`` by make (``THREADS=4``, every earlier stage held), from 21:15 UTC beside
T16's build. It was meant to show that the ECO's hold repair takes the path of ``scan_in[102]``
and that flat timing then passes.

* Repair session: 16 swaps and 11 long wires split, as in T15; the hold repair, now on constraints
  that ask the block-mean inputs for 20 ps more, added or resized 246 cells (T15: 245) and ended
  at +8.00 ps of hold on the flow's constraints on estimates, so every path, ``scan_in[102]``'s
  included, reached the 8 ps target there; the move that took that path was not traced. Routing
  left 118 violations, which the next session routed clean.
* The clock slew step buffered the same 8 register clock pins as in T15, and the extracted-wire
  step found hold at −4.05 ps and placed hold pads (8 cells).
* The run was stopped at 23:23 UTC in that step's routing, before its extraction, its GDS and
  flat timing: T16's sign-off had been stopped by the kernel's out-of-memory killer with T15e's
  OpenROAD session (11 GB), the flat timing sessions of T16 and the sign-off's own processes
  loaded together (47 GB, no swap), and T16's sign-off was to run again alone.

So ``fc12973`` has not been shown to close the flat timing miss: no flat timing ran on T15e.
