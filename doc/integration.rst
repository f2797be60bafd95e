Ndola-CORR integration notes
============================

``ndola_corr`` is delivered as one hard block of 493.92 um by 389.5 um. It holds eight copies of the
hardened partition ``corr_partition`` (108.5 um by 162.75 um) in two rows of four around a 40 um
spine. The lower row (``partitions[0]`` to ``partitions[3]``, west to east) is placed R0 at y = 12
um, and the upper row (``partitions[4]`` to ``partitions[7]``) is mirrored about the x axis at y =
214.75 um, so that every partition's pin edge faces the spine. Signals are routed on M1 to M7, and
M8 and M9 carry power only. Inside a partition, signals use M1 to M6.

These notes describe the partition of run P13, which prints ``SIGNOFF PASS``, and the top of run
T13 on P13's views. Runs P14 and T14 (``runs/p14_t14_clean_checkout.rst``), P15 and T15
(``runs/p15_t15_make_signoff.rst``) and P16 and T16 (``runs/p16_t16_release_attempt.rst``) built
the same synthesized netlists again from clean checkouts; P14, P15 and P16 print ``SIGNOFF PASS``,
T14 ``SIGNOFF FAIL`` on one clock pin, and T15 and T16 ``SIGNOFF PASS`` in full recorded runs (see
Open items). The tables below were not measured again on them. T13 kept T12's placement and was built again from the clock tree on, then
repaired by its ECO; its recorded sign-off run printed ``SIGNOFF OPEN`` (see Open items). The
clock table is that of its routed database before the ECO; the ECO rerouted some clock nets, and
the main tree's spread read 283.2 ps after it (``make check-clock-arrivals``), against 283.0 ps.
Where T13 has not been measured, the figures of T12 stand and are named so. Every figure names the run that made it. Figures marked *measured* were taken for
these notes from the finished files of P13, T12 or T13, with the command given beside them. All
others are copied from the run records, the commit messages and the README, and the text says which.

Pins
----

The top's pins are placed by ``flow/ndola_corr/io.tcl``. The positions below were read from T13's
routed DEF, whose pin section is identical to T12's, since T13 kept T12's placement. West and east
pins are 0.192 um by 0.032 um on M6, and north and south pins 0.032 um by 0.192 um on M7, all on the
track grid of their layer. Buses run with bit 0 first in the order given, that is at the lowest
coordinate.

.. list-table:: Pins of ``ndola_corr`` (T13)
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins, in order along the edge
     - Position (um)
   * - west
     - M6
     - ``smp_valid[0:2]``, ``smp_data[0:23]``
     - y = 176.720 to 212.752
   * - east
     - M6
     - ``trk_meas_valid``, ``trk_meas_ready``, ``trk_meas_last``, ``trk_meas_data[0:63]``
     - y = 175.760 to 194.448
   * - east
     - M6
     - ``core_clk``
     - y = 194.768
   * - east
     - M6
     - ``core_rst_n``
     - y = 195.024
   * - east
     - M6
     - ``trk_rate_valid``, ``trk_rate_ready``, ``trk_rate_data[0:63]``
     - y = 195.344 to 213.776
   * - south
     - M7
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:15]``,
       ``ring_out_valid``, ``ring_out_data[0:15]``
     - x = 461.904 to 491.920
   * - north
     - M7
     - ``scan_en``, ``scan_in[0:119]``
     - x = 11.984 to 246.992
   * - north
     - M7
     - ``scan_out[0:119]``
     - x = 248.912 to 481.936
   * - whole die
     - M9
     - ``VSS`` straps at x = 3.08 + 8\ *k* (62 straps), ``VDD`` straps at x = 5.38 + 8\ *k*
       (61 straps), each 1.9 um wide
     - y = 1.071 to 388.269

All west and east pins lie within the spine's height (174.75 um to 214.75 um), and the ring pins end
in the east channel at the south-east corner. The top has 439 signal pins.

The partition's pins are placed by ``flow/corr_partition/io.tcl``, all on its north edge, which is
the spine edge. The positions below were read from P13's routed DEF and agree with its abstract LEF.
Each pin is 0.024 um by 0.192 um on M5.

