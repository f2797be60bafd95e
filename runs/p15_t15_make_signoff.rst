P15 and T15: make signoff of one commit, and the top's ECO again
==================================================================

This record covers the runs of 21 December after T14: the clock slew step of the ECO tried on a
copy of T14's finished database (T14c), and ``make signoff THREADS=8`` on a clean clone of
``347a740`` with an empty HOME (P15 and T15), the run whose figures release 1.0 gives.

What T14 left
-------------

T14's recorded sign-off failed ``clocks`` on one pin: ``resets/partitions[4].reset_copy_n_reg/CLK``
at 70.6 ps at TT against sign-off's clock slew limit of 60 ps. The tree builder had hung the
register on a trunk net, ``clknet_5_2_0_core_clk_regs`` (a BUFx12 that drives six BUFx8 leaf
buffers some 75 um west), about 30 um from its driver. A session with the typical corner alone
loaded on T14's final database and sign-off's TT parasitics read the same 70.56 ps, and the
same again with the ECO's own extraction (``eco_after.spef``); the next register's clock pin stood
at 47.4 ps. The flow's sessions load only the slow and fast corners, so no step of the flow had
judged the typical corner's clock slew.

ECO change (``347a740``)
------------------------

After extraction, one session loads the typical corner alone, reads the extracted wires and gives
every register's clock pin over ``ECO_CLOCK_SLEW_TARGET`` (55 ps at TT, 5 ps inside the limit) a
leaf buffer of the tree's smallest size (BUFx4) at the middle of its wire, which then drives that
pin alone. The step is placed and routed like the other ECO edits, and the step on the extracted
wires (long wires, hold pads) follows it, so that hold is judged on the new clock arrival. Both
levels run the step; a level whose pins all lie under the target only loses the session.

T14c: the step on a copy of T14's database
------------------------------------------

T14c is a copy of T14's ECO results with the sessions of ``eco_next.tcl`` (``347a740``'s) run by
hand, ``THREADS=4``, from the state after T14's last session with the guard of the extracted-wire
step removed, so that both the new step and the step on the extracted wires ran:

.. list-table::
   :header-rows: 1

   * - Session
     - Step
     - Setup (flow constraints, SS)
     - Hold
   * - 1 (27 min, of it 2 routing iterations over the whole die)
     - ``resets/partitions[4].reset_copy_n_reg/CLK`` at 70.6 ps at TT: a BUFx4 at (83.3, 206.0) um,
       1 cell added, 2 nets routed again, 0 violations
     -
     -
   * - 2
     - extracted: the trunk net was routed again with the buffer in the register's place, and one
       scan shift step (``dispatch/links[0].slice/out_data[0]_reg/SI``) fell below 3 ps
     - +6.15 ps (T14: +3.37 ps)
     - −1.25 ps
   * - 3 (26 min)
     - step on the extracted wires: no wire over the slew limit, hold pads (4 cells, 5 nets
       routed again), 0 violations
     - +6.15 ps on estimates
     - +3.47 ps on estimates
   * - 4
     - extracted
     -
     -
   * - 5
     - done
     - +6.15 ps
     - +3.47 ps

A typical-corner session on T14c's result with its extracted wires then read 47.4 ps on the worst
register clock pin (``detector/spacing[2]_reg/CLK``); the reset copy register no longer leads the
list. T14c was not finished (no GDS) and not signed off: it only showed the step's working before
the release run was started.

P15 and T15: make signoff on a clean clone of ``347a740``
----------------------------------------------------------

