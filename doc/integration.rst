Ndola-CORR integration notes
============================

``ndola_corr`` is delivered as one hard block of 493.92 um by 389.5 um. It holds eight copies of the
hardened partition ``corr_partition`` (108.5 um by 162.75 um) in two rows of four around a 40 um
spine. Signals are routed on M1 to M7, and M8 and M9 carry power only. Inside a partition, signals
use M1 to M6.

These notes describe release 1.2, the build of commit ``07ee54b``, partition run P29 and top run
T30. One ``make signoff THREADS=8 SIGNOFF_CORES=12 PARTITION_SIGNOFF_CORES=6`` of that commit,
started from an empty build folder, built both levels from synthesis to GDS, ECOs included, and ran
sign-off and the project's own checks on both levels. Every one of its 13 steps passed (the status
files in ``build/signoff_all``). P29's sign-off printed ``SIGNOFF PASS corr_partition: 28 passed``,
T30's printed ``SIGNOFF PASS ndola_corr: 29 passed``, and every one of the project's own checks
passed, so both levels are signed off in this build (Sign-off below). Release 1.1 (P25 and T25,
commit ``6799c6e``) is the release before it.

Since release 1.1 the partition has not changed, and the top has changed in three places: its ring
node, its reads of the partitions after a core reset, and its ECO. After a core reset, the node's
core side rejoins the ring side under a handshake of its own before it takes a ring write
(``rtl/top/ring_node.sv``, and Resets below). The top reads the partitions' ``prof_valid`` and
``upd_ready`` as low at edges *m* = 0 to 2 after every core reset, so that a reset of any width, at
power-up or in traffic, can't leave the profile collector waiting on a partition that its reset has
since cleared (``6137328``, then ``146eb4b``, and Clocks, resets and modes in the specification).
That adds one register to the top, ``resets/partitions_settled_reg``, and leaves the ports and the
floorplan as they were. The ECO splits a long wire halfway along its route and outside the
partitions, and its clock slew step judges the clock pins again after every change of the layout
(Tracking interface below). The rest of the flow is release 1.1's. In the partition the SRAMs take
their clocks from earlier taps of the register tree, and its timing models give the clock insertion
of its registers alone. At both levels the scan chains follow the clock tree and hold is repaired
with the kit's hold cells. At the top a balance step follows the tree builder
(``flow/ndola_corr/balance.tcl``), and the ECO repairs setup to 20 ps. The sections below describe
each where it applies.

P29 was built anew from synthesis. Its inputs differ from P27's only in the ECO's script and session
count, which change nothing in the partition, and it came out as P27's layout. The layout picture
drawn from its database is byte for byte P25's in ``doc/pictures`` (``cmp``), its ECO ended at P27's
figures, and its sign-off wrote the same 14 figures into ``runs/signoff.csv``. Every partition
figure in these notes was read again on P29's files and gives P27's value.

T30 was laid out from synthesis of the current RTL, on P29's views. Its inputs are those of T29
(``runs/p28_t29_power_up.rst``), whose ECO never finished, and its clock tree stage and its ECO gave
T29's figures as far as T29's ECO went. T30 differs from T27 in its RTL, since T27 was built before
the top's reads after a core reset were mended, and in its whole layout, since T27 kept T26's layout
up to its ECO.

Figures marked *measured* were taken from the files of P29 and T30 for these notes, with the command
or the file section beside them. Paths are given from the repository, with ``build`` as the build
folder. Figures from sign-off and from the project's own checks are quoted from their reports in the
same build. A figure of the top's stages before the ECO was read from T30's base variant (the
``base`` folders of ``build/ndola_corr/logs`` and ``build/ndola_corr/reports``). Where a figure
could not be taken again on P29 or T30, the run that gave it is named, and the section Not measured
again lists them. The history of every figure is in ``runs/``.

Floorplan
---------

The lower row (``partitions[0]`` to ``partitions[3]``, west to east) is placed R0, and the upper
row (``partitions[4]`` to ``partitions[7]``) is mirrored about the x axis, so that every partition's
pin edge faces the spine. The positions below are the instances' placement points in T30's DEF
(``COMPONENTS`` section of ``build/ndola_corr/final/final.def``, measured).

.. list-table:: Partition placement (T30)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Instances
     - x (um)
     - y (um)
     - Orientation
   * - ``partitions[0]`` to ``partitions[3]``
     - 12, 132.48, 252.96, 373.44
     - 12
     - R0 (``N``)
   * - ``partitions[4]`` to ``partitions[7]``
     - 12, 132.48, 252.96, 373.44
     - 214.75
     - MX (``FS``)

The channels between partitions and to the east edge are 11.98 um wide, and those to the west,
south and north edges 12 um. The spine runs from y = 174.75 um to 214.75 um.

Pins
----

The top's pins are placed by ``flow/ndola_corr/io.tcl``. The positions below were read from the
PINS section of T30's DEF (``build/ndola_corr/final/final.def``, measured). West and east pins are
0.192 um by 0.032 um on M6, and north and south pins 0.032 um by 0.192 um on M7, all on the track
grid of their layer. Buses run with bit 0 first in the order given, that is at the lowest
coordinate.

.. list-table:: Pins of ``ndola_corr`` (T30)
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

All west and east pins lie within the spine's height, and the ring pins end in the east channel at
the south-east corner. The top has 439 signal pins.

