Placement regions for the ring merge
====================================

Release 1.2 (run ``routed-ninth``) misses setup by 1.048 ns in the ring merge, and its failing paths are mostly repeaters over 500 to 2,400 um. This run tries the first two steps of the setup closure plan at placement: regions that steer the merge's units during global placement, and the ring A and ring B pairs stacked with only their halos between them. Both were judged at detailed placement against release 1.2's own placement, and both read worse, so neither is in the flow (``MERGE_REGIONS = 0`` and ``TRACK_STACK = 0`` in ``flow/settings.mk``, commit ``e8eb379``). Neither run went on to the clock tree or global route.

Units of release 1.2's placement
--------------------------------

``scripts/report_units.tcl`` on release 1.2's ``7_placed.odb`` labels every register by its name and every logic cell by the unit that most of its loads have, taken from the registers back to the inputs. Table (area in um2 of placed cells, centre as the median, positions in um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area
     - Centre x, y
     - x, 10 to 90%
     - y, 10 to 90%
   * - window bank 0
     - 24,430
     - 2,383
     - 372,986
     - 1,645, 1,091
     - 948 to 2,010
     - 784 to 1,419
   * - window bank 1
     - 23,938
     - 2,383
     - 364,306
     - 1,362, 1,605
     - 864 to 1,916
     - 1,261 to 1,824
   * - match and registered reduction
     - 19,238
     - 1,647
     - 274,722
     - 760, 939
     - 321 to 1,263
     - 558 to 1,340
   * - close path
     - 7,243
     - 391
     - 98,145
     - 1,504, 1,196
     - 496 to 1,824
     - 539 to 1,608
   * - ring port registers
     - 3,304
     - 560
     - 67,688
     - 1,786, 1,495
     - 1,172 to 2,420
     - 962 to 1,688
   * - seam pool 0
     - 4,754
     - 630
     - 82,570
     - 1,073, 448
     - 453 to 1,440
     - 293 to 1,151
   * - seam pool 1
     - 4,537
     - 628
     - 80,300
     - 1,143, 728
     - 508 to 1,501
     - 576 to 1,113
   * - new-record queue
     - 4,595
     - 745
     - 83,319
     - 413, 1,571
     - 244 to 581
     - 1,423 to 1,699
   * - compaction
     - 557
     - 98
     - 10,429
     - 705, 1,741
     - 628 to 755
     - 1,669 to 1,778

The widest links between units, in nets (register bits among them): match to seam pools 867 and 886 (326 and 313), bank 0 to the close path 640 (360), bank 1 to the close path 591 (383), match to bank 0 485 (312) and to bank 1 375 (279), the port registers to each bank about 280 (256), the queue to the close path 303 (289) and to the ports 149 (145). The two banks are already compact and sit at their own mouths. What lies far out is the match and reduction (south-west), the seam pools (south) and the queue (at the west edge).

Regions
-------

``flow/scripts/regions.tcl`` sizes each region for its cells' area with the placer's padding, at 0.80 of the placement density, and removes every region and group right after global placement. The run log shows ``after global placement 0 regions, 0 groups, 0 cells in a region or group`` before repair.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
   * - core
     - both window banks, match and reduction, close path, ring port registers
     - 661 to 2,120 by 757 to 2,249, the column's west halo to the core's top, across both mouths
   * - seam
     - both seam pools
     - 216 to 661 by 757 to 1,687
   * - queue
     - new-record queue
     - 216 to 661 by 1,687 to 2,249

Three tool faults had to be worked round, each written at its place in the scripts:

- The global placer counts the area of every placement blockage in the core as fixed area inside each region, wherever the blockage lies (about 1.54 million um2 here), and stopped with GPL-0301 at 449% utilization. Seen on a 500 by 500 um test region, whose free area came out negative. The blockages that rows can stand in for (the keep-out, the gaps between the pairs and the two track channel limits) are taken out for global placement and restored after it. The FIFO channel's limit stays, and each region is made larger by its area.
- Timing-driven placement stopped in its virtual buffering of the reset net (12,600 loads) with RSZ-2008 (wire step options empty), in both runs at the same pin. The reset and scan enable nets are left untouched and their drivers untimed during global placement, and placement repair splits the reset like the scan enable.
- Its buffers would join no region, so they stay virtual with regions (``-keep_resize_below_overflow 0``). This and the single-threaded virtual passes made global placement take 1,201 to 1,224 s at 7 threads, against 592 s at 14 threads for release 1.2.

Results
-------

