P4b and P5: clock-gate enables from a port
==========================================

With the coherent lanes fixed, P5 met timing at global placement (worst slack +41 ps), but after the
clock tree repair ended 108 ps short, with about 1,000 failing endpoints and a TNS of −34.3 ns. All of
them start at the ``prof_ready`` input. It enabled about 1,000 flops of the profile output queue and
the enables of 17 clock gates directly. The port has 348 ps inside the partition, since the top keeps
565 ps of each spine crossing, and the clock gates are clocked about 250 ps before the flops they
gate, so a gate enable has even less. P4b showed the same on one endpoint first:

.. code-block:: text

   link/buffer_gate/gate/ENA   -102.5 ps (clock gating check)

The RTL is being changed so that no port input reaches a clock-gate enable and ``prof_ready`` drives
as few flops as the valid/ready rules allow. The reordered scan chains held the hold buffers at 4,056
(hold slack +4.2 ps after repair).

Not yet run on this RTL: routing, the final report and the abstract.
