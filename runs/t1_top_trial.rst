T1: first placement of the top
==============================

The top was synthesized with the partition's early views from P5 and placed once by hand. Its own
logic gave 44,636 cells and 10,232 flops, against the plan's 17,000 cells. Most of it is storage that
the specification asks for: the 40-word measurement FIFO, two profile buffers, the detector's
operator store and the per-channel export, enable and band tables. The floorplan is 494 × 389.5 um,
with the eight partitions in two rows and the upper row mirrored. Global placement missed by 354 ps,
in the first-path detector's 16-bit products, which were computed in one cycle:

.. code-block:: text

   detector/q_current[0]_reg -> detector/even_square_high[*], odd_cross_low[*], even_square_low[*]

The detector's products are being split into registered stages. T1 also showed that eleven top
chains would need 906 flops each, so the top's scan ports grow to 120 chains: 23 on ``core_clk`` and
one on ``ring_clk`` beside the 96 partition chains.
