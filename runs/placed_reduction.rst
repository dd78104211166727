Placement with the ring merge's reduction registered
====================================================

``make placed`` on commit ``dc80239``: the ring merge registers each entry's reduced update (hit, sum, peak, latest lane) and applies it a cycle later, with the close shares, seam allocation and expiry test cut from registered state. The flow is that of ``0bae6b4`` (chained repair buffers removed, channel mouths thinned).

.. image:: placed_reduction.png

From the reports::

    placed  slow  setup WNS   -2.840 ns  TNS  -2128.701 ns
    placed  fast  setup WNS    2.778 ns  TNS      0.000 ns
    synthesis  u_ring_merge  79552 cells   total  106095 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``0d097fe``, RTL of ``99816d4``)
     - After (``dc80239``)
   * - Slow-corner WNS after placement
     - -7.059 ns
     - -2.840 ns
   * - TNS
     - -14,646 ns
     - -2,129 ns
   * - Cells after synthesis, whole block
     - 100,078
     - 106,095
   * - Cells after synthesis, ring merge
     - 73,279
     - 79,552
   * - Placed cells
     - 135,547
     - 137,942

The worst path now starts at the window bank's one-hot head select and ends in the seam close share, through the bank's retire flags (10.56 ns of arrival against 7.72 ns required). The next paths end in the seam pool's read-ahead register, from the registered assignment. Both are control decisions taken in one cycle across the bank and the seam pools, so the next cut is to decide the seam share from the previous cycle's flags.

The merge grew by 6,300 cells for the new registers and the late-update logic. The block is still 1.66 times the planned 64,000 cells after synthesis, over the 1.5 times that sign-off allows, so the size stays an open item.

Run ``placed-held`` repeats the placement on commit ``4fa746c``, which retires held closed records in ring order. It gives -3.086 ns and TNS -3,676 ns at the slow corner (+2.827 ns fast), with 108,019 cells after synthesis (81,476 in the merge) and 141,007 placed. The held-record due flags add a path of their own, and the difference from ``placed-reduction`` lies within the 1 to 2 ns that the merge's estimate moves with source structure alone. Utilization after global placement is 48.1% by the plan's definition (cells 1,850,336 um2, macros 821,070 um2, core less keep-out 5,550,415 um2).
