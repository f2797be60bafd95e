P6, T2 and T3: both levels placed at 941 ps
===========================================

P6 took the partition of commit ``ecc9d83`` through the clock tree with ``make cts-corr_partition``
and wrote its views from the clock-tree database (``make early-abstract-corr_partition``). The
profile output no longer gates a clock from ``prof_ready``, and the partition met timing at every
stage, with the flow's own report on each stage database (SS, 5% OCV, 28 ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow
     - TNS
     - Setup WNS fast
     - Hold WNS fast
   * - global placement
     - +68.4 ps
     - 0
     - +183.5 ps
     - −12.4 ps (ideal clock)
   * - detailed placement
     - +64.7 ps
     - 0
     - +186.8 ps
     - −12.5 ps (ideal clock)
   * - clock tree and repair
     - +1.6 ps
     - 0
     - +167.7 ps
     - +8.0 ps

Repair added 4,563 hold buffers on 1,464 endpoints, mostly scan hops. The closest setup endpoints
after the tree are the output ``prof_data[52]`` (+1.6 ps), whose registers the placer put 70 um from
the spine edge, and ``noncoherent/clip_valid_reg`` (+3.7 ps). Utilization was 46% at placement and
50% after the tree. The 6,991 scan flops form 12 chains of at most 583.

T2 placed the top on P6's views. Its global placement missed by 206 ps, but every failing endpoint
started at a chain's last flop, which the stitch wires to its ``scan_out`` pin without a buffer:

.. code-block:: text

   ring/request_reg drives 52 fF with a 650 ps slew into scan_out[119]

The resizer's ``repair_design`` buffers those nets, and detailed placement then met timing at
+32.3 ps. The floorplan check then showed channels of 12.028 um, because ``place_macro`` rounds a
partition's origin up to the 0.048 um track grid:

.. code-block:: text

   FAIL a channel beside partition at (132.528, 12.000) is 12.028 um wide, more than 12.0 um

T3 rounds the column pitch down to the grid and narrows the die to 493.92 um, so all channels are
11.98 or 12 um. Its detailed placement met setup at +4.3 ps (TNS 0) and read −43.0 ps of hold with
ideal clocks, which the clock tree's repair handles. The difference from T2's +32.3 ps is placement
noise in the top's own logic; the worst endpoints of both are in the detector and the correction
unit. Not yet run on the top: the clock tree, routing and sign-off.
