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