.. list-table:: Pins of ``corr_partition`` (P13), north edge, M5
   :header-rows: 1
   :widths: 60 40

   * - Pins, west to east
     - x (um)
   * - ``smp_valid[0:2]``, ``smp_data[0:23]``
     - 1.980 to 16.620
   * - ``upd_valid``, ``upd_ready``, ``upd_data[0:63]``
     - 17.148 to 53.676
   * - ``core_clk``
     - 54.252
   * - ``core_rst_n``
     - 54.828
   * - ``prof_valid``, ``prof_ready``, ``prof_last``, ``prof_data[0:63]``
     - 55.356 to 92.460
   * - ``scan_en``, ``scan_in[0:11]``, ``scan_out[0:11]``
     - 93.036 to 106.476
   * - ``VDD`` and ``VSS``, 74 straps each on M6, 0.288 um wide, across the full width
     - 1.080 to 107.406

Clocks
------

``core_clk`` enters on the east edge between the measurement pins and the rate pins. The pin's net
drives two buffers, which feed three parts of the tree:

* The early branch, from its own buffer between the pin and its registers, clocks the registers of
  the ``trk_`` outputs and inputs and the measurement skid register.
* A root buffer 3 um inside the pin feeds the register tree of the top's own logic, behind a chain
  of delay buffers that lines its mean arrival up with the partitions' registers.
* The same root buffer feeds a balanced H-tree of buffers along the spine's centre line, which ends
  in one buffer beside each partition's clock pin.

Three taps of the register tree clock registers that must arrive earlier than its leaves, and
``scripts/clock_arrivals.sh`` counts them as a branch of their own:

* The head register of the measurement FIFO (``tracking/head_*``) has its own buffer on the tree's
  net that arrives nearest 615 ps at SS, because it feeds the early pin and skid registers.
* The delayed tap takes the tracking registers at the tree's latest leaves that the early branch
  reads, such as ``rate_count``, so that they arrive at about 650 ps at SS. It hangs on a chain of
  delay buffers from the register tree's root, which ends in a ``BUFx12`` drive and one ``BUFx8``
  leaf for each group of at most 12 nearby clock pins. A register joins only if it keeps 80 ps of
  setup after the move, because its other inputs come from the main tree. ``rate_count`` always
  joins.
* The core reset's synchronizer has a tap of the same kind at about 450 ps at SS (see Resets).

