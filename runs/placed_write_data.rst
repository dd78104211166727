Denser placement and ungated ring write data
============================================

These two runs judge, up to global route, two causes of the setup loss that the clock tree adds to the layout of ``8c8bb15``. Both start from that commit's floorplan in a clean clone and run ``make global_route NUM_CORES=4``. Their reference is run ``routed-eighteenth``, the full layout of the same commit, whose stages up to global route repeat those of ``routed-seventeenth`` to the picosecond.

What the tree costs
-------------------

In ``routed-eighteenth`` the worst slack goes from -1.70 ns after detailed placement (ideal clocks) to -2.141 ns after the tree and -2.501 ns at global route. ``make setup-paths`` on the global route (``PATHS_PARASITICS=global_routing``) gives the clock skew of every failing path, capture arrival less launch arrival. It is -0.324 ns on average over the 4,080 failing endpoints, so the tree works against the failing paths as a whole. The worst case is the clock gates' enable pins. Each gate is timed at its own clock pin, which the tree places about 1 ns ahead of the registers below it (gate, root buffer and cluster buffer). The write data registers of the four ring ports are such a group, and their enable is the write decision of the ring writer's walk:

.. code-block:: text

    slack  launch capture   skew  start -> end
   -2.479   3.031   1.836 -1.195  g_bank[1].u_bank.next_angle_q[4] -> g_ring[0].g_port[1].u_write_data.u_gate.u_cell
   -2.423   2.968   1.924 -1.043  g_bank[0].u_bank.column_valid_q -> g_ring[1].g_port[0].u_write_data.u_gate.u_cell

Twenty-seven gate enables fail at global route, with a mean skew of -1.007 ns.

The runs
--------

- ``placed-dense-85`` sets the placement density to 0.85 in place of 0.70. The picture of ``routed-seventeenth`` shows the logic filling the whole region west of the track column at 0.70, and the failing paths carry 3 to 4 ns of repeaters, so a denser placement should shorten them. Global placement's wire length fell from 8.09 to 7.50 m.
- ``placed-write-data`` adds ``runs/placed_write_data.diff`` (against ``8c8bb15``) to the same density. The write data registers of the ring ports load in every cycle, with no clock gate. The SRAM takes the data only under its registered write enable, and the reading bank copies it only in the cycle after a write (``copy_idle_q``), so every port keeps its value in every cycle. Sign-off's bench passes 15 of 15 with it. Coverage, mutants and the own checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at floorplan
     - Detailed placement
     - Clock tree
     - Global route, overflow 0
     - Fast hold at global route
   * - ``routed-eighteenth``
     - 1,567,359 um2
     - -1.70 ns, TNS -1,452 ns
     - -2.141 ns, TNS -2,216 ns
     - -2.501 ns, TNS -3,439 ns
     - +0.029 ns
   * - ``placed-dense-85``
     - 1,567,359 um2
     - -1.38 ns, TNS -939 ns
     - -2.134 ns, TNS -1,631 ns
     - -2.655 ns, TNS -2,808 ns
     - +0.011 ns
   * - ``placed-write-data``
     - 1,575,012 um2
     - -1.14 ns, TNS -630 ns
     - -1.526 ns, TNS -1,337 ns
     - -1.957 ns, TNS -2,934 ns
     - +0.006 ns

The denser placement takes 0.32 ns and 513 ns of TNS off after detailed placement and 631 ns of TNS off at global route, with no overflow. Its worst slack at global route is no better, because the four worst endpoints there are the write data gates' enables, with skews of -0.75 to -1.06 ns. With the gates removed as well, the worst slack at global route is -1.957 ns, 0.54 ns better than ``routed-eighteenth``. The worst paths then run from the registered window update into the retired records and from the read-ahead into the close stage, still with a skew of -0.2 to -0.55 ns. The write data registers now fail on their data input instead (-1.209 ns at worst), 21 other gate enables still fail, and the mean skew over the failing endpoints stays at -0.323 ns.

The change removes four clock gates and no flip-flop, yet the synthesized cell area grew by 7,653 um2 with 1,865 more cells, all of it combinational. The cause was not traced. CI's legalized global placement of the change at density 0.70 reads 48.8% (2,012,037 um2 of cells, against 2,021,521 um2 for ``8c8bb15``), because timing-driven global placement buffers less, so the change fits the floorplan check's window. Both changes are taken into the RTL and the flow together, as this run judged them. The density's share alone is the run ``placed-dense-85``. A global route of the write data change at density 0.70 was started and stopped in placement repair to free the machine for CI, so the RTL change's share alone is not known.

Not checked: detailed routing and extraction of either run, and CI's placement area of ``placed-write-data``. The fast-corner hold margin at global route falls to +0.006 ns with the denser placement.
