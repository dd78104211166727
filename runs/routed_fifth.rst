Fifth run, the merge cuts with the narrow gated clock roots
===========================================================

This run takes the RTL with the merge cuts (``fd95532``) through the flow of ``9ea9614``, whose clock tree keeps the double-spacing rule on the clock port's trunk alone (``166cc07``). Synthesis to detailed placement ran in CI's clean clone of ``fd95532`` at 8 threads (run ``ci-merge-cuts``). Those stages' inputs are the same at ``9ea9614``, and ``make signoff NUM_CORES=14`` in that clone kept them and went on from the clock tree.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement (CI, 8 threads)
     - 45 min
     - WNS -0.887 ns, TNS -625 ns; 48.1% utilization; eight chains of 1,641 or 1,642 flip-flops
   * - clock tree
     - 6.7 min
     - WNS -1.834 ns, TNS -1,741 ns; the wide rule taken off 347 nets below clock gates; SRAM leads 0.640 to 0.773 ns on the tree stage's estimate
   * - global route
     - 6.8 min
     - zero overflow; WNS -2.145 ns after setup repair and -2.833 ns after hold repair (165 hold buffers)
   * - detailed route
     - 67 min
     - 0 violations after 7 passes; 96 antenna violations before the antenna round and 3 after it, left for the ECO
   * - fill, extraction
     - 4 min
     - routed and extracted, slow corner alone: WNS -1.714 ns, TNS -1,060 ns, 2,105 failing endpoints

Against ``routed-fourth`` (the RTL without the cuts), the TNS at global route is lower (-3,304 against -3,975 ns), but the worst slack is not. Before hold repair the worst slack is -2.145 ns, at an enable of the ring writer's write data clock gates. After it, the worst paths run from ``u_event_path.table_done`` (``clk_core``) into the register read data ``u_registers.s_axil_rdata`` (``clk_axil``)::

    -2.83  u_event_path.table_done -> u_registers.s_axil_rdata[13]
    -2.18  u_event_path.table_done -> u_registers.s_axil_rdata[2]
    -2.17  u_ring_merge.g_bank[1].u_bank.read_pointer[1] -> g_ring[1].g_port[1].u_write_data.u_gate.u_cell

Hold repair put a delay cell (``sg13g2_dlygate4sd3_1``, 0.38 ns at the fast corner) on these paths between the core clock and the divided register clock. The stage times both corners in one session, where the divided clock takes the slow corner's latency up to the divider at the fast corner too. Timed on the same global-route database with one corner loaded at a time, as sign-off times it, the path to ``s_axil_rdata[13]`` reads:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup slack (ns)
     - Hold slack (ns)
   * - both corners, the flow's stage report
     - -2.83 (slow)
     -
   * - slow corner alone
     - -1.629
     - +4.309
   * - fast corner alone
     - +4.605
     - +1.480

So the two-corner session reads the setup of this path 1.2 ns too low, and the hold that the delay cell was put in for was never short: without the cell's 0.38 ns the fast corner alone would still leave about 1.1 ns. The flow already leaves the ``s_axil_`` ports out of hold repair for this reason, but not the paths inside the block between the two clocks. The path still misses setup by 1.6 ns with one corner loaded.

Detailed route
--------------

With the double-spacing rule taken off the 347 nets below clock gates, the router went to zero in seven passes and 55 minutes, where ``routed-fourth`` stopped converging at 71 violations on those nets::

    [INFO DRT-0199]   Number of violations = 75074.
    [INFO DRT-0199]   Number of violations = 30547.
    [INFO DRT-0199]   Number of violations = 29094.
    [INFO DRT-0199]   Number of violations = 1823.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    detail_route: antenna repair, round 1
    [INFO GRT-0012] Found 96 antenna violations.

The two runs differ in their RTL as well, so the rule is the likely but not the proven cause.

Routed timing
-------------

The ECO stage extracted the filled layout with the kit's rules, as sign-off extracts it, and ``scripts/report_setup_paths.tcl`` timed it with the slow corner alone::

    paths: setup WNS -1.714 ns, TNS -1060.004 ns, 2105 failing endpoints

.. list-table:: Routed and extracted, slow corner, ``func``
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``routed-third`` (sign-off)
     - -2.074
     - -2,995
     - 3,365
   * - ``routed-fifth``, before the ECO
     - -1.714
     - -1,060
     - 2,105

The ECO stage's own two-corner session read the same -1.714 ns. Of the failing endpoints, 2,055 are inside the ring merge (-1,044 ns), 27 in the matched filter (worst -0.693 ns) and 22 from compaction into the merge. The worst paths now start at the registered reduction ``apply_sum`` and end in a window bank's retired records: 26 to 32 levels over 950 to 1,140 um, with the capture clock 0.25 to 0.42 ns earlier than the launch clock. That is the forward of an update into a record that retires at the same edge, which the record of ``placed-merge-cuts`` already named.

What was not run
----------------

The ECO was running when the session's time ran out: it had found hold at -0.034 ns and setup at -1.714 ns and was routing 145 nets again. Final, GDS, views, the sign-off run and the own checks were not reached, and there is no layout picture. The hold figure, the electrical limits, the clock slew and the SRAM pin loads of this layout are not yet measured.