The partition's pins are placed by ``flow/corr_partition/io.tcl``, all on its north edge, which is
the spine edge. Each pin is 0.024 um by 0.192 um on M5. The positions below were read from the PINS
section of P29's DEF (``build/corr_partition/final/final.def``), and all 335 pin rectangles of its
abstract (``build/corr_partition/views/corr_partition.lef``) match them (measured).

.. list-table:: Pins of ``corr_partition`` (P29), north edge, M5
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

The x positions are pin centres. The partition has 187 signal pins.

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

* The head register of the measurement FIFO (``tracking/head_*``) has its own buffer on the first
  net of the tree, walking up from its leaf, that arrives no later than 615 ps at SS, because it
  feeds the early pin and skid registers.
* The delayed tap takes the tracking registers at the tree's latest leaves that the early branch
  reads, such as ``rate_count``, so that they arrive at about 650 ps at SS. It hangs on a chain of
  delay buffers from the register tree's root, which ends in a ``BUFx12`` drive and one ``BUFx8``
  leaf for each group of at most 12 nearby clock pins. A single four-drive buffer for all of them
  gave 395 ps of clock slew at TT in T12. A register joins only if it keeps 80 ps of setup after
  the move, because its other inputs come from the main tree. ``rate_count`` always joins.
* The core reset's synchronizer has a tap of the same kind at about 450 ps at SS (see Resets).

In T30 the head registers took a net that arrives at 548 ps at SS (580 ps in T27). The delayed tap
holds the three ``rate_count`` registers on one leaf buffer behind 17 delay stages, at 656 ps, and
the reset tap holds the synchronizer's two registers behind nine, at 447 ps. These figures are
printed by ``flow/ndola_corr/post_cts.tcl`` into the clock tree stage's log (``grep -e _tap: -e
'head_\*:' build/ndola_corr/logs/asap7/ndola_corr/base/4_1_cts.log``). A tracking register is a
candidate for the delayed tap only when it arrives after 760 ps at SS at that stage and misses hold
by more than 300 ps. In T30, as in T27, none qualified, so ``rate_count``, which always joins, is
alone on it (measured).

Before the partitions are lined up with the register tree, the balance step
(``flow/ndola_corr/balance.tcl``) narrows the spread that the tree builder leaves among the top's
registers. Late ungated leaf buffers move onto feeds of their own from the register root, behind a
delay chain that brings their registers to the median. Late clock gates move one stage up the tree
where their enable and registers keep 40 ps of setup. Early leaves and gates get chains of
four-drive buffers in front of their input, up to a window of 95 ps below the latest register, and
the sample port registers' leaves aim at the median, since sign-off bounds their skew to the mean.
In the clock tree stage of T30 the step moved 34 late leaf buffers onto 6 feeds behind 16 delay
stages, kept none for their setup, moved no clock gate, and put 4 delay stages in 3 chains in front
of early leaves and gates. The main tree's 10,145 registers spread 197 ps at SS before it, 106 ps
after it and 108 ps at the end of the stage, on placement parasitics (``grep ^Balance`` in the same
log, measured). In T27 the tree builder had left 178 ps, and the step needed 124 delay stages in
front of early leaves to reach 112 ps. The finished tree's spread is under Insertion delay.

The tree is built by the stock tree builder for the register tree alone, and by
``flow/ndola_corr/pre_cts.tcl`` and ``post_cts.tcl`` for the rest. The registers that the ``trk_``
inputs reach (``rate_in_data``, ``rate_in_valid``) sit on the early branch as well, as the
specification (*Ndola-CORR specification*, Timing budgets), the comment in
``constraints/ndola_corr/common.sdc`` and the sign-off configuration's list of early registers
give them.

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

The tracking ports pass at both corners in T30. The table was measured on the finished T30 in
OpenSTA, on the final netlist and extracted parasitics (``build/ndola_corr/final/final.v`` and
``final.spef``) under ``constraints/ndola_corr/func.sdc``, in one session for each corner with that
corner's Liberty list. The slow session is the one that gives the ``scan_en`` arrivals under Scan.
We keep the corners apart because a session with both corners defined, and one ``read_spef``, read
the fast rows up to 6 ps away from both the fast session and sign-off, while its slow rows agreed
with them. Each row is the worst path of ``report_checks -to`` the output ports or ``-from`` the
input ports, with ``-path_delay max`` or ``min``. The top sign-off's slack list (``slack`` lines of
``build/signoff/ndola_corr/timing/func/SS/sta.tsv`` and ``FF/sta.tsv``) reads the same figure on
every row but one. That list keeps one path per endpoint, and the worst path into
``tracking/trk_meas_last_reg`` at SS starts at ``tracking/head_last_reg`` (+43.0 ps), so the list
gives its worst input setup at SS as +87.3 ps, into ``tracking/sent_reg``.

.. list-table:: Tracking port slack (T30, measured)
   :header-rows: 1
   :widths: 18 12 12 58

   * - Check
     - SS
     - FF
     - Worst path at SS, and at FF where it differs
   * - Outputs, setup
     - +32.9 ps
     - +155.1 ps
     - ``tracking/trk_meas_data[52]_reg`` to ``trk_meas_data[52]``
   * - Inputs, setup
     - +86.3 ps
     - +198.9 ps
     - ``trk_meas_ready`` to ``tracking/trk_meas_last_reg``
   * - Outputs, hold
     - +148.4 ps
     - +77.3 ps
     - ``tracking/trk_meas_valid_reg`` to ``trk_meas_valid``, at FF ``tracking/trk_meas_last_reg``
       to ``trk_meas_last``
   * - Inputs, hold
     - +48.6 ps
     - +13.3 ps
     - ``trk_meas_ready`` to ``tracking/skid_valid_reg``

