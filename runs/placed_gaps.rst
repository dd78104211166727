Placement with the gaps between the SRAM pairs blocked
======================================================

``make placed flow-reports`` on commit ``817efb8``: the RTL of ``99816d4`` (the ring merge rewritten for Icarus), hard placement blockages over the three gaps of the east SRAM column, placement repair without gate cloning, and the tie and scan-enable nets split before repair.

.. image:: placed_gaps.png

From the reports::

    floorplan: placement blockage between pairs 2195.20 405.28 3000.00 675.52 um
    floorplan: placement blockage between pairs 2195.20 1218.20 3000.00 1488.22 um
    floorplan: placement blockage between pairs 2195.20 2033.30 3000.00 2309.58 um
    floorplan: cells 1280034 um2, macros 821070 um2, core less keep-out 6117301 um2, utilization 34.3%
    slow  setup WNS   -7.296 ns  TNS -17161.092 ns
    fast  setup WNS    1.623 ns  TNS      0.000 ns

The gaps are empty now and the channels hold only the cells that serve the SRAM pins. Timing is unchanged within noise from ``placed-5taps``: the ring merge is still 7.3 ns short at the slow corner. Utilization is 34.3% on the synthesized area and 42.3% on the placed area (1,766,039 um2 of cells), because the outline was kept at the trial size; it is fixed at RTL freeze, which has not been declared.
