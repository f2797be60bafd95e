P1 and P2: first netlists of the partition
==========================================

The first synthesis of ``corr_partition`` (P1) gave 48,885 cells and 7,596 flops. With twelve scan
chains that is 633 flops a chain, over the limit of 600. The partition's RTL was changed to keep the
finished profiles' epoch and flags in spare bits of the slot-state entries instead of flops, which
brought P2 to 40,903 cells and 6,842 flops (570 a chain). Both are about twice the plan's estimate
of 21,000 cells. ``TAPS`` stays at 32, since 8 × ``TAPS`` is the locked throughput goal of 256
correlations per cycle and 32 is also the largest value that the memory map allows.

P2's global placement missed by 156 ps. Every failing endpoint was in the coherent lanes:

.. code-block:: text

   coherent/clip_valid_reg/D (SDFHx1_ASAP7_75t_L)      889.65 1045.89 -156.23 (VIOLATED)
   coherent/write_data[31]_reg/D (SDFHx1_ASAP7_75t_L)  889.75  963.93  -74.19 (VIOLATED)
        54   55.79   31.78   38.56  193.35 v coherent/place5941/Y (BUFx10_ASAP7_75t_L)
         4    2.75   40.13  244.22  437.57 v coherent/_5620_/Y (OA211x2_ASAP7_75t_R)

The lanes' shared word select drove 54 loads and then a 4:1 select of the dump register, the
rounding shift, the saturating add and the OR of all clip bits, all in the cycle after the macro's
read. The fix gave each lane its own registered copy of the word select, the shift and the
first-burst flag, and folded the rounding into the adder's carry. Global placement then met timing
with 41 ps to spare (run P5).

After P2's clock tree, repair left one endpoint 56 ps short and needed 7,984 hold buffers, 2,828 of
them on scan inputs. The chains had been stitched by location only and stepped between clock-tree
branches that arrive up to 100 ps apart. The flow now reorders each chain by clock arrival after the
tree is built, which cut the hold buffers to 4,429 in P4b.
