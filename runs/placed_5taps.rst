Placement at 5 taps with the restructured ring merge
====================================================

``make placed flow-reports`` on commit ``46580d3`` (5 taps, the ring merge after its loss fixes and logic-depth cuts), in the trial outline of 2,990 by 2,300 um, on 8 threads.

.. image:: placed_5taps.png

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial-placed`` (``b45280b``)
     - ``placed-5taps`` (``46580d3``)
   * - Setup WNS, slow corner
     - -13.468 ns
     - -7.469 ns
   * - Setup TNS, slow corner
     - -33,408 ns
     - -16,248 ns
   * - Setup WNS, fast corner
     - -0.872 ns
     - +1.565 ns
   * - Placed cells
     - 155,327
     - 131,505
   * - Ring merge cells
     - 120,789
     - 102,791
   * - Filter cells
     - 22,066
     - 16,634
   * - Utilization by the plan's definition
     - 45.8%
     - 34.4% (the outline was not shrunk)

From the reports::

    slow  setup WNS   -7.469 ns  TNS -16248.012 ns
    fast  setup WNS    1.565 ns  TNS      0.000 ns

The worst endpoints are window entries and retired-record registers of the ring merge (``u_ring_merge/g_bank[1].u_bank/g_entry[5].u_record``), reached from the match assignment through the group sums and the update with saturation. The rest of the design meets timing at the slow corner. The merge needs a pipelined update stage and speculative seam allocation next. The target of 5% of the period (WNS no worse than -0.42 ns) is not met.

A trial of the back end on the earlier placement found why global routing overflowed (12,925 edges after three rounds): 11,504 cells, 8,966 of them in the window banks, sat in the gaps between the east SRAM pairs, and their nets crossed macros that block Metal1 to Metal4. Hard placement blockages over the gaps brought the overflow to 324 in the same trial. The floorplan now places those blockages, placement repair no longer clones gates (a cloned clock gate left 135 registers without a clock after the tree), and the tie and scan-enable nets are split before repair.
