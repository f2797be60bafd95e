P26 and T26: the ring node's rejoin after a core reset
======================================================

The runs of 23 and 24 December from 21:57 UTC: one ``make signoff THREADS=8 SIGNOFF_CORES=10`` of
``26d73ea`` in the working build folder, which was empty at the start of the session (P26, T26).
It carries the ring node's mend (``e0f02c3``) and the bench's two new programs (``26d73ea``). The
partition's stages had been built in the same folder from ``e8ba7c1``, whose partition inputs are
those of ``26d73ea``, and the run found them up to date. The top's synthesis, floorplan,
placement and clock tree stages had been built from ``e0f02c3`` with the same flow inputs; a first
routing of the top was stopped after six minutes so that the whole run could go under one
``make signoff``, which routed it again from the clock tree database.

The fault
---------

The ring side of the ring node learnt of a core reset only through its two-flop ``ring_clk``
synchronizer of ``core_active``, and it answered writes ok while its copy was high. On the core
side the reset cleared the request synchronizer and the write state machine, and after the release
``CORE_IDLE`` took any request that was high as a new write. So a core reset shorter than about two
``ring_clk`` periods could go unseen, a write answered ok before or during a short reset acted after
it, a write that the core had already performed was performed again, and at power-up with
``core_rst_n`` released before the ring reset had reached the node the core performed a write made
of the ring flops' power-up state.

The new bench programs showed it on ``e8ba7c1`` (``signoff run --only design,bench``):

.. code-block:: text

   fail run/test=ring_hold,rate_twice,reset_write: BENCH FAIL: 28 errors
   ERROR at time 41895000 (core edge 44474): record of channel 32 has 18 words after a core reset, expected 2
   ERROR at time 45326000 (core edge 48117): no record from channel 32 within 6 rounds of its samples
   ERROR at time 45402000 (core edge 48198): status counts 1 refused writes, expected 0

``core_first`` passed there from zero flops, as Verilator starts the RTL bench, and failed by hand
from all-ones flops (``+verilator+rand+reset+1``, 26 errors, for example ``channel 2: record
mismatch at epoch 0: correction got 1/-605 expected 0/0``) and from random flops in 4 of 30 seeds.
Sign-off's gate-level runs start from three random states and from all ones.

The mend
--------

After every core reset the core side now stays inactive until a four-phase rejoin handshake of
its own has completed. It first waits for the ring side's rejoin acknowledge to read low (its
synchronizer starts high), then raises its rejoin request, and goes active when the acknowledge
comes back high with no write request pending. The ring side raises the acknowledge only while it
sees the core inactive, in its idle state, with no write packet, no request and no acknowledge
outstanding. While it sees the core inactive it drops a write packet in progress and raises no
request. The core takes requests only while active. Because the core holds itself inactive until
the ring side has answered, the ring side sees every reset that the core's synchronizer captured,
whatever its width, and a stale acknowledge from before the reset can't complete the handshake.

A scratch bench that drives the top's ports and sweeps the pin change over the ring cycle (18 to
30 phases a point, not committed) measured on ``e0f02c3``:

.. code-block:: text

                                                         before (e8ba7c1)   after (e0f02c3)
   last ring edge after the fall with a header ok        3 (long resets);   3 (2 of 18 phases),
                                                         every edge after   any width
                                                         a 3-cycle reset
   first ring edge with a header ok, 200-cycle reset     4 after the rise   7 after the rise
                                                                            (6 in 13 of 18)
   first ring edge with a header ok, 3 to 25 cycles      -                  10 after the fall
                                                                            (9 in 16 of 18)
   idle ring cycles between two writes for an ok         6                  6

The specification and the interface give these figures (Clocks, resets and modes; Ring; Where
requests meet), with the fall window stated as four edges to allow for a synchronizer that
resolves late.

Bench and CI
------------

``signoff run --only lock,design,bench,coverage,mutants`` on the working tree of ``26d73ea`` (5
cores, beside the flow) passed all five groups: the twelve runs took 154 s in all on the loaded
machine, coverage passed its 3 items, and mutants passed both bars. The top's survivors are 14, 24,
95 and 109 (README, Open). A CI dry run of ``26d73ea`` on a clean clone with an empty HOME and
``SIGNOFF_CORES=5``, beside the layout runs, printed ``12 passed, 0 failed`` after 4,513 s.

P26
---

P26's sign-off printed ``SIGNOFF PASS corr_partition: 28 passed`` (4,412 s beside the top's
build), the locked limits compared, with P25's figures: setup +25.504 ps, hold +6.923 ps, 40,677
cells synthesized, 6,125.5 um², 88.314 mW.

T26
---

T26 is a new layout of the top on the mended ring node. Global routing ended with no overflow
after its extra iterations (602,832 um of wire), and detailed routing with no violation. The
clock tree stage's repair read setup +22.6 ps and met hold on the flow's constraints. The ECO on
the finished database read:

.. code-block:: text

   ECO: before, setup -25.32 ps, hold -31.04 ps, 14 pins over the slew limit
   ECO: after 15 swaps, on the SPEF again, setup 4.26 ps, hold -31.04 ps, 13 pins over the slew limit
   ECO: repaired, on estimates for the changed nets, setup 22.12 ps, hold 8.13 ps, 0 pins over the slew limit
   ECO: 177 cells added or resized, 310 nets routed again
   ECO step: routed again: 1156 violations before, 0 after
   ECO step: 9 registers' clock pins given a leaf buffer, placed and routed, 0 violations
   ECO: extracted, setup 22.97 ps, hold -45.90 ps, 1 pins over the slew limit
   ECO step: 1 wires split, hold pads: 1, placed and routed, 0 violations
   ECO step: done: setup 22.97 ps, hold -51.68 ps, 1 pins over the slew limit

