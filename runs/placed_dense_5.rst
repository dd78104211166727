Placed within the period
========================

Run ``placed-dense-5`` is ``make placed NUM_CORES=4`` on a clone with the files of ``6148b19``: the fifth timing round of the merge and the filter, flat synthesis with ABC's stock script, placement density 0.70 and a slew limit of 1.0 ns in placement repair. Timing is at the slow corner with scan flip-flops, clock gates, 5% derates and 250 ps of setup uncertainty, on estimated wires.

.. code-block:: text

   slow  setup WNS   -0.308 ns  TNS    -46.032 ns
   fast  setup WNS    2.582 ns  TNS      0.000 ns

.. figure:: placed_dense.png
   :width: 600

   The placed block. The ring merge gathers around the mouths of the two track channels, and the free space of the lower density lies along the north edge and beside the macro column.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - RTL and flow
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Logic cells
   * - ``placed-retimed-3``
     - ``e6a5df0``, hierarchical synthesis, density 0.60
     - -1.791
     - -1,404
     - 2,943
     - 108,430
   * - ``placed-flat-4``
     - ``c5a1223``, flat synthesis, density 0.60
     - -1.199
     - -588
     - 1,365
     - 91,274
   * - ``placed-dense-4``
     - ``c5a1223``, flat synthesis, density 0.70
     - -1.640
     - -447
     - 1,257
     - 91,274
   * - ``placed-dense-5``
     - ``6148b19``, flat synthesis, density 0.70
     - -0.308
     - -46
     - 531
     - 92,641

The worst groups left are the window banks' retired records (-0.31 ns, 189 endpoints), the filter's group sums (-0.26 ns), the seam pool records (-0.24 ns), and flags and counters of the merge at -0.23 ns and better. Every cell count is sign-off's size check on the synthesized netlist. The target after placement is -0.42 ns, 5% of the period, so placement meets it. Single placements of netlists that differ little have moved by 0.3 to 0.5 ns, so this figure carries that spread until the routed run confirms it.