In the worst output path the register's clock arrives 136.5 ps after the pin's edge, its output
reaches the pin at 268.1 ps, and 301 ps are allowed. T27 read +35.0 ps at SS on this row, with the
clock at 133.6 ps and the output at 266.0 ps, T25 +41.1 ps, and release 1.0 (T18) +28.6 ps. The
inputs' setup is 35 ps better at SS and 11 ps better at FF than T27's (+51.2 ps and +187.6 ps, on
the same path), and every other figure lies within 7 ps of T27's.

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

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the analysis. The top's
ECO constraints (``constraints/ndola_corr/eco.sdc``) ask the sample bus, ``scan_en`` and the
``core_clk`` scan inputs for 20 ps more hold than the specification, because the block's mean
arrival includes the partitions' registers, which arrive earlier at SS than the top's own. Sign-off
at the top sees only the top's registers, and flat timing sees both. The margin is asked for only
in the ECO, on the routed database, because hold repair before routing pads the sample bus paths
beyond what they need and costs them their setup (``runs/p17_t17_release.rst``). The top's ECO
repairs setup to a margin of 20 ps (``ECO_SETUP_MARGIN`` in ``flow/ndola_corr/config.mk``, 5 ps in
release 1.0), so that its threshold-voltage swaps go on past the first few ps of slack.

A wire over the slew limit is split by a buffer halfway along its routed length
(``split_wire`` in ``flow/common/eco_route.tcl``). The buffer goes to the point of the route nearest
its middle that lies outside every partition, and a point within 10 um of a partition's edge is
moved out across it. We place it by the route and not by the straight line from driver to pin,
because in T26 the straight line's middle of the register tree's net ``net8822`` lay inside
``partitions[3]``. Legalization then put the buffer beside the load, the wire was split a second
time, and the second buffer left hold at −51.7 ps and its input at 344.9 ps of slew at sign-off. A
pin with no such point is left and reported. On the extracted wires, long wires are split in one
session and hold pads placed in a later one, on the extracted timing after the splits. A register
clock pin over 55 ps of slew at TT gets a leaf buffer of its own, and since ``16c9a2d`` the clock
pins are judged again after every change of the layout, for at most three rounds. The ECO may take
20 sessions (14 in T27).

T30's ECO opened at ``setup -10.84 ps, hold -20.10 ps, 13 pins over the slew limit``, as T29's did.
Its first session made 22 threshold-voltage swaps, split 9 wires, all outside the partitions, and
added or resized 134 cells, which gave +23.4 ps of setup and +8.0 ps of hold on estimates for the
changed nets. The next session routed the 1,389 violations that were left. On the first extraction
17 registers' clock pins in ``correction``, ``detector``, ``resets`` and ``ring`` were over 55 ps at
TT, from 56.8 to 93.4 ps, and each got a leaf buffer in one round. That extraction read setup at
+6.8 ps and hold at −2.8 ps, with one wire over the slew limit, which a later session split. After
it the ECO placed 100 hold pad cells at 25 sites. Each edit was followed by an extraction, and the
ECO ended after 13 sessions at ``setup 6.32 ps, hold 0.13 ps, 0 pins over the slew limit`` on the
ECO's constraints (``build/ndola_corr/logs/asap7/ndola_corr/eco/eco_next_12.log``, and ``grep
^ECO`` over that folder's logs, measured), below its 20 ps setup margin.

Every one of T30's ten slew splits is on a scan path: nine on the wires from the partitions'
``scan_out`` pins to the top's north pins and one on a scan input of ``detector``. None is on a
clock net, unlike T27's split of the register tree's net ``net8822``. The leaf buffers moved the
clocks of ``correction/scale`` and ``correction/held`` about 28 ps later at SS
(``correction/scale[7]_reg`` from 711.2 ps to 739.6 ps, by ``scripts/clock_arrivals.sh`` on the base
and on the finished database), and the worst setup path at sign-off starts at
``correction/scale[7]_reg`` (Sign-off). They therefore account for at least part of the setup lost
after the first extraction. T27's ECO had opened at ``setup -25.32 ps, hold -31.04 ps, 14 pins over
the slew limit``, given nine registers' clock pins a leaf buffer and ended at ``setup 15.72 ps, hold
5.95 ps`` after 8 sessions.

The partition's ECO constraints (``constraints/corr_partition/eco.sdc``) likewise ask its scan
inputs for 20 ps more hold than sign-off, because the shift mode's port budgets take a reference
register that arrives earlier at SS than the functional mode's, and the flow times the functional
mode alone. The partition's timing models are written under its flow constraints, not the ECO's.
P29's ECO ended at ``setup 25.71 ps, hold 3.69 ps, 0 pins over the slew limit``, as P27's did
(``build/corr_partition/logs/asap7/corr_partition/eco/eco_next_3.log``, measured).

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival at each register group's clock pins, midway between the early and
the late arrival under 5% OCV, in ps. It was measured on the finished T30 with P29's views by
``make check-clock-arrivals`` (``scripts/clock_arrivals.sh --build build --max-spread 300``) in
this build, which printed ``clock_arrivals PASS`` and writes every clock pin's arrival into
``build/clock_arrivals/pins.tsv``. The groups are the top's units, and the early branch, the taps
and the main tree are counted apart.

