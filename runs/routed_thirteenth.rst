Thirteenth run, the new-record queue and the stretch cut, to global route
=========================================================================

This run lays out the RTL of ``6b1745d``: the new-record queue in which each window bank takes its own records (``888c027``), the window loss stretches folded from registers (``eb7fa83``), and region patterns for the queue that change nothing, since the merge's regions are off. It is one ``make signoff NUM_CORES=12`` in a clean clone of ``6b1745d``, stopped after global route while ``routed-fourteenth`` tried an RTL change for the worst path of ``routed-twelfth``, and started again at ``58ad7db`` when that change was taken back (below). No picture is kept yet, since the run has not reached a routed layout in this record.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - ``routed-twelfth``
   * - placement repair, setup WNS
     - -0.63 ns (1,158 s)
     - -0.77 ns (1,147 s)
   * - global route, setup WNS and TNS, slow corner
     - -1.919 ns, -1,976 ns, 3,223 endpoints
     - -1.930 ns, -2,183 ns, 3,617 endpoints
   * - global route, hold WNS, fast corner
     - +0.016 ns
     - +0.029 ns
   * - global route, overflow
     - 0
     - 0
   * - CI's legalized global placement, utilization
     - 48.9% (``12ff404``, the same RTL)
     - 48.5% (``1fd1e04``)

Paths
-----

``make setup-paths`` on the global route database (``PATHS_PARASITICS=global_routing``) finds no window loss stretch group among the failing ones, where ``routed-twelfth`` had the stretch update at up to -1.25 ns and about 265 ns of TNS. The largest groups are now the retired records' source select into the retired records (-1.361 ns, 224 ns), the held-record select into the close stage (-1.706 ns, 155 ns), the registered reduction into the retired records (-1.592 ns, 152 ns), the held-record select into the ring port write data (-1.635 ns, 147 ns) and the registered reduction into the seam entries (-1.502 ns, 136 ns).

The queue's head registers also lead paths from the held records (-1.605 ns, 52 ns), over the distance between the banks and the queue's entries.

What followed: ``c3a7451`` corrected the region pattern, and ``4a51065`` loaded the ring port write data registers in every cycle; run ``routed-fourteenth`` placed that RTL 1.4 ns worse and was stopped (``routed_fourteenth.rst``). Both are taken back (``4da9628``, ``58ad7db``): the merge's regions are off (``MERGE_REGIONS`` 0), so no region pattern changes a placement, and global placement run again with another pattern gave the same database byte for byte. The RTL on main is again this run's, and this run was started again at ``58ad7db`` in its own clone, keeping synthesis, floorplan, scan and grid, running global placement again and keeping repair, detailed placement and the tree, to go on through detailed routing and sign-off.

The restarted run was still in detailed routing when its machine was replaced, and its clone went with it, so this run ends at global route. The RTL has changed since (``0c89842``, ``8b819bb``), and run ``routed-fifteenth`` lays out the first of those changes.