So the ECO ended with hold missed at FF on the flow's constraints, worst on the status counter
``tracking/dropped_count``, and one pin over the slew limit:

.. code-block:: text

   tracking/dropped_count[11]_reg/D (SDFHx1_ASAP7_75t_L)  624.55  572.87  -51.68 (VIOLATED)
   tracking/dropped_count[13]_reg/D (SDFHx1_ASAP7_75t_L)  624.38  576.22  -48.16 (VIOLATED)
   tracking/dropped_count[12]_reg/D (SDFHx1_ASAP7_75t_L)  624.38  577.97  -46.41 (VIOLATED)
   tracking/dropped_count[15]_reg/D (SDFHx1_ASAP7_75t_L)  623.59  595.73  -27.86 (VIOLATED)
   dispatch/refused_count[8]_reg/SI (SDFHx1_ASAP7_75t_L)  608.86  582.23  -26.63 (VIOLATED)
   eco_split_eco_split_wire8835_A_A/A    320.00  344.88  -24.88 (VIOLATED)

Both misses come from one cell. Sign-off's hold report at FF (``timing/func/FF/hold.rpt``) puts
the capture clock of ``tracking/dropped_count[11]`` through three wire buffers of the ECO's slew
step on the register tree's net ``wire8835``:

.. code-block:: text

   wire8822/Y                          (BUFx16f_ASAP7_75t_SL)   17.0 ps   0.4397 ns
   eco_split_eco_split_wire8835_A_A/Y  (BUFx16f_ASAP7_75t_SL)  134.5 ps   0.5742 ns
   eco_split_wire8835_A/Y              (BUFx16f_ASAP7_75t_SL)   14.8 ps   0.5890 ns
   wire8835/Y                          (BUFx12f_ASAP7_75t_SL)   11.3 ps   0.6003 ns
   clkbuf_leaf_250_core_clk_regs/Y     (BUFx8_ASAP7_75t_L)      20.6 ps   0.6210 ns
   capture clock 621.6 ps, launch clock 379.5 ps, data 193.4 ps, slack -51.7 ps

The first ECO session split the long input wire of ``wire8835`` at its middle, and the repair on
the extracted wires split the new buffer's input wire again, since its pin was still over the
slew limit. The second split buffer drives 44 fF and takes 134.5 ps at FF, the pin that sign-off
reads at 344.9 ps of slew at SS (limit 320 ps), and it delays the clock of the leaf behind it by
about 150 ps, which the hold pads (timed on estimates at +6.31 ps) could not cover. The fault is
in the ECO's slew step, which splits a clock net like a data net and judges each split alone. It
was read after the run and not mended: a new ECO and the top's sign-off take about two hours,
which did not fit into the session.

Sign-off of T26
---------------

The top's sign-off (``signoff run --record -j 10``) failed three groups, all on the ECO's cells
above: ``slack`` (hold at FF -51.7 ps in both modes, 10 of 22,091 endpoints), ``electrical`` (the
split buffer's input at 344.9 ps at SS, 342.1 ps at TT, 342.7 ps at FF, against 320 ps) and
``clocks`` (``correction/band_table[37]_reg/CLK`` at 77.3 ps at TT against 60 ps). Setup met at
SS at +23.0 ps (``resets/core_sync/sync_reset_n`` into ``tracking/trk_rate_ready``), and hold at
SS and TT read +8.1 and +5.0 ps. These groups passed: lock, size, placement, design, structure,
parasitics, corners, crossings (the two new handshake bits among the synchronised ones), grid,
bench, equiv, macros, coverage, exceptions, constrained, sdc, power, lvs, gatesim (the new
programs on both netlists from three random starts and from all ones), routing, ir and rtl.
Mutants passed both bars (3,392 s) with the survivors 14, 24, 95 and 109. DRC passed (3 of 3 items, 390 of
1,950 windows). The run ended with ``SIGNOFF FAIL ndola_corr (not signed off): 26 passed; failed:
slack, clocks, electrical`` and ``10 passed, 2 failed`` (top sign-off and flat timing). The
figures that the top's ``--record`` wrote into ``runs/signoff.csv`` were not committed, since T26
is not signed off.

The own checks in the same run passed but one: scan shift, four-state reset, latencies, SLVT
share, floorplan and clock arrivals passed, and flat timing failed on the same hold miss
(``flat_timing FAIL: hold func/fast -51.7 ps on 10 endpoints``). The top's main tree spreads
242.6 ps at SS (``make check-clock-arrivals``), within the check's 300 ps; T25's spread was
146.3 ps.

Read again on T26's databases after this record was written, the first split had already failed:
its buffer was placed at the straight line's middle, inside ``partitions[3]``, and legalized beside
the pin, so the wire before it was as long as before (``p27_t27_eco_splits.rst``).

The three misses stand in ``signoff/pending`` with their figures. The ECO's slew step, the next
work, should judge a split on a clock net against the clock arrival of the leaves behind it.
Not run on T26: ``make hold-classes``, ``make unit-table``, ``make check-rebank``, ``make
handoff`` and the layout picture, since the top is not signed off.
