P7: the partition's global route
================================

P7 continued P6 with ``make route-corr_partition``. Global routing finished without overflow on any
layer, at 36% of the routing resources (M3 at 63% is the busiest):

.. code-block:: text

   M3              497915        312416           62.74%             0 /  0 /  0
   Total          1934138        704564           36.43%             0 /  0 /  0

Setup repair after global routing started at −115.9 ps on ``state/restart[*]`` and the
``prof_data`` outputs, and ended met:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -115.915 |     -841.5 |    -4743.0 |     81 | state/restart\[15\]_reg/D
    final |       0 |      73 |       27 |      1 |     8 |    +0.0% |    0.010 |        0.0 |        0.0 |      0 | prof_data[22]

Hold did not close. With global-route parasitics 855 endpoints missed, nearly all scan inputs in the
profile output queue, and repair stopped at −119.2 ps after 75 more buffers:

.. code-block:: text

       0 |       0 |       0 |            0 |    +0.0% | -168.117 | -23961.141 | link/entries[15].word[52]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The chains step between the clock-gated branches of the output queue, whose arrivals now spread
further than the placement estimate showed. The next run must order the chains by the arrivals after
global routing, or give the queue's gated branches a common clock-tree level, before detailed
routing is judged. Detailed routing was started on this database (4,999 violations after its first
pass) and had not finished when this record was written; its result is not used anywhere.