.. list-table:: Clock arrival by register group (T30, measured)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Group
     - Pins
     - SS min / mean / max
     - FF min / mean / max
   * - Early branch, ungated (``trk_meas_valid``, ``trk_meas_last``, ``trk_rate_ready``,
       ``rate_in_valid``, skid state, ``sent``)
     - 7
     - 41.0 / 45.2 / 50.0
     - 24.5 / 28.6 / 33.5
   * - Early branch, behind its three clock gates (``trk_meas_data``, skid data, ``rate_in_data``)
     - 193
     - 118.8 / 123.2 / 126.3
     - 66.5 / 71.4 / 74.6
   * - Tap of the core reset's synchronizer (``resets/core_sync``)
     - 2
     - 424.8 / 424.8 / 424.8
     - 245.1 / 245.1 / 245.1
   * - Tap of the head register (``tracking/head_valid``, and ``head_data`` and ``head_last`` behind
       their clock gate)
     - 66
     - 537.4 / 642.4 / 648.8
     - 335.8 / 395.7 / 400.8
   * - Delayed tap (``tracking/rate_count``)
     - 3
     - 625.8 / 625.9 / 625.9
     - 364.0 / 364.0 / 364.1
   * - samples
     - 351
     - 603.0 / 629.4 / 723.4
     - 383.2 / 404.2 / 478.1
   * - collector
     - 2,933
     - 605.1 / 676.1 / 721.0
     - 381.8 / 406.3 / 431.2
   * - detector
     - 2,071
     - 600.3 / 656.1 / 712.9
     - 366.8 / 406.2 / 452.1
   * - discriminator
     - 148
     - 607.8 / 652.1 / 706.8
     - 367.1 / 395.0 / 451.9
   * - correction
     - 505
     - 627.8 / 671.0 / 741.1
     - 379.1 / 402.1 / 484.6
   * - dispatch
     - 743
     - 611.1 / 658.6 / 734.6
     - 370.5 / 405.3 / 489.4
   * - tracking, other registers
     - 3,079
     - 626.7 / 656.0 / 734.3
     - 378.0 / 398.9 / 489.1
   * - resets (spine stage, the eight partition copies and ``partitions_settled``)
     - 10
     - 610.8 / 634.8 / 731.7
     - 387.4 / 407.1 / 486.2
   * - ring, ``core_clk`` side
     - 305
     - 608.8 / 658.8 / 720.2
     - 370.7 / 400.7 / 463.0
   * - Main tree, all of the above from samples on
     - 10,145
     - 600.3 / 661.9 / 741.1
     - 366.8 / 403.3 / 489.4
   * - Partition clock pins
     - 8
     - 287.5 / 296.7 / 306.6
     - 193.1 / 199.6 / 207.7
   * - Partition pins plus the view's mean insertion
     - 8
     - 639.4 / 648.7 / 658.6
     - 403.4 / 409.9 / 418.1
   * - ``ring_clk`` registers (from the south pin)
     - 175
     - 265.1 / 301.8 / 358.2
     - 157.0 / 177.2 / 211.2

The early branch meets the specification's 150 ps at SS. The main tree spreads 140.8 ps at SS, from
``detector/lanes[0].square[10]_reg`` at 600.3 ps to ``correction/scale[6]_reg`` at 741.1 ps, and
122.6 ps at FF. That is within the 300 ps bound of ``make check-clock-arrivals``, which covers the
main tree only, and within the 150 ps that the release 1.1 work aimed at
(``runs/p23_t24_balance.rst``, Before and after). T25 met that aim at 146.3 ps, and T27 missed it at
203.9 ps, because 26 of its registers hung behind the ECO's split of the register tree's net
``net8822`` and arrived at 809.3 to 810.0 ps. T30's ECO split no clock net (Tracking interface). Its
nine latest registers at SS, at 736.3 to 741.1 ps, are registers of ``correction/scale`` and
``correction/held`` behind the leaf buffers of the ECO's clock slew step, and the other 10,136
registers of the main tree lie between 600.3 and 734.6 ps. The balance step had left the tree at 108
ps at the end of the clock tree stage (Clocks). Release 1.0's T18 spread 247.1 ps at SS.

Inside a partition, the clock takes its view's clock tree path from the partition pin to the
registers. Since release 1.1 the views give that path for the registers alone (see Abstracts and
timing models). P29's views give it as follows (measured, the rising values of
``grep -A9 clock_tree_path build/corr_partition/views/corr_partition_*.lib``).

.. list-table:: Partition insertion from its pin (P29 views)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Shortest path
     - Longest path
   * - slow (SS, 0.63 V, 100 C)
     - 304.9 ps
     - 399.0 ps
   * - typ
     - 228.7 ps
     - 295.4 ps
   * - fast
     - 184.4 ps
     - 236.3 ps

