Repair settings on the release placement
========================================

Every repair stage repaired setup at the worst endpoint alone (``-repair_tns 0``). When the deferred update of the retired records was placed in an earlier session (``placed_forward_cut.rst``), that repair stopped on one endpoint and the placement read -1.957 ns against -0.887 ns, with failing paths that the cut does not touch. Before any further cut is judged, the settings were compared on the release RTL, whose placement and global route are in ``release_groups.rst`` (run ``release-groups``). Each variant took that run's databases up to the stage it changes, in a clone of its own, so the stages before it are the same.

Placement
---------

.. list-table:: Release RTL, slow corner, placement estimate after detailed placement
   :header-rows: 1

   * - Setup repair in the placement stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Repair time
   * - worst endpoint alone (release)
     - -0.887
     - -628
     - 1,759
     - 811 s, 8 threads
   * - every endpoint, 20 passes
     - -1.120
     - -564
     - 1,461
     - 1,124 s, 4 threads
   * - every endpoint, 20 passes, then the worst endpoint alone
     - -0.887
     - -505
     - 1,442
     - 1,511 s, 4 threads

From the repair log of the last row::

    [INFO RSZ-0099] Repairing 2829 out of 2829 (100.00%) violating endpoints...
    [INFO RSZ-0040] Inserted 341 buffers.
    [INFO RSZ-0051] Resized 744 instances: 744 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0099] Repairing 1 out of 2281 (0.00%) violating endpoints...
    [INFO RSZ-0040] Inserted 128 buffers.
    repair: 229 chained repair buffers removed

Repair over every endpoint alone gives the worst endpoint only 20 passes and leaves it 0.23 ns worse. Followed by the worst endpoint alone, it keeps the worst slack and takes 20% off the TNS, for 5,512 um2 more cells (125,713 placed cells against 125,552). The placement stage now does both (``PLACE_REPAIR_TNS``, ``PLACE_REPAIR_PASSES``).

Clock tree and global route
---------------------------

.. list-table:: Release RTL, slow corner, stage reports
   :header-rows: 1

   * - Placement repair
     - Clock tree and global route repair
     - After the clock tree, WNS and TNS (ns)
     - After global route, WNS and TNS (ns)
   * - worst endpoint alone
     - worst endpoint alone
     - -1.624, -1,251
     - -2.016, -2,570
   * - both
     - worst endpoint alone
     - -1.600, -1,022 (820 s)
     - -2.032, -2,380
   * - both
     - both
     - -1.458, -878 (1,607 s)
     - crashed

The global route stage crashed after its repair, in the removal of the chained repair buffers on the routed nets::

    repair: 181 chained repair buffers removed
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

With the worst endpoint alone, the same stage removes 0 to 5 chained buffers and has not crashed. Repair over every endpoint in the clock tree stage gains 0.14 ns there for twice the time, and its effect at global route could not be read. The clock tree and global route stages therefore keep the worst endpoint alone. The crash is a fault of the tool that the stage can still meet if its repair ever leaves many chains.

A changed netlist
-----------------

The same two placement settings were used on the deferred update of the retired records (run ``placed-deferred-update``) and on a netlist that differs from the release only in the order of two independent register blocks of ``sed_window_bank.sv`` (no change of logic, run ``placed-null``).

.. list-table:: Slow corner, placement estimate
   :header-rows: 1

   * - Netlist
     - Global placement, before repair
     - Worst endpoint alone
     - Both
   * - release RTL
     - -3.48, -1,819
     - -0.887, -628
     - -0.887, -505
   * - blocks reordered
     - -2.61, -1,338
     -
     - -1.25, -631
   * - deferred update
     - -4.21, -3,209
     - -1.957, -2,193
     - -1.98, -2,013

For the deferred update both settings give the same result, so its miss does not come from the repair. It is there before repair, in global placement. The reordered blocks show how far a placement moves for a netlist that is the same in logic: 0.36 ns in worst slack and 25% in TNS after repair. A cut is therefore judged against that spread, on its own register group and on the whole design at global route (specification, "Register cuts in the ring merge").

Not checked
-----------

Each setting was run once. The ECO stage was not compared. Hold was not judged, since every stage here still leaves the AXI4-Lite ports out of hold repair.
