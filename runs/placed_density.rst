Placement density and slew
==========================

After the third timing round (RTL of ``e6a5df0``) the worst paths of the placed block each carried one or two single-drive gates (``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_a21oi_1``) driving 250 to 600 um of wire with edges of 1 to 1.6 ns. The same placement with the wire parasitics set to zero reads WNS -0.256 ns, so wires cost about 1.5 ns of the worst path.

.. figure:: placed_spread.png
   :width: 600

   Cells of the ring merge in the placement of ``e6a5df0``: window bank 0 red, window bank 1 blue, the merge's own logic green, the seam pools orange and brown, the new-record queue purple, the reduction updates cyan, SRAM input registers black, everything else grey.

Two causes were found. Global placement reported a smallest feasible density of 0.58 with the cell padding, so its target of 0.60 left no room to gather anything, and the merge, three quarters of the cells, spread over the whole core. Its own logic and the seam pools sit 600 to 1,500 um west of the track channels, and the two window banks interleave, because the merge drives both with some 3,900 loads each. The library's slew limit of 2.5 ns then lets placement repair leave the single-drive gates on those wires.

Runs from the grid database of ``e6a5df0``, hierarchical synthesis, judged at detailed placement:

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS / TNS (ns)
     - Failing endpoints
   * - none (run ``placed-retimed-3``)
     - -1.791 / -1,404
     - 2,943
   * - density 0.70
     - -1.332 / -1,198
     - 2,636
   * - density 0.70, chained repair buffers kept
     - -1.110 / -1,009
     - 2,602
   * - as above, repair holds every net to 1.0 ns of slew
     - -0.880 / -492
     - 1,856
   * - as above, a ``sg13g2_buf_4`` beside each of 621 slow drivers instead
     - -1.377 / -1,026
     - 2,640

Repair at placement with TNS repair did not finish in 21 minutes, and exclusive fences for the window banks stopped global placement (GPL-0302, a negative target density), so neither was kept. The chained repair buffer removal of the first placements is dropped: with the retimed RTL only 21 short chains remain, and removing them cost 0.22 ns.

On the RTL of ``c5a1223`` under flat synthesis the same change gives a placed WNS of -1.640 ns against -1.199 ns, but TNS of -447 ns against -588 ns and 1,257 failing endpoints against 1,365 (runs ``placed-flat-4`` and ``placed-dense-4``). Every group improves except the two worst, the window banks' read-ahead head and retired records, which are left to the RTL. The global route of that run has no overflow, at 27.7% of the routing resources against 31.6% in run ``routed-second``.