The partition's SRAMs take their clocks from earlier taps of its register tree than the registers
that write them. At the clock tree stage each SRAM's clock buffer moves up the tree one stage at a
time while its inputs' hold slack is below the flow's hold margin (10 ps at FF) and their setup
slack keeps twice the flow's setup margin (40 ps at SS). In P29, as in P27, seven of the nine moved,
and the slot-state macros ``state/banks[0]`` and ``state/banks[1]`` kept their first feed. The
stage's log gives each macro's feed and its inputs' hold before and after (``grep 'SRAM clock'
build/corr_partition/logs/asap7/corr_partition/base/4_1_cts.log``, measured).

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
branch and the main tree, so it sits on a tap of its own between them, at 424.8 ps at SS and
245.1 ps at FF (Insertion delay above). On the early branch, its paths into the main tree would
need some 540 ps of delay at FF and still have to fit the cycle at SS, where the same buffers are
about 2.5 times slower, and hold repair then runs out of setup room (``runs/t13_top_closure.rst``).
From the tap the main tree's registers follow 121.7 to 244.3 ps later at FF, and the early
registers have the rest of the cycle.

Hold pads on the reset's paths go on the pin nearest the start whose setup slack leaves room
(``flow/ndola_corr/hold_pads.tcl``). The reset's first nets are shared with its paths into the early
branch, which have no room to give, and its last gates with the functional paths, so the pads go on
the pins in between, where only the paths into the main tree pass. A path that starts at a port is
padded from the port's pin in the top. The clock tree stage of T30 placed no pad cells, as that of
T27 did (0 cells at 0 sites in ``grep 'Hold pads'
build/ndola_corr/logs/asap7/ndola_corr/base/4_1_cts.log``, measured). The sign-off configuration
lists the synchronizer's registers with the early registers among the clock offsets, with that
reason.

Towards the partitions the reset passes one spine stage and one copy per partition, so every
partition leaves reset on the same edge, two edges after the top's logic. The ``prof_valid`` and
``upd_ready`` that the top reads at an edge therefore follow the latest core reset only when the
top's ``core_reset_n`` was high at the three edges before, and the top reads both as low at edges
*m* = 0 to 2 after every core reset, whatever its width (``resets/partitions_settled_reg``).
``ring_rst_n`` enters on the south edge beside ``ring_clk``. Both pins have a maximum delay of 941
ps to the first stage and no hold check.

After a core reset each partition writes the 32 entries of its slot-state memory, which holds
``upd_ready`` low for 32 cycles. A ring reset restarts only the ring node. The ring node answers
writes with an error while the core logic is in reset and until its core side has rejoined the ring
side under a handshake of its own. A write whose header reaches the node at one of the first four
``ring_clk`` edges after ``core_rst_n`` falls may still be answered ok, and it has no effect
(*Ndola-CORR specification*, Clocks, resets and modes).

Scan
----

Every flop is a scan flop, and the chains are stitched after global placement and reordered at the
clock tree stage (``flow/common/scan_replace.tcl``, ``scan_stitch.tcl`` and ``post_cts.tcl``). The
table is read from the stitching reports of P29 and T30
(``build/<level>/reports/asap7/<level>/base/scan_chains.rpt``, measured).

.. list-table:: Scan chains (P29, T30)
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
     - 22 of 453 and 1 of 450
     - the top's own logic
   * - 119
     - ``ring_clk``
     - 175
     - the ring node's ``ring_clk`` side

That makes 66,607 flops in 120 chains (7,002 in each partition and 10,591 in the top, one more than
in T27 for ``resets/partitions_settled_reg``), each within one clock domain and none ending on a
synchronizer's first stage. The stitching cuts each domain into vertical stripes of equal count. The
clock tree stage then orders every chain along the clock tree, depth first. The flops of one leaf
buffer go together, latest first at FF, then the next branch under the same parent follows, with
branches in order of falling mean arrival. A shift step thus leaves a leaf group only once and
shares its clock path down to the parent of the two branches. A hold check between two flops carries
the derate of the clock paths that they don't share, so such steps need less hold repair than steps
between the trees of different clock gates. The two flops nearest the mean arrival at FF and SS take
the ends, since the end flops are timed against the scan ports. A chain's input reaches its first
flop through the port's buffer, and its output reaches its ``scan_out`` pin through a buffer. Clock
gates take ``scan_en`` as their test enable.

Hold is repaired at the clock tree stage of both levels with the kit's hold cells (``HB1xp67`` to
``HB4xp67``), which the platform's list of cells to avoid otherwise bars, and a second pass with
buffers covers the paths where a hold cell would cost more setup than they have. At the top, hold
cells on paths below 60 ps of setup slack turn back into buffers before that second pass, because
the stage reads a hold cell's delay on placement estimates of its input edge. Later stages keep
the hold cells barred.

The test clocks are ``core_clk`` and ``ring_clk`` themselves, both at 10 ns in shift with
``scan_en`` high. Every chain was shifted through on the final netlists of P29 and T30 by
``make check-scan`` (``scripts/scan_shift.sh``) in this build, which printed
``scan_shift PASS: corr_partition, 12 chains of 578 to 584 flops, 7002 flops`` and
``scan_shift PASS: ndola_corr, 120 chains of 175 to 584 flops, 66607 flops``. At the top each
partition is replaced by a scan model of its chains.