``/var/cache``'s release script cloned the repository at ``347a740`` into an empty folder, linked an
empty build folder, and ran ``make signoff THREADS=8`` with an empty HOME, ``SIGNOFF_CORES=12`` and
``PARTITION_SIGNOFF_CORES=4``, from 13:19 UTC. A clean-clone CI run of the same commit ran beside it
for its first 43 minutes (``SIGNOFF_CORES=5``), so the partition's build shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``partition_build`` (P15, through its views)
     - pass
     - 5,777 s
   * - ``partition_signoff`` (P15, beside the top's build)
     - pass: ``SIGNOFF PASS corr_partition: 28 passed``
     - 2,592 s
   * - ``top_build`` (T15, through its ECO)
     - FAIL: the ECO's repair session stopped (below)
     - 5,154 s
   * - ``fourstate``
     - pass
     - 18 s
   * - ``bump_sources``, ``top_signoff``, ``scan_shift``, ``latency``, ``slvt_share``,
       ``flat_timing``, ``floorplan``, ``clock_arrivals``
     - not run, since the top's build failed
     -

The summary printed ``3 passed, 9 failed`` and make exited with an error after 10,949 s.

P15
~~~

P15's synthesized netlist is identical to P14's (and P13's). Its ECO swapped 8 cells, split 2 scan
wires over the slew limit, added or resized 19 cells and routed them with 0 violations in one pass.
The new step then found one clock pin over 55 ps at TT, ``state/banks[0].bank/sram/rclk`` at
55.5 ps, and gave it a BUFx4 at (100.6, 157.0) um. That pin is a slot-state memory's read clock,
not a register's: the step takes OpenSTA's ``all_registers -clock_pins``, which includes the
memories' clock pins, while sign-off's clock slew limit covers registers only. The step was meant
for registers, and this buffer was not needed. ``7f04a3f`` leaves block masters out of the step; a
typical-corner session on P15's result with that filter counted 7,002 registers (sign-off's count)
and 9 memories, whose read clocks lay at 26.5 to 53.1 ps. No flow run has used ``7f04a3f`` yet. After extraction the ECO ended with setup
+13.69 ps and hold +0.84 ps (flow constraints). 46,475 cells finished (P14: 46,474).

Excerpt of P15's recorded sign-off (``build/signoff/corr_partition/report.json``):

.. code-block:: text

   slack setup/func/SS   0.01369 ns, coherent/lane_add_word[2]_reg/QN to coherent/lane_clip[1]_reg/D
   slack hold/func/FF    0.000838 ns, state/read_address[1]_reg/QN to state/banks[0].bank/sram/raddr_in[1]
   clocks slew/func/TT   33.685 ps (at most 60), coherent/fold_word[62]_reg/CLK; 0 of 7002 pins over
   ir drop/VSS           0.84129 % (at most 1), at state/banks[1].bank/sram
   ir drop/VDD           0.80871 % (at most 1), at state/banks[0].bank/sram
   coverage              lines 100 % (830 of 830), branches 100 % (293 of 293)
   mutants               93.333 % (28 of 30), control 80 % (16 of 20)
   drc                   deck on 38 of the die's 187 windows, 0 judged markers
   SIGNOFF PASS corr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

P15's worst hold (+0.84 ps at FF, P14: +1.1 ps) ends at the read address of the memory whose
clock the step buffered: its clock now comes later, which takes hold from that input.

T15 to its final stage
~~~~~~~~~~~~~~~~~~~~~~

T15's synthesized netlist is identical to T14's, and so is its placed database. From the clock
tree on it differs, since P15's views differ from P14's (the buffered memory clock). The clock
tree stage placed the same 64 hold pad cells at 5 sites. Detailed routing ended with 0 violations
(its last iteration); the top reached its final stage 82 minutes after its synthesis began.
The finished database read setup −20.09 ps and hold −37.25 ps on the flow's constraints (T14 before its ECO: −9.3 ps and −10.5 ps).

T15's ECO of ``347a740``: the repair stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO swapped 16 cells (setup to +2.82 ps) and split 11 long wires (0 slew pins left). Then
``repair_timing -setup`` took the one endpoint below its 5 ps margin,
``partitions[7].partition/scan_in[3]`` at +2.82 ps, whose path from ``scan_in[87]`` runs through
three long-wire buffers (``wire8858``, ``wire8857``, ``wire5961``), and stopped in its first move,
four minutes into the ECO, with GRT-0703 ("No segment was found in the routing that connects
to the pin position"). The resizer's first move is the removal of a buffer, which joins two routed nets; the global router's
incremental update then found no route to a pin of the joined net. T14's repair had had no setup
endpoint to mend. The move that
stopped was not logged, so buffer removal is the cause by reading of the move order, not by a
trace.

Fix, ``1a28905``: the ECO's setup repair runs with ``-skip_buffer_removal``.

T15's ECO of ``1a28905``
~~~~~~~~~~~~~~~~~~~~~~~~

``1a28905`` was cloned into a second empty folder whose ``build`` links to the first run's build
folder, and make ran the top's ECO stage there (``make THREADS=8 -o`` on the top's earlier stages,
the kit and the partition's views, whose keys the first run had written; empty HOME), from 16:44
UTC.

.. list-table::
   :header-rows: 1

   * - Session
     - Step
     - Setup (flow constraints, SS)
     - Hold
   * - repair (28 min)
     - 16 swaps (setup −20.09 to +2.82 ps), 11 long wires split, repair: 245 cells added or
       resized, 487 nets routed again, one routing pass (two DRT-1231 retries): 109 violations
       left; ``partitions[7].partition/scan_in[3]`` stayed at +2.82 ps (no buffer removal)
     - +2.82 ps on estimates
     - +8.00 ps on estimates (−37.25 ps before)
   * - 1 (19 min)
     - 109 violations routed again in a new session: 0 left
     -
     -
   * - 2
     - extracted
     -
     -
   * - 3
     - clock slew step: 8 register clock pins over 55 ps at TT, each given a BUFx4:
       ``resets/partitions[4].reset_copy_n_reg/CLK`` at 68.6 ps (the pin that failed T14) and
       seven registers of ``detector/pairs[1].even_stored`` at 57.1 to 59.9 ps (T14: about
       44 ps), which now have a buffer each
     -
     -
   * - 4
     - extracted: the buffered registers' clocks come later, and hold falls to −4.05 ps
     - +3.04 ps
     - −4.05 ps
   * - 5
     - step on the extracted wires: no wire over the slew limit, hold pads (8 cells at 2 sites,
       10 nets routed again), 0 violations
     - +3.04 ps on estimates
     - +5.47 ps on estimates
   * - 6
     - extracted
     -
     -
   * - 7
     - done, 0 pins over the slew limit
     - +3.04 ps
     - +5.47 ps

The ECO's sessions ended at 18:12 UTC; with the finishing steps (report and GDS) the stage took
5,688 s, and make exited 0 at 18:19 UTC. The top's keys of that stage are written.

T15's sign-off without the decks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same clone, ``signoff run signoff/ndola_corr.toml -j 11 --out build/signoff_t15 --only
lock,design,size,equiv,structure,crossings,frozen,layout,timing,levels,goals`` ran on T15 after
its ECO (821 s, from 18:19 UTC). It left out the decks (drc, lvs, an hour at the top), the RTL-only
function checks (bench, coverage, mutants) and gatesim and rtl, for time. Excerpt of its report:

.. code-block:: text

   slack setup/func/SS   0.007464 ns, detector/threshold[0]_reg/QN to detector/hits[25]_reg/D
   slack hold/func/FF    0.00547 ns, dispatch/refused_count[3]_reg/QN to ring/status_snapshot[19]_reg/D
   clocks slew/func/TT   48.835 ps (at most 60), detector/spacing[2]_reg/CLK; 0 of 10584 pins over
   electrical slew/func/SS  0 pins over; worst ring/wire8926/A 0.3167 ns (at most 0.32)
   ir drop/VSS           1.859 % (at most 2), at partitions[0].partition
   ir drop/VDD           1.3013 % (at most 2), at partitions[0].partition
   routing rules         0 violations
   goals bench_correlations_per_cycle  error: this run measured no figure bench_correlations_per_cycle
   SIGNOFF FAIL ndola_corr (not signed off): 21 passed; failed: goals; not applicable: frozen,
   antenna; not run: bench, coverage, mutants, gatesim, rtl, drc, lvs, rebuilt, faults, record

``goals`` failed because the bench was not run, so its throughput figure was missing; the die
area goal passed (192,382 um²). The run is no sign-off. The own checks (bump sources, scan
shift, latencies, SLVT share, flat timing, floorplan, clock arrivals) were started beside it and
had not ended when this stop landed; no result of theirs is recorded.

Open after these runs
---------------------

* T15's full recorded sign-off (drc, lvs, gatesim, rtl, bench, coverage, mutants besides the
  above) and its own checks.
* ``make signoff`` of one commit passing in one piece: five to six hours on this machine.
* ``7f04a3f`` (registers only in the clock slew step) has not run in a flow.
