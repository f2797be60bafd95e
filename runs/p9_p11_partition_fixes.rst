P9 to P11: the partition's sign-off misses, on the RTL with slot generations
============================================================================

The three runs took the partition from the RTL of the second plan review (slot generations) to
GDS with the fixes that P8's sign-off run called for. P9 ran the RTL of the working tree before its
last line (the enable clearing the profile-overrun flag) and the flow of e05fe03 without the
denser grid. P10 and P11 ran the RTL of 8da9885.

P9: the flow fixes
------------------

P9 routed clean (0 violations) and was judged by ``signoff run --only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - P8
     - P9
   * - slew at SS over 320 ps
     - 198 pins, worst 411 ps
     - 6 pins, worst 388 ps
   * - clock slew at TT over 60 ps
     - 59 pins, worst 88.6 ps
     - none
   * - scan outputs without a port buffer
     - 5
     - none
   * - port skew over 47.05 ps
     - 1 register, 48.0 ps
     - 2 registers, 50.6 ps
   * - setup, func, SS
     - +7.9 ps
     - −4.7 ps, one endpoint (coherent/lane_clip[2])

The SRAMs' own clock buffers, the slew margins and the scan output buffers did what they were
for. The port skew misses moved to the other end of the scale:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.050628 ns (at most 0.04705),
     samples/bands[2].entries[41].value[4]_reg/CLK at 0.3518, mean 0.4024; 2 of 195 port registers over

Both are scan chain ends. The chains are ordered by falling clock arrival, so each chain starts on
its latest flop and ends on its earliest, and both ends are port registers. From 042c9dc the two
flops of a chain nearest the mean arrival take its ends.

Two ECO scripts were tried on P9's routed database to mend the −4.7 ps, and neither is in the flow.
``repair_timing -sequence vt_swap`` crashed with signal 11. Swapping every gate on the missing path
to its faster flavour, by script, gave:

.. code-block:: text

   ECO: before, setup -4.7 ps, hold 3.0 ps
   ECO: round 1, 1 endpoints under the margin, 19 cells swapped
   ECO: round 2, 29 endpoints under the margin, 19 cells swapped
   ECO: after, 38 cells swapped, setup -18.1 ps, hold -27.0 ps

P10: the denser grid
--------------------

P10 halved both strap pitches (M5 to 1.08 um, M6 to 2.16 um) against P8's 1.07% drop. Global
routing failed:

.. code-block:: text

   M3              435320        296655           68.15%             0 /  2 / 220
   M5              307266        138584           45.10%             0 /  2 / 369
   M6              229135         23983           10.47%             0 /  1 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

M6 carries little signal wiring, so P11 keeps the M6 pitch of 2.16 um and returns M5 to 2.16 um.

P11
---

P11 routed clean and was judged by a full sign-off run with ``--record`` (its figures are in
``runs/signoff.csv``). Global routing repaired setup to +21.1 ps and inserted 176 hold buffers
after the 4,092 of the clock tree stage.

.. code-block:: text

   fail setup/func/SS: -0.001127 ns (at least 0), prof_ready to link/prof_data[25]_reg/D;
     3 of 15054 endpoints miss, by 0.002216 ns in all
   fail slew/func/SS: 12 pins over; worst samples/bands[2].entries[36].value[3]_reg/SI 0.345 ns
   fail drop/VSS: 0.84129 % (at most 0.5), 5.89 mV at state/banks[1].bank/sram (104.366, 122.88)
   fail drop/VDD: 0.80871 % (at most 0.5), 5.66 mV at state/banks[0].bank/sram (104.366, 153.168)
   figures: synth_cells=40677 cell_area_um2=6499.2 power_mw=88.561 setup_slack_ns=-0.001127
     hold_slack_ns=0.001235 timed_endpoints=30266

Everything else passed on the design: the bench at 256 correlations a cycle, the gate-level
bench on both netlists (the measurement monitor's fault is mended), coverage (100% of lines and
branches), mutants (93%, 80% of control mutants), equivalence, structure, crossings, placement
(50.5%), macros, grid, routing and DRC (0 violations), LVS, antenna, power, corners, parasitics,
the port budgets and the clocks (port skew 23.5 ps, clock slew under 60 ps). The scan shift
simulation passed on the final netlist: 12 chains of 578 to 584 flops, 7,002 flops.

The M6 pitch took the drop from 1.07% to 0.84%. The remaining drop sits at the slot-state macros,
whose analysed power is about 7.8 mW each where the specification assumes 2 mW (the command adds
the estimate to the macros' Liberty power). Setup lost 22 ps from global route to the extracted
run, on the profile port paths. Both stay in ``signoff/pending``.

P12: the ECO stage on P11
-------------------------

``make THREADS=8 abstract-corr_partition`` with the flow of ``0b6c0c0`` ran the new ``eco``
stage on P11's finished database (variant ``eco``), finished it again and wrote the views from
it. ``flow/common/eco.tcl`` reported::

   ECO: before, setup -1.32 ps, hold 1.10 ps, 12 pins over the slew limit
   ECO: link/entries[9].word[17]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, hold through it 79.6 to 70.3 ps
   ECO: place3307 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, hold through it 164.5 to 160.4 ps
   ECO: link/entries[6].word[12]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, hold through it 71.9 to 62.6 ps
   ECO: place3724 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, hold through it 64.3 to 61.6 ps
   ECO: after 4 swaps, setup 8.69 ps, hold 1.10 ps, 0 pins over the slew limit

The swaps need no placement or wiring change, since the kit's three flavours of a cell differ
only in their implant layers. The full sign-off run on the result (``signoff run
signoff/corr_partition.toml -j 4 --record``, commit ``2c703b3``) printed::

   OPEN  ir           0 of 2 items passed, 2949 s
   SIGNOFF OPEN corr_partition (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.008884 hold_slack_ns=0.001235 ...

The earlier ECO attempts (P8 record) failed because extraction inside the ECO session rewrites
every wire and drops the router's min-area patches; the stage now reads the finishing report's
SPEF instead. Its repair branch (repair, legalization of the changed cells, incremental route)
was run once on a copy with the swaps cut out: 9 cells and 18 nets changed, detailed route from
376 violations to 0 in 26 minutes, setup +5.3 ps in the session. It is not needed for P12.
