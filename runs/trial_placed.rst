Trial placement
===============

``make placed`` on commit ``b45280b`` (7 taps, the first ring merge) took the design through floorplan, scan, power grid, global placement, repair and detailed placement on 8 threads in about 17 minutes.

.. image:: placed_trial.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2,990 x 2,300 um, die 3,010 x 2,320 um
   * - Utilization by the plan's definition
     - 45.8%
   * - Placed cells
     - 155,327, of which 120,789 in the ring merge
   * - Scan
     - 9,903 scan flip-flops in 8 chains of 1,237 or 1,238
   * - Setup WNS, slow corner
     - -13.468 ns (TNS -33,408 ns)
   * - Setup WNS, fast corner
     - -0.872 ns

From the reports::

    slow  setup WNS  -13.468 ns  TNS -33408.051 ns
    fast  setup WNS   -0.872 ns  TNS   -231.221 ns

Diagnosis
---------

Every failing path of ``clk_core`` starts or ends in the ring merge. The worst runs about 70 logic levels from the match assignment through the window update into a retired record, and then into the close queue of the event path. Placement repair added about 13,000 buffers for IHP's fanout limit of 8 but could not shorten the logic. The fix is in the RTL of the merge, not in the flow.

Not checked in this run: hold repair, the clock tree, routing and sign-off. The power grid has no Metal5 stripes over the rows, because horizontal Metal5 over the horizontal Metal1 rails cut the rails off from TopMetal1 (PDN-0178). Metal5 serves only the SRAM macro grid.