In T12 the delayed tap held 51 registers on one four-drive buffer, which gave 395 ps of clock slew
at TT and missed setup on ``rate_marks`` from the dispatcher. In T13 it holds 25: ``rate_count``,
``rate_marks``, ``committed``, ``rate_write_pointer``, ``read_pointer`` and ``used``, on three
leaf buffers behind 15 delay stages (from T13's run record). ``tracking/dropped_count`` kept
too little setup room and stayed on the main tree.

The tree is built by the stock tree builder for the register tree alone, and by
``flow/ndola_corr/pre_cts.tcl`` and ``post_cts.tcl`` for the rest. Since run T8 the registers that
the ``trk_`` inputs reach sit on the early branch as well. The specification (*Ndola-CORR
specification*, Timing budgets) and the comment in ``constraints/ndola_corr/common.sdc`` still place
them on the main tree. The layout and the sign-off configuration's list of early registers have them
on the early branch.

Tracking interface
~~~~~~~~~~~~~~~~~~

The baseband processor's clock is aligned with ``core_clk`` at the pin, and the specification counts
the 612 ps outside each way from that edge (*Ndola-CORR specification*, Timing budgets). The
constraints therefore name ``core_clk`` without a reference pin for the ``trk_`` ports, so they are
timed from the ideal edge at the pin, and the clock's insertion delay to the port registers falls
inside the block's share.

.. list-table:: Tracking budgets, counted from the edge at the ``core_clk`` pin
   :header-rows: 1
   :widths: 30 70

   * - Direction
     - Budget inside the block
   * - ``trk_`` outputs
     - 941 − 612 − 28 = 301 ps at SS for the register's clock insertion, its clock-to-output and the
       wire to the pin
   * - ``trk_`` inputs, setup
     - 941 − 612 − 28 = 301 ps from the pin plus the register's clock insertion
   * - ``trk_`` inputs, hold
     - the input may change right after the pin's edge (0 ps), so the path must cover the
       register's insertion delay, its hold time and 8 ps

Measured on T12 with OpenSTA (``report_checks`` to and from these ports under
``constraints/ndola_corr/func.sdc``, on the final netlist and its extracted parasitics), they pass
at both corners.

.. list-table:: Tracking port slack (T12, measured)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Check
     - SS
     - FF
     - Worst path at the deciding corner
   * - Outputs, setup
     - +29.0 ps
     - +153.4 ps
     - ``tracking/trk_meas_data[51]_reg`` to ``trk_meas_data[51]``
   * - Inputs, setup
     - +74.8 ps
     - +194.2 ps
     - ``trk_meas_ready`` to ``tracking/trk_meas_last_reg``
   * - Outputs, hold
     - +140.6 ps
     - +73.6 ps
     - ``tracking/trk_meas_last_reg`` to ``trk_meas_last``
   * - Inputs, hold
     - +57.9 ps
     - +13.3 ps
     - ``trk_rate_data[31]`` to ``tracking/rate_in_data[31]_reg``

The sample bus, the ring and the scan ports are timed against the block's mean clock arrival
instead. The chip's tree must deliver ``core_clk`` and ``ring_clk`` to their sources with the
insertion delay of the block's registers (see Insertion delay below).

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Outside
     - Counted from
   * - ``smp_valid``, ``smp_data`` (inputs)
     - 376 ps
     - mean arrival of ``core_clk``
   * - ``trk_`` inputs and outputs
     - 612 ps
     - edge at the ``core_clk`` pin
   * - ``ring_in_``, ``ring_out_``
     - 4.5 ns of 10 ns
     - mean arrival of ``ring_clk``
   * - ``scan_in``, ``scan_out`` in shift
     - 4 ns of 10 ns
     - mean arrival of their chain's clock
   * - ``scan_in``, ``scan_out`` in func
     - 65 ps
     - mean arrival, with the pins held still by the tester

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the analysis.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival at each register group's clock pins, midway between the early and
the late arrival under 5% OCV, in ps. It was measured on T13's routed database before its ECO, with
P13's views as T13 used them from its final report on (see Abstracts and timing models), by this
commit's script::

   scripts/clock_arrivals.sh --build build --max-spread 300

which printed ``clock_arrivals PASS`` after 90 s on a build folder that held T13's routed files
and those views. The table is replaced whole with the same command on each new top run. The groups
are the top's units, and the early branch, the taps and the main tree are counted apart.

.. list-table:: Clock arrival by register group, T13, routed database before its ECO (measured)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Group
     - Pins
     - SS min / mean / max
     - FF min / mean / max
   * - Early branch, ungated (``trk_meas_valid``, ``trk_meas_last``, ``trk_rate_ready``,
       ``rate_in_valid``, skid state, ``sent``)
     - 7
     - 42.5 / 43.3 / 44.1
     - 26.3 / 27.2 / 28.0
   * - Early branch, behind its three clock gates (``trk_meas_data``, skid data, ``rate_in_data``)
     - 193
     - 117.3 / 121.4 / 125.3
     - 67.0 / 70.7 / 74.4
   * - Tap of the core reset's synchronizer (``resets/core_sync``)
     - 2
     - 425.5 / 425.5 / 425.5
     - 248.1 / 248.1 / 248.1
   * - Tap of the head register (``tracking/head_valid``, and ``head_data`` and ``head_last`` behind
       their clock gate)
     - 66
     - 593.6 / 691.6 / 698.7
     - 375.3 / 430.0 / 434.6
   * - Delayed tap (tracking)
     - 25
     - 643.6 / 645.4 / 648.9
     - 379.8 / 381.0 / 385.5
   * - samples
     - 351
     - 679.0 / 706.5 / 825.9
     - 426.1 / 451.3 / 547.5
   * - collector
     - 2,933
     - 665.3 / 742.3 / 813.3
     - 411.5 / 449.8 / 489.9
   * - detector
     - 2,071
     - 677.6 / 729.5 / 808.1
     - 421.0 / 448.8 / 483.1
   * - discriminator
     - 148
     - 679.6 / 759.1 / 793.4
     - 426.7 / 460.7 / 476.0
   * - correction
     - 505
     - 664.9 / 779.2 / 854.1
     - 406.3 / 500.2 / 569.8
   * - dispatch
     - 743
     - 678.4 / 728.0 / 866.3
     - 415.1 / 448.6 / 582.1
   * - tracking, other registers
     - 3,057
     - 688.8 / 737.8 / 908.8
     - 417.5 / 449.8 / 612.0
   * - resets (spine stage and the eight partition copies)
     - 9
     - 683.8 / 713.9 / 839.4
     - 430.9 / 456.8 / 559.3
   * - ring, ``core_clk`` side
     - 302
     - 625.8 / 729.1 / 908.3
     - 383.3 / 447.6 / 611.5
   * - Main tree, all of the above from samples on
     - 10,119
     - 625.8 / 737.7 / 908.8
     - 383.3 / 452.2 / 612.0
   * - Partition clock pins
     - 8
     - 311.3 / 315.1 / 319.6
     - 210.6 / 212.7 / 217.7
   * - Partition pins plus the view's mean insertion
     - 8
     - 719.5 / 723.3 / 727.7
     - 455.4 / 457.5 / 462.5
   * - ``ring_clk`` registers (from the south pin)
     - 172
     - 298.8 / 317.2 / 414.2
     - 172.8 / 186.7 / 251.1

The early branch meets the specification's 150 ps at SS. The main tree spreads 283.0 ps at SS, from
``ring/update_word[25]_reg`` at 625.8 ps to ``tracking/dropped_count[0]_reg`` at 908.8 ps, within
the 300 ps bound of ``make check-clock-arrivals``, which covers the main tree only. Before commit
``b1b6f77`` the script counted the taps with the main tree. On that count the top's own registers
off the early branch spread 483.3 ps (425.5 to 908.8 ps), and the same command with the script of
``aea9e73`` failed its bound. In T12 the top's own registers, delayed tap included, spread from 570
to 923 ps at SS.

Inside a partition, the clock takes its view's clock tree path from the partition pin to the
registers. P13's views give it as follows (read from the Liberty files).

.. list-table:: Partition insertion from its pin (P13 views)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Shortest path
     - Longest path
   * - slow (SS, 0.63 V, 100 C)
     - 354.7 ps
     - 461.6 ps
   * - typ
     - 262.4 ps
     - 347.2 ps
   * - fast
     - 209.0 ps
     - 280.6 ps

``ring_clk`` enters on the south edge and has a tree of its own. The two clocks are asynchronous,
and every crossing path is bounded to one ``core_clk`` period (941 ps) without clock latency.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each goes straight to a two-flop
synchronizer of its own clock, so assertion and release take effect two edges after the pin changes
(*Ndola-CORR specification*, Clocks, resets and modes). The clocks must run during reset. Outputs
are undefined until the reset has reached them, three ``core_clk`` edges after it is asserted at
power-up (*Ndola-CORR interfaces*, Top-level ports).

``core_rst_n`` enters on the east edge beside ``core_clk``. Its synchronizer resets both the early
branch and the main tree, so since T13 it sits on a tap of its own between them, at 425.5 ps at SS
and 248.1 ps at FF (T13, measured above). Up to T12, and in T13's first clock tree start, it sat on
the early branch (42 ps at SS in T12). From there the reset's paths into the main tree needed some
540 ps of delay at FF and still had to fit the cycle at SS, where the same buffers are about 2.5
times slower. Hold repair ran out of setup room on the correction unit's band table (−24 ps after
routing in T12, from the comment in ``post_cts.tcl``, and −222.8 ps at the clock tree stage of
T13's first start, from T13's run record). From the tap the main tree's registers follow 135 to 364 ps later at FF, and the early
registers have the rest of the cycle.