Both runs start from release 1.2's synthesized netlist (RTL of ``ed94fe8``), at 7 threads. Setup at the slow corner, placement estimate with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Mouths (um apart)
     - After repair
     - Detailed placement
   * - release 1.2's placement (``routed-ninth``)
     - 794
     - -0.71 ns, TNS -228 ns
     - -0.782 ns, TNS -305 ns, 984 endpoints
   * - ``placed-regions-1``: regions, column as released
     - 794
     - -3.28 ns, TNS -8,592 ns
     - -3.61 ns, TNS -9,484 ns
   * - ``placed-regions-2``: regions, stacked column
     - 548
     - -2.43 ns, TNS -5,531 ns
     - -2.771 ns, TNS -6,182 ns, 4,919 endpoints

Global placement itself cannot be compared, because the unbuffered reset net reads -784 ns there.

.. figure:: placed_regions.png
   :width: 600

   Run ``placed-regions-2`` after detailed placement: window bank 0 red, bank 1 blue, the match and reduction green, the close path orange, the port registers brown, the seam pools yellow, the queue purple, the rest of the block grey, macros black.

The regions do what they were built to do. The match, the queue and the seam pools now sit beside the banks. But the rest of the block, some 580,000 um2 of padded cells with the filter, the peak finder and compaction, had to go where the regions left room, in a strip at the west edge and south of the merge. Compaction ended near the size table, about 1,100 um from the match that it feeds. The stacked column was better than the released one under the same regions by 0.84 ns. Its own effect without regions was not run.

The failing groups of ``placed-regions-2`` (``scripts/report_setup_paths.tcl`` on its detailed placement) show why. Means over each group, in ns and um::

    start                                   end                                 count   worst      TNS  logic repeat   own   dist
    m.stage_drain_share_q                   u_event_path.g_queue[*].entry         441  -2.466   -900.7   9.48   6.53   8.1    804
    m.bank.fifo_count_q                     m.bank.g_entry[*].u_record.q          460  -2.401   -621.7   8.72   4.42  15.9   1166
    m.apply_sum                             m.bank.g_retired[*].u_record.q        153  -2.729   -330.8   9.72   2.11  21.6    823
    m.u_queue.count_q                       m.u_queue.g_entry[*].u_entry.q        324  -1.802   -308.2   8.61   5.07  10.4    279
    m.bank.retired_source_q                 m.bank.g_retired[*].u_record.q        109  -2.718   -233.6   9.77   3.71  21.4    902

The reduction into the retired records came closer (823 against 1,036 um), but the core region, as tall as the core, let each bank stretch over 700 to 970 um of height (bank 1 from y 1,166 to 2,138), so the paths inside a bank grew. The close path, kept in the core region, now lies 800 um from the event path, which was pushed south-east with the rest of the block, and its 441 endpoints fail by 2.5 ns at 8 levels of own logic. The queue's own count into its entries, short as it is, carries 5 ns of repeaters, because a region of 445 um width at the west edge spread its 16 entries. So the regions were too large and too tall, and the close path and the event path belong together. A next try would size the core region to the mouths and the banks' own height, put the close path beside the event path, and leave a north band for the filter, peak finder and compaction.

In a third run with the broadcast copies below and a faulty repair script, which also split the clock net before the tree, the worst groups were the same kind, with 4 to 8 ns of repeaters. That run is not counted.

Broadcast copies
----------------

``runs/placed_broadcast_copies.diff`` (against ``af440cc``) gives each window bank its own copy of the registered reduction (``apply_peak``, ``apply_sum``, ``apply_lane`` for the window entries, 296 bits) and of the queue's head record (48 bits), each with the same next state, kept apart in synthesis by ``(* keep *)`` on the copies and their originals. ``apply_*[0]`` had no loads outside the two banks, so bank 0's copy stands as the original. With it the synthesized netlist has 13,489 registers (+392), 200,372 cells (+736) and 22,132 um2 more area, all copies on ``clk_core`` without a gate, and the scan stage makes each a scan flop. ``make compare-merge`` passes 12 of 12 seeds and its two bad cases differ at every seed, and sign-off's bench (15 of 15), design and size checks pass. The copies were placed only in the uncounted run above, so their load spread and slack are not measured, and they are not in the RTL.

Not run or not checked
----------------------

- No clock tree, global route or routing of either region run.
- The stacked column without regions, and regions with a north band left for the filter, peak finder and compaction.
- The broadcast copies at placement with a correct repair stage.
- Sign-off's equivalence check on the copies, which needs a final netlist.