``scan_en`` is a constant in both sign-off modes (low in func, high in shift), so sign-off never
times its change. The implementation constraints (``constraints/*/flow.sdc``) leave it switching and
bound it to 6 ns from the top pin, the 10 ns shift cycle less the tester's 4 ns, and to 5.5 ns from
the partition pin. The table gives its arrival at SS after the pin.

.. list-table:: ``scan_en`` arrival after its pin at SS (measured)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoints
     - Earliest
     - Latest
     - Run
   * - Partition pins, from the top pin
     - 293.0 ps
     - 705.9 ps (``partitions[7]``)
     - T30
   * - Scan enables of the top's own flops and clock gates, from the top pin
     - 223.2 ps
     - 1,588.9 ps (``tracking/rate_in_data[25]_reg``)
     - T30
   * - Scan enables inside a partition, from its pin
     - 230.9 ps
     - 1,042.5 ps (``taps/accumulator_q[283]_reg``)
     - P29

The whole block has therefore settled about 1.75 ns after the pin changes (705.9 ps to the latest
partition pin and 1,042.5 ps inside it), and a test protocol that leaves a 10 ns cycle between a
``scan_en`` change and the next test clock edge covers it.

These figures come from one OpenSTA session on each level, on its final netlist and extracted
parasitics (``final.v`` and ``final.spef`` in ``build/<level>/final/``), with the flow's slow
Liberty list (``SLOW_LIB_FILES``, the partition's slow model included at the top). At the top the
same session first timed the tracking ports under ``func.sdc``. Then ``scan_en`` was released and
``flow.sdc`` read, and the arrival of the pin (694.3 ps at the top and 416.6 ps in the partition,
the clock arrival of the register that the constraints take as its reference) was taken
from each endpoint's arrival. For the partition::

   read_verilog build/corr_partition/final/final.v
   link_design corr_partition
   read_spef build/corr_partition/final/final.spef
   set ::clock_tree_built 1
   source constraints/corr_partition/flow.sdc
   set_propagated_clock [all_clocks]
   report_checks -from [get_ports scan_en] -group_path_count 100000 -endpoint_path_count 1 -format end

and for the top ``unset_case_analysis [get_ports scan_en]`` before reading
``constraints/ndola_corr/flow.sdc``, after the functional mode's checks.

In functional mode the tester holds the scan inputs still, and with ``scan_en`` low every scan flop
loads D, so no scan input reaches a register. OpenSTA still checks setup at the first flop of each
chain, since the kit's setup group on the scan input has no ``when`` condition and stays on under
case analysis. ``constraints/ndola_corr/func.sdc`` therefore drops setup from all 120 scan inputs in
functional mode and keeps hold, so that their endpoints stay constrained. Sign-off's crossings check
takes an input without setup as asynchronous, so ``signoff/ndola_corr.toml`` lists the scan inputs
as static in functional mode. The implementation constraints leave ``scan_en`` switching and keep
the setup check, since shift mode times the same wires. A chip-level timing run in functional mode
can take the same exception only where ``scan_en`` is held low and the scan inputs are held still.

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
specification*, Power and IR drop). The top's analysis feeds the grid from bump sites on a 40 um
pitch for each rail, with the two rails offset by half a pitch in both directions (``VDD`` at x, y =
20 + 40\ *i*, 20 + 40\ *j* um and ``VSS`` at 40 + 40\ *i*, 40 + 40\ *j* um). Each pad is taken as
16 um square and feeds the analysis at one point on every M9 strap of its rail under it.
``scripts/bump_sources.tcl`` (``make bump-sources``) writes these points into
``signoff/ndola_corr.power.toml``, 240 points for 120 ``VDD`` bumps and 216 points for 108 ``VSS``
bumps. A coarser bump pitch or smaller pads need the analysis again.

.. list-table:: Static IR drop (from the sign-off reports)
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
     - 88.31 mW
     - P29
   * - top
     - 2.0%
     - 1.30%
     - 1.85%
     - 715.78 mW, 706.51 mW of it the partitions'
     - T30

The worst rail adds up to 1.85% + 0.84% = 2.69% of the 3%. The top's analysis draws each partition's
power at its centre through M7 to M9, 88.31 mW each, the partition's own sign-off figure. The
figures are the worst-case lines of ``build/signoff/<level>/ir/VDD.log`` and ``VSS.log`` (the
partition 5.66 mV and 5.89 mV, the top 9.07 mV and 13.0 mV, at 0.7 V), and the power is the sum of
the watts list in ``ir/VDD.tcl`` of the same folder.

The partition's analysis takes each SRAM at the power that its typical Liberty view gives for the
bench's workload plus the specification's estimate for that macro. The result is well above the 29
mW that the specification assumes. The Liberty power is the ``total_w`` column of
``build/signoff/corr_partition/power/instances.tsv``, and the analysed power the instance's entry in
the watts list of ``build/signoff/corr_partition/ir/VDD.tcl``.

.. list-table:: SRAM power analysed per partition (P29, from the sign-off power reports)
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

The latencies are counted with ``scripts/latency.sh`` in Icarus (``make check-latency``), on the
RTL, on the RTL top with P29's final netlist, and on the final netlists of P29 and T30 together. In
this build it printed ``latency PASS`` with the same figures in all three runs, over 544 write-backs
each.

.. list-table:: Latencies (P29, T30)
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Specification
     - Measured
   * - Sample pin to every partition's sample buffer
     - at most 5 cycles, equal in all
     - 5 cycles in all eight
   * - Coherent bank read to write-back
     - at most 5 cycles
     - 2 cycles

Abstracts and timing models
---------------------------

The top sees each partition through its abstract LEF and one Liberty timing model per corner, in
``views/`` of the partition's build folder. ``make abstract-corr_partition`` writes them from the
finished database and its extracted parasitics with ``flow/common/abstract.tcl``, one corner per
OpenSTA session, since with several corners loaded every model would get the slow clock-to-output
and hide hold misses at the top. The LEF comes from the slow session. The top's flow reads the slow
model for placement and repair and each corner's model in that corner's list.

The LEF is a ``CLASS BLOCK`` of 108.5 um by 162.75 um with the pins listed above. Its obstructions
cover M1 to M6 from x = 0.385 um to 108.179 um and from y = 1.057 um to the pin edge, so the top
routes across a partition on M7 and above only.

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
* The clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path``) gives the earliest and
  the latest clock arrival at the partition's registers alone. The writer takes every clock sink,
  and the SRAMs, which take earlier taps of the tree, would set the earliest, while the top lines
  each partition pin up with the mean of the two. Each abstract log says how many values it wrote
  (4 per model in P29).

The table was read from P29's Liberty files (the ``setup_rising``, ``hold_rising`` and
``rising_edge`` groups of ``build/corr_partition/views/corr_partition_*.lib``) and from the last
line of each abstract log, measured::

   grep '^Model' build/corr_partition/logs/asap7/corr_partition/eco/abstract_*.log

.. list-table:: P29 views
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - slow
     - typ
     - fast
   * - Setup checks at 0 ps transition (ps)
     - −226.1 to 741.0
     - −165.8 to 563.4
     - −134.6 to 468.1
   * - Setup checks at 320 ps transition (ps)
     - −179.7 to 741.0
     - −139.1 to 563.4
     - −114.9 to 468.1
   * - Largest rise of a setup table from 0 to 320 ps
     - 109.3 ps (``scan_in[3]``)
     - 100.8 ps (``scan_in[4]``)
     - 80.9 ps (``scan_in[3]``)
   * - Hold checks (ps)
     - 187.7 to 310.5
     - 156.5 to 223.9
     - 137.8 to 180.6
   * - Clock-to-output at 5.76 fF (ps)
     - 531.5 to 667.4
     - 374.8 to 463.1
     - 291.5 to 358.0
   * - Check values raised or written as tables, largest over the writer's value
     - 428, 136.0 ps
     - 428, 120.0 ps
     - 428, 95.6 ps
   * - Clock-to-output tables moved, largest shift
     - 0
     - 158, 19.2 ps
     - 158, 14.3 ps

Each model has 107 setup and 107 hold groups, each with a rise and a fall table, and 79 clocked
outputs. The largest setup check is on ``scan_en``, whose two tables are flat, since the writer's
value exceeds the measured margin at every transition. The other 212 setup tables rise with the
transition. Even with these corrections the views read hold on a path across the partition edge
about 4 ps better than flat timing (T10 with P12's views, ``runs/p13_t11_t12_closure.rst``), and
the top's ECO repairs hold to 8 ps for that reason. A chip-level timing run on the views should keep
at least 4 ps of extra hold margin at the partition pins, or time the partitions flat.

Flat timing of T30 with P29 (``make check-flat-timing`` in this build, ``build/flat/results.txt``)
printed ``flat_timing PASS``. The table sets its worst figures beside those of the top's sign-off,
which times the partitions through their views (the ``slack`` lines of
``build/signoff/ndola_corr/timing/func/<corner>/sta.tsv`` whose path starts or ends at a partition
pin).

.. list-table:: Slack across and inside the partitions, functional mode (T30 with P29)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Flat, SS
     - Flat, FF
     - Views (sign-off), FF
   * - Hold across the partition edge
     - +2.0 ps
     - +6.6 ps
     - +9.7 ps
   * - Setup across the partition edge
     - +193.5 ps
     - +420.5 ps
     - +407.3 ps
   * - Hold inside the partitions
     - +19.3 ps
     - +6.9 ps
     -
   * - Setup inside the partitions
     - +58.2 ps
     - +382.2 ps
     -
   * - Top's own registers, hold
     - +11.7 ps
     - +0.1 ps
     - +0.1 ps
   * - Top's own registers, setup
     - +6.3 ps
     - +155.1 ps
     - +155.1 ps

In flat timing the worst hold across the edge runs from ``prof_data[32]`` of ``partitions[1]`` into
``collector/links[1].held_data[32]_reg`` at both corners. The views read that path at +10.4 ps at
FF, 3.8 ps better than flat timing, and their own worst hold across the edge at FF runs from
``dispatch/links[6].slice/out_data[18]_reg`` into the ``upd_data[18]`` pin of ``partitions[6]``. So
in T30 the views were optimistic at the worst path by about the 4 ps noted above, where in T27 both
read +6.4 ps on the reset path into ``partitions[3]``. At SS the slow model keeps the latest
clock-to-output, so the views read hold on the same path out of ``partitions[1]`` at +21.3 ps where
flat timing reads +2.0 ps (T27: +32.1 ps and +12.4 ps on a path out of ``partitions[5]``). For hold
across the edge at SS, flat timing is the figure to use.

``make handoff`` collects the views of both levels, with timing models of the top written the same
way, into ``build/handoff/``. It is not part of ``make signoff``. On this build ``make handoff
THREADS=6`` took about 165 s, the top's abstract stage included, beside the rebank run. It wrote
10 files for each level, and the layouts, netlists, parasitics, abstracts and timing models among
them are those of ``build/<level>/final`` and ``build/<level>/views`` (compared with ``cmp``).

Sign-off
--------

Both levels were checked by ``signoff run signoff/<level>.toml --record`` in this build. The table
is read from each level's report (``build/signoff/<level>/report.json``: its verdict, its figures
and the items of its ``clocks``, ``ir`` and ``drc`` checks). Setup is the worst at SS and hold the
worst at FF, over both modes.

.. list-table:: Sign-off results (P29, T30)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``corr_partition`` (P29)
     - ``ndola_corr`` (T30)
   * - Result
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 29 checks
   * - Setup slack at SS
     - +25.5 ps
     - +6.3 ps
   * - Hold slack at FF
     - +6.9 ps
     - +0.1 ps
   * - Timed endpoints
     - 30,266
     - 44,622
   * - Clock checks
     - 10 of 10 passed
     - 16 of 16 passed
   * - Static IR drop, VDD and VSS
     - 0.81% and 0.84%
     - 1.30% and 1.85%
   * - Power analysed
     - 88.31 mW
     - 715.78 mW
   * - DRC windows checked
     - 38 of 187
     - 390 of 1,950
   * - DRC markers
     - 25,263, in 14 rules that stock blocks also break
     - 714,075, in 20 rules that stock blocks also break

Both levels meet every limit, and ``signoff/pending`` is empty in this commit, so no check was
judged under a pending row. P29 gave P27's figure on every row. T30's worst setup path at SS runs
from ``correction/scale[7]_reg`` into ``correction/product_low[22]_reg``, whose launch clock arrives
late behind a leaf buffer of the ECO's clock slew step (Tracking interface). Its hold at FF is worst
from ``detector/pairs[6].odd_stored[31]_reg`` into ``detector/hits[11]_reg``, and it reads +11.3 ps
at TT and +11.7 ps at SS (the ``worst`` and ``slack`` lines of
``build/signoff/ndola_corr/timing/func/<corner>/sta.tsv``). The worst clock slew at TT is 54.54 ps,
on ``collector/contexts[1].header[62]_reg``. T27's sign-off had failed on pending rows that no
longer matched a miss and stayed open on one clock pin at 61.3 ps against the 60 ps limit, with
setup at +15.7 ps and hold at +6.0 ps. The partition's setup and hold stay above release 1.0's (P18:
+13.7 ps and +1.1 ps), and the top's are below those of both releases (T18: +16.0 ps and +3.5 ps,
T25: +25.2 ps and +5.5 ps).

Sign-off does not judge markers in rules that the kit's stock blocks also break, and both DRC
checks passed, so no marker fell in any other rule. At the top the partitions are timed through
their views, and flat timing (Abstracts and timing models above) covers the paths across the
partition edge.

Where the views are estimates
-----------------------------

The kit ships each SRAM with one typical Liberty view, an abstract LEF and no GDS. The slow and fast
corner lists of the flow therefore point at the typical view, and
``constraints/corr_partition/common.sdc`` derates the macros by 10% where characterized cells take
5%. The following rest on these views.

* The partition's timing at every corner on every path into or out of a macro. Its sign-off slack
  (setup +25.5 ps at SS, hold +6.9 ps at FF, P29) is an estimate for those paths. The partition's
  timing models contain no arc through a macro, since every port meets a register at the edge.
* The partition's power and IR drop, which take the SRAM power from the typical view plus the
  estimates (table above), and through the partition's power the top's IR figure.
* The layout. P29's GDS holds ``fakeregfile_64x64``, ``fakeram_256x64`` and ``fakeregfile_32x46`` as
  empty cells, with no shape and no child cell (measured by reading
  ``build/corr_partition/final/final.gds`` with the KLayout Python module), so DRC and LVS of either
  level cannot see inside the macros.
* The bench's SRAM models, which are written from the Liberty views.

The partition's early views (``make early-abstract-corr_partition``, from the clock tree stage on
estimated parasitics) are estimates as well. The top of this build uses P29's final views.

Not measured again
------------------

A few figures were not taken again on P29 and T30. The per-path hold optimism of the views across
the partition edge (4 ps) is T10's with P12's views, and T30 with P29's views read 3.8 ps on its
worst path. The 52 ps example of a setup margin behind a slow edge is P13's, and the note on the
delayed tap's slew with a single buffer is T12's. The delay and slowdown that the core reset would
need from the early branch (some 540 ps at FF, about 2.5 times at SS) are T8's to T13's. P29's final netlist, DEF,
parasitics, GDS and views were not compared byte for byte with P27's, since P27's files were not at
hand in this build folder.

Open items
----------

* T30's ECO ended at +6.32 ps of setup, below its 20 ps margin. Sign-off reads +6.3 ps of setup at
  SS and +0.1 ps of hold at FF, both below T25's and T27's (Sign-off).
* Sign-off's DRC checks a sample of windows of each layout (390 of 1,950 at the top and 38 of 187
  in the partition in this build). The windows that were not drawn are unchecked.
* The head tap of the measurement FIFO took a net at 548 ps at SS in T30 against its 615 ps target
  (Clocks). T30's paths into ``head_data`` keep +30.3 ps of setup or more at sign-off (the
  ``slack`` lines of ``build/signoff/ndola_corr/timing/func/SS/sta.tsv``), where T27's kept
  +48.6 ps.
* The ring reset while a write waits at the dispatcher was shown with a scratch bench only.
* The flat timing script reads copies of the clock gates' Liberty without the condition on their
  clock arc, since OpenSTA otherwise leaves the registers behind a clock gate unclocked in shift
  mode.
* The partition's setup tables stop at 320 ps of input transition and are extrapolated beyond.
