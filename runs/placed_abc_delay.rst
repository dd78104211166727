ABC's area script at placement
==============================

Run ``placed-abc-delay`` is ``make placed NUM_CORES=4``, then ``make flow-reports check-floorplan NUM_CORES=4``, on a clone of ``5cd2b7f`` (RTL of ``6148b19``, outline of the freeze) with ``ABC_AREA = 1`` and flat synthesis. Every other setting is that of ``routed-third``. The planned size of 186,000 cells no longer holds this script back, so it was placed once more to see whether it buys slack. The run keeps the name it was planned under, although the script that it selects is the one ORFS calls the area script.

In the installed ORFS, ``ABC_AREA = 1`` runs ``abc_area.script`` (``strash``, ``dch``, ``map -B 0.9``, then ``buffer``, ``upsize`` and ``dnsize``). ``ABC_AREA = 0`` runs ``abc_speed.script``, which restructures the logic for depth in five rounds of ``&syn2``, ``&if -g`` and ``&synch2`` and maps each round with ``&nf`` before the same buffering and sizing. Both mappers aim at delay by default, but only the stock script rebalances the logic first. Neither script reads the clock period, because the ``-D 8333`` that the flow passes only fills a ``{D}`` placeholder, and neither script has one. ``REMOVE_ABC_BUFFERS`` still exists (deprecated), but only the stock floorplan script reads it. This flow runs its own floorplan script, which already removes every ABC buffer, so the variable was left unset.

.. list-table:: Before and after, slow corner setup, fast corner hold
   :header-rows: 1

   * - Figure
     - ``routed-third`` (``ABC_AREA = 0``)
     - ``placed-abc-delay`` (``ABC_AREA = 1``)
   * - Logic cells after synthesis (size check)
     - 92,641
     - 106,822
   * - ABC buffers removed at the floorplan
     - 101,321
     - 115,500
   * - Cell area after synthesis, without ABC buffers
     - 1,428,479 um2
     - 1,429,442 um2
   * - Placed cells, with the seven macros
     - 119,573
     - 135,209
   * - Placed cell area
     - 1,857,884 um2
     - 1,879,074 um2
   * - Utilization by the plan's definition
     - 46.2%
     - 46.5%
   * - Setup WNS
     - -0.834 ns
     - -1.188 ns
   * - Setup TNS
     - -104 ns
     - -863 ns
   * - Failing setup endpoints
     - 807
     - 2,323
   * - Hold WNS at the fast corner, before hold repair
     - -0.151 ns (61 endpoints)
     - -0.158 ns (69 endpoints)

From the reports::

    slow  setup WNS   -1.188 ns  TNS   -862.566 ns
    fast  setup WNS    2.421 ns  TNS      0.000 ns
    PASS: utilization 46.5% (cells 1879074 um2, macros 821070 um2, core less keep-out 5801493 um2), target 46%

The area script gives the same cell area in 15% more cells, and the logic is deeper. It maps into small gates where the stock script uses complex ones: ``sg13g2_nand2_1`` rises from 10,224 to 23,488 and ``sg13g2_inv_1`` from 4,106 to 11,106, while ``sg13g2_a22oi_1`` falls from 11,884 to 5,879 and ``sg13g2_mux2_1`` from 4,442 to 261. Its worst path, from a bank's intake flag to the queue's head record (``g_bank[0].u_bank.intake_even_q`` to ``u_queue.head_record[13]``), passes 33 logic cells, against 14 on the worst path of ``routed-third``. Of the 200 worst endpoints, 82 run from a leader group into a seam pool and 69 from a window bank into the queue. In ``routed-third`` the most common pairs were bank to queue (57) and leader group to bank (46). Every one of the 200 lies in the ring merge, and the filter's group sums no longer appear among them.

A control run, ``placed-control``, repeated ``make placed NUM_CORES=4`` on a second clone of ``5cd2b7f`` with ``ABC_AREA = 0``. Its synthesized netlist equals that of ``routed-third`` apart from the source paths in its attributes, and its placed setup report and cells by unit are identical to those of ``routed-third`` at 15 threads (-0.834 ns, TNS -103.832 ns). The baseline is therefore no artefact of the thread count, and both settings were placed under the same conditions. Hold and the endpoint counts were read from the placed databases with the same parasitics estimate as the flow's reports.

``ABC_AREA`` stays at 0. The script that the flow calls the area script is worse here by 0.35 ns of WNS and eight times the TNS, which points the same way as the flat trial in the record "Flat synthesis for size", where this script was 0.03 ns worse at an earlier RTL.

The clock tree, routing and sign-off were not run on this netlist. Each setting was placed once, and the project has seen single placements of similar netlists move by 0.3 to 0.5 ns, though the TNS gap is far beyond that. Hold was read at placement with ideal clocks, before any hold repair. A delay target for ABC (a script with ``{D}``) was not tried.
