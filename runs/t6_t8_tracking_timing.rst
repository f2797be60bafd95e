T6 to T8: the tracking interface timed from the clock pin
=========================================================

Run T5 timed the ``trk_`` ports from the mean clock arrival, as every port was, and lost about
540 ps on each tracking input to the early branch. The specification counts the tracking
interface's 612 ps from the clock's edge at the ``core_clk`` pin, so from T6 on the constraints
name ``core_clk`` without a reference pin for those ports, and the sign-off configuration times
them ``against = "pin"`` with the early registers listed under ``[[timing.offset]]``. All three
runs use the partition views of run P11, 8 threads, and the flow's make targets.

T6: only the output registers on the early branch
-------------------------------------------------

RTL ``3c8618c`` (the FIFO's head registered ahead of the pin and skid registers), flow of
``93a9244`` without hold pads. ``core_clk`` enters between the measurement and the rate pins. The
clock tree stage reported::

   Clock at slow: tracking output registers 42 to 124 ps, top registers 583 / 686 / 814 ps (min / mean / max)
   Clock at slow: partition 0 pin 306 ps, with its view's 379 ps 685 ps

The resizer's hold repair met 3,720 endpoints with hold violations, inserted 4,463 buffers over
4,250 iterations and then undid them, with the worst endpoint unchanged::

   final |       0 |     106 |            0 |    +0.2% | -771.750 | -46664.191 | tracking/skid_valid_reg/D

A probe of the clock tree database (``report_checks -path_delay min``) showed why: an input may
change right after the pin's edge (``-min 0``), while its register on the main tree is clocked
about 800 ps later at SS. ``trk_meas_ready`` reached ``skid_valid`` with 47 ps of delay against
820 ps required, and each ``rate_in_data`` bit missed by about 690 ps. The worst setup path was
``rate_read_pointer`` into ``trk_rate_ready`` through the same-cycle take of the rate FIFO
(-134 ps). The run was stopped in global routing.

T7: delay chains in front of the main tree's endpoints
------------------------------------------------------

RTL ``5ab7be2`` (the skid register on the early branch with its copy ``skid_empty`` for the main
tree, rate ready without the same-cycle take), flow of ``28dadfe``: after the shared clock tree
step, ``flow/ndola_corr/hold_pads.tcl`` put chains of ``HB4xp67`` delay cells in front of every
endpoint missing hold by more than 150 ps, within its setup slack, and the resizer repaired again.
Its first attempt stopped in that second repair (``RSZ-3009``, the pads were ``dont_touch``); the
second reported::

   Clock at slow: tracking output registers 43 to 129 ps, top registers 622 / 684 / 842 ps (min / mean / max)
   Hold pads: 857 cells of HB4xp67_ASAP7_75t_L in front of the tracking interface's endpoints
   Hold pad held to the setup slack: tracking/sent_reg/D (17 stages wanted, room for 9)
   final |       0 |      27 |            0 |    +0.0% | -268.941 | -8928.255 | tracking/sent_reg/D

Hold at the clock tree stage was -256 ps on ``sent``, -235 ps on ``rate_in_valid`` and about
-110 ps on each ``rate_in_data`` bit, at both corners. The paths showed three causes:

- A delay cell rose in 55 ps and fell in 82 ps at SS, so a chain gave setup half as much delay
  again as hold, and the 329 ps window that the 612 ps input delay leaves closed.
- A chain at a D pin also delayed the synchronous reset's path into the register, which set the
  setup room of ``sent`` (16.8 ps left with 9 cells).
- The clock tree's delay scales by 0.61 from SS to FF and the delay cells' by 0.56, so a pad that
  fits at SS falls short at FF within so narrow a window.

T7 was left to run on as a fallback layout.

T8: the input registers on the early branch too
-----------------------------------------------

Flow of ``a2abfc7``: the registers that the ``trk_`` inputs reach take the early branch as well,
where an input needs only the branch's own insertion delay for hold. The delay moves to the paths
from the early registers into the main tree, which have a whole cycle. Pads are units of two
delay cells with an inverter after each, so that every cell passes one rise and one fall, and go
after the startpoint where every load of its net misses hold, else before the path's first load
pin.

The clock tree stage reported::

   Tracking port registers: 10 clock pins behind clock_tracking_root
   Clock at slow: tracking port registers 45 to 132 ps, top registers 616 / 672 / 816 ps (min / mean / max)
   final |       0 |    6913 |            0 |    +0.3% |  10.000 |   0.000 | collector/buffers[0].words[0].stored[57]_reg/SI
   Hold pads: 0 cells at 0 sites
   final |       0 |      28 |        4 |      0 |     1 |    +0.0% | -100.644 |     -129.2 |     -449.0 |      9 | tracking/skid_valid_reg/D

The resizer met hold on its own (6,913 hold buffers), and no endpoint was left for the pads.
Setup missed by 100.6 ps on 9 endpoints, all early registers: the synchronous core reset left its
synchronizer on the main tree at 785 ps and crossed the tracking interface's reset fanout
(``rebuffer``, ``place`` and ``INVx13`` stages) for 247 ps of the 296 ps that a path into the
early branch has. A one-cycle copy of the reset for the early registers was tried in the RTL and
dropped: the bench requires ``trk_rate_ready`` low in the first cycle of a core reset
(``test=samples,slots``: "trk_rate_ready is high at edge 36825 while the core logic is in
reset"). T8 was stopped in global routing.

T9: the core reset's synchronizer on the early branch
-----------------------------------------------------

Flow of ``c11fb5f``: the synchronizer of ``core_rst_n`` joins the early branch beside its pin,
so the reset reaches the early registers on the branch and the main tree with a whole cycle to
spare. The clock tree stage reported::

   Tracking port registers: 12 clock pins behind clock_tracking_root
   Clock at slow: tracking port registers 40 to 133 ps, top registers 620 / 673 / 816 ps (min / mean / max)
   final |       0 |     488 |            0 |    +0.3% | -528.215 | -2808.269 | tracking/entries[36].stored[19]_reg/SI
   Hold pads: 60 cells at 3 sites
   final |       0 |      40 |        5 |      0 |     5 |    +0.0% |  -65.346 |      -72.1 |     -313.8 |      7 | tracking/_10553_/ENA
   final |       0 |     331 |            0 |    +0.0% |  10.000 |   0.000 | collector/buffers[0].words[0].stored[57]_reg/SI

T9 met hold after the second repair and kept -65.3 ps of setup: the measurement FIFO's head
register, on a late leaf of the register tree (821 ps at SS), fed the early registers' clock
gate, which has 63 ps of setup. Global route left -90.2 ps on 7 endpoints with 0 overflow. T9 was
stopped in detailed routing once T10 had passed its clock tree stage.

T10: the head register on an earlier tap, the partition after its ECO
---------------------------------------------------------------------

Flow of ``0b6c0c0``: the head register hangs on a buffer of its own from the register tree's
net at or before 615 ps, and the partition's views come from its ECO stage (run P12), which made
the top's synthesis and everything after it run again. ``make BUILD=... THREADS=8
final-ndola_corr`` reported, at the clock tree stage::

   Clock at slow: tracking port registers 40 to 133 ps, top registers 578 / 673 / 820 ps (min / mean / max)
   Clock at fast: tracking port registers 23 to 77 ps, top registers 363 / 412 / 534 ps (min / mean / max)
   Clock at slow: partition 0 pin 306 ps, with its view's 379 ps 685 ps
   Head register: 2 clock pins on clknet_leaf_30_core_clk, 617 ps at SS
   final |       0 |       6 |        2 |      0 |     0 |    +0.0% |   -8.782 |       -8.8 |       -8.8 |      1 | tracking/trk_rate_ready_reg/D
   final |       0 |     324 |            0 |    +0.0% |  10.000 |   0.000 | collector/buffers[0].words[0].stored[57]_reg/SI

and at global route (0 overflow, 661,581 um of wire)::

   final |       0 |      47 |       44 |      0 |     1 |    +0.0% |  -25.846 |      -31.6 |      -25.8 |      1 | tracking/trk_rate_ready_reg/D
   final |       0 |     841 |            0 |    +0.0% |  10.014 |   0.000 | detector/fraction[4]_reg/SI

Detailed routing ended with 0 violations. The first GDS merge stopped on "LEF Cell
'corr_partition' has no matching GDS/OAS cell": the top's final stage now passes the partition's
GDS (``7e4bf5e``). The finished top has 48,856 standard cells (7,850 um²) besides its eight
partitions, which cover 74% of the core.

Its full sign-off run (``signoff run signoff/ndola_corr.toml -j 12 --record``, the tree of
``d94a822`` with the top's pending rows taken out) took 67 minutes, most of it the DRC's 390
windows, and printed, among others::

   FAIL  electrical   7 of 13 items passed, 189 s
           fail slew/func/SS: 15 pins over; worst wire2139/A 0.4144 ns (at most 0.32), wire2158/A 0.4081 ns (at most 0.32)
   FAIL  slack        23 of 30 items passed, 192 s
           fail setup/func/SS: -0.035995 ns (at least 0), tracking/rate_count[0]_reg/QN to tracking/trk_rate_ready_reg/D; 4 of 22153 endpoints miss, by 0.0707 ns in all
           fail hold/func/FF: -0.03587 ns (at least 0), samples/pin_data[2]_reg/QN to collector/links[0].held_data[50]_reg/SI; 69 of 22079 endpoints miss, by 0.7843 ns in all
   FAIL  crossings    2 of 3 items passed, 302 s
           fail unlisted/func: 109 crossings with no [[crossing]] entry: ring.acknowledge_reg (core_clk) to ring.acknowledge_sync.first_stage_reg (ring_clk), ...
   PASS  clocks       16 of 16 items passed, 608 s
           note: 202 listed registers are not held to the mean arrival
   FAIL  sdc          17 of 21 items passed, 610 s
           fail input_delay/func: trk_meas_ready, trk_rate_data[0], trk_rate_data[10] and 63 more: [-0.6799, -0.06789] ns against the mean clock arrival at SS (min at most 0, max at least 0.612)
           fail output_delay/func: trk_meas_data[0], trk_meas_data[10], trk_meas_data[11] and 64 more: [0.6799, 1.292] ns against the mean clock arrival at SS (min at most 0, max at least 0.612)
   PASS  ir           2 of 2 items passed, 973 s
           note: static, with ideal supplies: VSS at the 216 points of power.sources; VDD at the 240 points of power.sources

   FAIL  drc          3 of 4 items passed, 4037 s
           fail rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at (464.14, 13.16) in ndola_corr, (464.17, 13.16) in ndola_corr, (464.14, 15.46) in ndola_corr and 37 more; stock blocks have none
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL ndola_corr (not signed off): 23 passed; failed: crossings, drc, slack, electrical, sdc; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The IR analysis read 2.13% on each rail (``ir/VDD.log``: "Worstcase IR drop: 1.49e-02 V").
The crossings were listed afterwards (``13ce2ce``) and ``--only crossings`` then passed 5 of 5
items. ``make check-flat-timing`` on T10 with P12 printed::

   flat_timing FAIL: setup func/slow -36.0 ps on 6 endpoints; hold func/slow -19.5 ps on 16 endpoints; hold func/fast -35.9 ps on 89 endpoints; hold func/typical -12.9 ps on 11 endpoints; hold shift/slow -19.5 ps on 16 endpoints; hold shift/fast -35.9 ps on 89 endpoints; hold shift/typical -12.9 ps on 11 endpoints
   func/fast hold across -22.1 48 partitions[0].partition/link/prof_data[17]_reg/QN collector/links[0].held_data[17]_reg/D
   func/slow setup across -26.7 2 scan_in[28] partitions[2].partition/samples/time_tag[21]_reg/SI

``scripts/scan_shift.sh ndola_corr`` passed (120 chains of 172 to 584 flops, 66,600 flops), and
``scripts/latency.sh`` on the final netlists of both levels passed (5 stages in all eight
partitions, 2 cycles from read to write-back).