Hold pads on the reset's paths go on the pin nearest the start whose setup slack leaves room
(``flow/ndola_corr/hold_pads.tcl``). The reset's first nets are shared with its paths into the early
branch, which have no room to give, and its last gates with the functional paths, so the pads go on
the pins in between, where only the paths into the main tree pass. All of T13's hold pads at the
clock tree stage came to 356 cells at 25 sites (from T13's run record). The sign-off configuration
lists the synchronizer's registers with the early registers among the clock offsets, with that
reason.

Towards the partitions the reset passes one spine stage and one copy per partition, so every
partition leaves reset on the same edge, two edges after the top's logic. ``ring_rst_n`` enters on
the south edge beside ``ring_clk``. Both pins have a maximum delay of 941 ps to the first stage and
no hold check.

After a core reset each partition writes the 32 entries of its slot-state memory, which holds
``upd_ready`` low for 32 cycles. A ring reset restarts only the ring node. While the core logic is
in reset the ring node answers every write with an error.

Scan
----

Every flop is a scan flop, and the chains are stitched after global placement and reordered at the
clock tree stage (``flow/common/scan_replace.tcl``, ``scan_stitch.tcl`` and ``post_cts.tcl``).

.. list-table:: Scan chains (P13, T12, from the stitching reports)
   :header-rows: 1
   :widths: 20 15 30 35

   * - Chains
     - Clock
     - Flops
     - Contents
   * - 0 to 95
     - ``core_clk``
     - 11 of 584 and 1 of 578 in each partition
     - chain 12\ *p* + *c* is chain *c* of partition *p*
   * - 96 to 118
     - ``core_clk``
     - 22 of 453 and 1 of 446
     - the top's own logic
   * - 119
     - ``ring_clk``
     - 172
     - the ring node's ``ring_clk`` side

That makes 66,600 flops in 120 chains, each within one clock domain and none ending on a
synchronizer's first stage. The stitching cuts each domain into vertical stripes of equal count. The
clock tree stage then orders every chain by clock arrival at FF, latest first, so that no shift step
goes from an early flop to a later one, and puts the two flops nearest the mean arrival at the ends,
since the end flops are timed against the scan ports. A chain's output reaches its ``scan_out`` pin
through a buffer. Clock gates take ``scan_en`` as their test enable.

The test clocks are ``core_clk`` and ``ring_clk`` themselves, both at 10 ns in shift with
``scan_en`` high. Every chain was shifted through on the final netlists of P13 and T12 with
``scripts/scan_shift.sh`` (copied from the closure record).

``scan_en`` is a constant in both sign-off modes (low in func, high in shift), so sign-off never
times its change. The implementation constraints (``constraints/*/flow.sdc``) leave it switching and
bound it to 6 ns from the top pin, the 10 ns shift cycle less the tester's 4 ns, and to 5.5 ns from
the partition pin. Measured with OpenSTA (``report_checks`` from ``scan_en``) at SS under those
constraints, with the final netlists and extracted parasitics, ``scan_en`` reaches the partitions'
pins 260 to 704 ps after the top pin and the latest scan enable of the top's own logic after 1,251
ps (T12). Inside a partition the latest scan enable follows 1,027 ps after its pin (P13). The whole
block has therefore settled about 1.7 ns after the pin changes, and a test protocol that leaves a 10
ns cycle between a ``scan_en`` change and the next test clock edge covers it.

In functional mode the tester holds the scan inputs still, and with ``scan_en`` low every scan flop
loads D, so no scan input reaches a register. OpenSTA still checks setup at the first flop of each
chain, since the kit's setup group on the scan input has no ``when`` condition and stays on under
case analysis. Flat timing of T12 with P13 read −28.4 ps on such a path, from ``scan_in[28]`` into a
partition. ``constraints/ndola_corr/func.sdc`` therefore drops setup from all 120 scan inputs in
functional mode and keeps hold, so that their endpoints stay constrained. Sign-off's crossings check
takes an input without setup as asynchronous, so ``signoff/ndola_corr.toml`` lists the scan inputs
as static in functional mode. With that entry ``signoff --only crossings`` on T13 passed 6 of 6
checks, where T13's recorded run had failed on 96 unlisted crossings (both copied from the commit
message). The implementation constraints leave ``scan_en`` switching and keep the setup check, and
shift mode times the same wires, so T13's routed database still reports −27.7 ps of setup at SS from
scan inputs into partition 2 (from T13's run record). A chip-level timing run in functional mode can
take the same exception only where ``scan_en`` is held low and the scan inputs are held still.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 straps listed with the pins. The grids
are built by ``flow/ndola_corr/pdn.tcl`` and ``flow/corr_partition/pdn.tcl``.

.. list-table:: Power grid of ``ndola_corr``
   :header-rows: 1
   :widths: 10 14 14 14 14 34

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails along the standard-cell rows
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.16
     - standard cells of the top
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 4.32
     - standard cells of the top
   * - M7
     - vertical
     - 0.608
     - 0.128
     - 4.32
     - reaches the partitions' M6 supply pins
   * - M8
     - horizontal
     - 1.9
     - 0.4
     - 8
     - mesh
   * - M9
     - vertical
     - 1.9
     - 0.4
     - 8
     - mesh and supply pins

.. list-table:: Power grid of ``corr_partition``
   :header-rows: 1
   :widths: 10 14 14 14 14 34

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails
   * - M4
     -
     -
     -
     -
     - the SRAMs' own supply pins, reached from M5
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.16
     - straps
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 2.16
     - straps and supply pins

The static IR-drop limit of 3% per rail is split between the levels, since their drops add. The
top's grid has 2.0% and the partition's 1.0% (``signoff/*.limits.toml`` and *Ndola-CORR
specification*, Power and IR drop). The top's analysis feeds the grid from bump sites on a 40 um pitch for each
rail, with the two rails offset by half a pitch in both directions (``VDD`` at x, y = 20 + 40\ *i*,
20 + 40\ *j* um and ``VSS`` at 40 + 40\ *i*, 40 + 40\ *j* um). Each pad is taken as 16 um square and
feeds the analysis at one point on every M9 strap of its rail under it. ``scripts/bump_sources.tcl``
(``make bump-sources``) writes these points into ``signoff/ndola_corr.power.toml``, 240 points for
120 ``VDD`` bumps and 216 points for 108 ``VSS`` bumps. A coarser bump pitch or smaller pads
need the analysis again.

.. list-table:: Static IR drop (copied from the README and the sign-off report)
   :header-rows: 1
   :widths: 16 12 14 14 20 24

   * - Level
     - Limit
     - VDD
     - VSS
     - Power analysed
     - Run
   * - partition
     - 1.0%
     - 0.81%
     - 0.84%
     - 88.6 mW
     - P13, sign-off
   * - top
     - 2.0%
     - 1.30%
     - 1.86%
     - 719 mW with the partitions' power
     - T12, ``signoff run --only ir``

The worst rail adds up to 1.86% + 0.84% = 2.70% of the 3%. The top's analysis draws each partition's
power at its centre through M7 to M9.

The partition's analysis takes each SRAM at the power that its typical Liberty view gives for the
bench's workload plus the specification's estimate for that macro. The result is well above the 29
mW that the specification assumes.

.. list-table:: SRAM power analysed per partition (P13, read from the sign-off power report)
   :header-rows: 1
   :widths: 28 10 22 18 22

   * - Macro
     - Count
     - Liberty, workload
     - Estimate added
     - Analysed, each
   * - ``fakeregfile_64x64`` (coherent sums)
     - 4
     - 5.85 mW
     - 4.0 mW
     - 9.85 mW
   * - ``fakeram_256x64`` (noncoherent sums)
     - 1
     - 2.99 mW
     - 5.0 mW
     - 7.99 mW
   * - ``fakeregfile_32x46`` (slot state)
     - 4
     - 5.84 mW
     - 2.0 mW
     - 7.84 mW
   * - All nine
     -
     -
     - 29 mW
     - 78.7 mW

The interface document's Chip integration section (*Ndola-CORR interfaces*) still says that the
analysis takes the estimates alone and gives the tracking arrivals of T10. The figures here are the
later ones.

Latencies
---------

The latencies are counted with ``scripts/latency.sh`` in Icarus, on the RTL and on the final
netlists of both levels. The figures are copied from the closure record of P13 and T12 and from the
README.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Specification
     - Measured
     - Run
   * - Sample pin to every partition's sample buffer
     - at most 5 cycles, equal in all
     - 5 cycles in all eight
     - RTL, P13 and T12 final netlists
   * - Coherent bank read to write-back
     - at most 5 cycles
     - 2 cycles
     - RTL, P13 and T12 final netlists

Abstracts and timing models
---------------------------

The top sees each partition through its abstract LEF and one Liberty timing model per corner, in
``views/`` of the partition's build folder. ``make abstract-corr_partition`` writes them from the
finished database and its extracted parasitics with ``flow/common/abstract.tcl``, one corner per
OpenSTA session, since with several corners loaded every model would get the slow clock-to-output
and hide hold misses at the top. The LEF comes from the slow session. The top's flow reads the slow
model for placement and repair and each corner's model in that corner's list.

The LEF is a ``CLASS BLOCK`` of 108.5 um by 162.75 um with the pins listed above. Its obstructions
cover M1 to M6 over the whole outline, so the top routes across a partition on M7 and above only.

The models have the partition's ports with their check and clock-to-output arcs, all counted from
the partition's ``core_clk`` pin. Their values therefore include the partition's own clock
insertion. They carry nominal delays and no uncertainty and no driving cell, so the top applies its
own 5% derate to their delay arcs, its own uncertainty and its real drivers. What they carry beyond
what ``write_timing_model`` gives:

* Every setup check is a table over the transition at the partition pin, at 0, 40, 80, 160 and
  320 ps (the kit's slew limit). Each entry is the larger of the writer's value and the partition's
  margin measured at that transition with its 5% derates in place. A margin measured with the pin
  switching in zero time is optimistic behind a slow edge from the top, by 52 ps on a scan input
  of P13 driven at 220 ps.
* Every hold check value is raised to the derated margin measured at no transition, where the data
  arrives earliest, if that is larger. The top derates a model's delay arcs but not its check arcs.
* At typ and fast, where hold decides, the clock-to-output arcs start from the earliest arrival at
  the output. The slow model keeps the latest arrival for setup. Setup through the clocked outputs
  at typ and fast is therefore read early by up to the shift below, and flat timing covers those
  corners.

The setup tables came in with commit ``aea9e73``. The views were written again with them from P13's
ECO database, and T13's routed figures use them (from T13's run record). Their first entries equal
the scalar checks of P13's earlier views, and the hold checks and clock-to-output arcs are
unchanged (measured by comparing the Liberty files of both).

.. list-table:: P13 views as T13 used them (measured from the Liberty files and abstract logs)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - slow
     - typ
     - fast
   * - Setup checks at 0 ps transition (ps)
     - −249.1 to 657.5
     - −193.4 to 495.2
     - −158.5 to 415.9
   * - Setup checks at 320 ps transition (ps)
     - −206.1 to 657.5
     - −159.3 to 495.2
     - −131.4 to 415.9
   * - Largest rise of a setup table from 0 to 320 ps
     - 66.8 ps (``scan_in[4]``)
     - 58.5 ps (``scan_in[2]``)
     - 45.6 ps (``scan_in[4]``)
   * - Hold checks (ps)
     - 263.3 to 331.0
     - 206.7 to 250.2
     - 160.4 to 206.5
   * - Clock-to-output at 5.76 fF (ps)
     - 550.4 to 725.0
     - 388.4 to 529.3
     - 303.7 to 432.6
   * - Check values raised or written as tables, largest over the writer's value
     - 428, 92.6 ps
     - 428, 77.3 ps
     - 428, 60.3 ps
   * - Clock-to-output tables moved, largest shift
     - 0
     - 158, 18.9 ps
     - 158, 14.0 ps

The largest setup check is on ``scan_en``, whose two tables are flat, since the writer's value
exceeds the measured margin at every transition. The other 212 setup tables rise with the
transition. Even with these corrections the views read hold across the partition edge about 4 ps
better than flat timing (T10 with P12's views, from the closure record), and the top's ECO repairs
hold to 8 ps for that reason. Flat timing of T12 with P13 (``make check-flat-timing``, copied from
the closure record) reads hold −14.1 ps across the edge at FF on 10 endpoints and setup −28.4 ps
from ``scan_in[28]`` into a partition, where the top on P13's earlier views read +6.0 ps (from T13's
run record). That path is now false in functional mode (see Scan), and with that exception flat
timing on T12 shows no setup path from a scan input (copied from the commit message of ``aea9e73``).
A chip-level timing run on the views should keep at least 4 ps of extra hold margin at the partition
pins, or time the partitions flat.

No abstract or timing model of ``ndola_corr`` itself has been written for T12 or T13.

Where the views are estimates
-----------------------------

The kit ships each SRAM with one typical Liberty view, an abstract LEF and no GDS. The slow and fast
corner lists of the flow therefore point at the typical view, and
``constraints/corr_partition/common.sdc`` derates the macros by 10% where characterized cells take
5%. The following rest on these views.

* The partition's timing at every corner on every path into or out of a macro. Its sign-off slack
  (setup +13.7 ps at SS, hold +0.8 ps at FF, P13, copied from the README) is an estimate for those
  paths. The partition's timing models contain no arc through a macro, since every port meets a
  register at the edge.
* The partition's power and IR drop, which take the SRAM power from the typical view plus the
  estimates (table above), and through the partition's power the top's IR figure.
* The layout. P13's GDS holds ``fakeregfile_64x64``, ``fakeram_256x64`` and ``fakeregfile_32x46`` as
  empty cells (measured by reading the GDS in KLayout), so DRC and LVS of either level cannot see
  inside the macros.
* The bench's SRAM models, which are written from the Liberty views.

The partition's early views (``make early-abstract-corr_partition``, from the clock tree stage on
estimated parasitics) are estimates as well. T12 used the final views of P13, and T13 the same views
written again with setup tables.

Open items
----------

This is the state after T15's full sign-off and runs P16 and T16
(``runs/p16_t16_release_attempt.rst``), as the README's Open section gives it. Both levels print
``SIGNOFF PASS`` from one ``make signoff`` run of ``8bf4083`` (P16: 27 checks and the lock check
in a run of its own; T16: 29 checks, setup +16.0 ps at SS, hold +3.5 ps at FF, clock slew 47.4 ps
at TT, IR 1.30% on VDD and 1.86% on VSS), and the project's own checks pass on them, flat timing
included. That run reused an earlier run's partition stages and its top sign-off step was run
again after the out-of-memory killer stopped it, so it is not the release run.

* Flat timing of T15 with P15 (not of T16, which passes) missed hold by 3.6 ps at SS on one endpoint, ``scan_in[102]`` into
  ``detector/detection[13]_reg/SI``, which sign-off at the top reads at +9.4 ps. The scan inputs
  and the sample bus are timed against the block's mean clock arrival (Port budgets above); at
  the top alone that mean is the top's registers' (750.6 ps at SS), in flat timing it includes the
  partitions' registers and lies about 15 ps earlier. The chip's tree should be aligned to the
  block's mean, partitions included. ``fc12973`` gives these inputs 20 ps more hold in the top's
  flow; no flow run has used it yet.
* ``make signoff`` has not passed for one commit in one piece from an empty build folder.
* Sign-off's DRC samples windows of the layout (390 of 1,950 on T13 and on T15, no marker).
* The ring reset while a write waits at the dispatcher was shown with a scratch bench only.
* The flat timing script reads copies of the clock gates' Liberty without the condition on their
  clock arc, since OpenSTA otherwise leaves the registers behind a clock gate unclocked in shift
  mode.
* The partition's setup tables stop at 320 ps of input transition and are extrapolated beyond.
