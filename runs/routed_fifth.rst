Fifth run, the merge cuts with the narrow gated clock roots
===========================================================

This run takes the RTL with the merge cuts (``fd95532``) through the flow of ``9ea9614``, whose clock tree keeps the double-spacing rule on the clock port's trunk alone (``166cc07``). Synthesis to detailed placement ran in CI's clean clone of ``fd95532`` at 8 threads (run ``ci-merge-cuts``). Those stages' inputs are the same at ``9ea9614``, and ``make signoff NUM_CORES=14`` in that clone kept them and went on from the clock tree. The run was cut off in its ECO, and ``make signoff NUM_CORES=10`` in the same clone went on from there to the end. Its final database is the one that release 1.0 hands off.

.. image:: routed_fifth.png

The picture (``make final-image``) shows the final layout without fill: the keep-out in the south-west corner, the ring merge filling the middle, the filter lanes to the west, and the track SRAM pairs and event FIFO on the east edge.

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
   * - ECO (10 threads, restarted)
     - 32 min
     - 29 hold buffers, 5 cells sized up, 15 pin swaps, 145 nets routed again; WNS -1.636 ns, TNS -1,055 ns
   * - final, GDS, views
     - 17 min
     - no antenna violation; the GDS written with the SRAM layouts merged
   * - sign-off with ``--record``, then the own checks
     - 80 min and 30 min
     - ``SIGNOFF FAIL``: setup -1.636 ns at the slow corner; hold met in both modes at every corner; DRC and LVS clean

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

ECO
---

The stage started again from the filled database after the session was cut off. It extracted, repaired hold with the register ports left out, and gave setup sizing and pin swaps only, since the worst slack lay beyond -0.5 ns::

    eco: before slow  setup WNS   -1.714 ns  TNS  -1066.681 ns
    eco: hold -0.034 ns, setup -1.714 ns, repair hold yes, repair setup yes
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 15 instances.
    eco: 145 nets to route again
    [INFO GRT-0012] Found 4 antenna violations.
    eco: after  slow  setup WNS   -1.636 ns  TNS  -1054.967 ns

The router took the 145 nets to zero violations in four passes, and one antenna round took the four new antenna violations to zero. The stage took 32 minutes at 10 threads. Setup repair works on the worst endpoint only (``ECO_REPAIR_TNS = 0``). A copy of the stage with ``ECO_REPAIR_TNS = 100`` and no setup margin was run on the same filled database at 3 threads. It resized and swapped on all 2,117 failing endpoints and brought the TNS from -1,066.6 to -1,031.0 ns in 60 iterations at the same worst slack, then stopped in the incremental global route::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_279606_/Y' and net '_024465_' at grid (1263600, 1227600): found route to 1 pins, expected 3

Sizing recovers little on these paths, so the setting was left as it is.

Sign-off
--------

``make signoff`` then built the final database (45% utilization by the flow's count, no antenna violation), the GDS and the views, and ran the whole sign-off with ``--record`` (about 80 minutes at 10 jobs, of which DRC took 79 minutes)::

    FAIL  electrical   19 of 25 items passed, 549 s
            fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    OPEN  slack        38 of 39 items passed, 556 s
            fail setup/func/slow_1p08V_125C: -1.6362 ns (at least 0), u_ring_merge.apply_sum[72]$_DFF_PN0_/Q to u_ring_merge.g_bank[1].u_bank.g_retired[3].u_record.q[47]$_DFF_PN0_/D; 2115 of 26859 endpoints miss, by 1048 ns in all
    FAIL  clocks       16 of 18 items passed, 995 s
            fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ilion_sed:clocks:slew/func/typ_1p20V_25C: remove the row
    PASS  drc          3 of 3 items passed, 4736 s
    SIGNOFF FAIL ilion_sed (not signed off): 25 passed; failed: clocks, electrical; open: slack

The ``electrical`` and ``clocks`` failures are the pending rows of ``routed-third``, which nothing fails under any more: the SRAM read data pins now carry at most 11.4 fF against the macro's 64 fF (the read registers placed against the pins, ``432915f``), and every clock pin is within 150 ps at the typical corner. The rows were taken out after this run. Every other check passed: DRC, LVS, antennas, routing, grid, IR drop, equivalence, gate-level simulation, crossings, coverage, mutants, power and the port constraints.

.. list-table:: Sign-off timing, worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``func``, slow
     - -1.636 (2,115 endpoints)
     - -1,048
     - +0.082
   * - ``func``, typical
     - +1.797
     - 0
     - +0.057
   * - ``func``, fast
     - +2.731
     - 0
     - +0.010
   * - ``shift``, slow
     - +11.082
     - 0
     - +0.082
   * - ``shift``, typical
     - +13.052
     - 0
     - +0.056
   * - ``shift``, fast
     - +14.124
     - 0
     - +0.010

Static IR drop is 0.27% (3.3 mV) on VDD and 0.07% on VSS, fed at the 575 and 568 points where the chip's TopMetal2 straps are taken to cross. Sign-off counts 199,967 cells after synthesis (its size limit is 1.5 times the planned 186,000), 2,145,330 um2 of cell area and 100.5 mW. The figures are in ``signoff.csv``.

Against ``routed-third`` (sign-off of the frozen RTL):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``routed-third``
     - ``routed-fifth``
   * - Setup WNS, slow (ns)
     - -2.074
     - -1.636
   * - Setup TNS, slow (ns)
     - -2,995
     - -1,048
   * - Failing endpoints
     - 3,365
     - 2,115
   * - Hold WNS, fast (ns)
     - +0.001
     - +0.010
   * - SRAM read data pin load, worst (fF)
     - 103.8
     - 11.4
   * - Clock pins over 150 ps at the typical corner
     - 16
     - 0
   * - IR drop, VDD
     - 0.12%
     - 0.27%

Own checks
----------

The latency, four-state, undriven and TopMetal2 checks pass and reject their bad cases. The clock tree check, with the wires extracted, fails at the slow corner and passes at the fast one::

    clock tree: clk_core 12990 registers, insertion delay mean 3.145 ns, from 2.808 to 3.413 ns, spread 0.605 ns
    clock tree: clk_axil   139 registers, insertion delay mean 3.022 ns, from 2.953 to 3.046 ns, spread 0.093 ns
    clock tree: worst register clock pin slew 114.4 ps at u_ring_merge.g_seam[1].u_pool.g_entry[3].u_record.q[58]$_DFF_PN0_/CLK
    FAIL: clk_core register arrivals spread 0.605 ns, over 0.50 ns
    FAIL: clk_core mean insertion delay 3.145 ns, over 2.50 ns
    FAIL: clk_axil mean insertion delay 3.022 ns, over 2.50 ns
    FAIL: u_ring_merge.u_ring_b_odd.u_macro/A_CLK is 0.837 ns ahead of the register mean, outside 0.5 to 0.8 ns

The other ten SRAM clock pins lead by 0.585 to 0.697 ns. Read on the extracted wires, the spread is 0.605 ns and the mean 3.145 ns, where ``routed-fourth``'s global-route database read 0.79 and 3.4 ns: the global-route estimate reads this tree 0.23 ns late (``cts_second.rst``).

The scan shift simulation passed through all eight chains (1,641 or 1,642 flip-flops each, 13,129 in all), and the views check read the hand-off constraints back with the same 36 slacks as the originals in each mode and compared each model with the block. The abstract check failed::

    FAIL: 1 layout shapes on 189/4 in the keep-out, up to 756 um deep, in ilion_sed

The shape is the layout boundary, which the GDS step cuts to the L-shaped outline (``0b44602``). The check took the box of each shape, and the box of an L covers the keep-out. The cell wells that reached 0.24 um into the keep-out in ``routed-third`` are gone, since the rows now start 1.44 um clear of it. With the check corrected to intersect each shape's outline (``35343cf``), the views of this run pass, run by hand, and the check still rejects its bad cases and ``routed-third``'s wells.

What this run does not settle
-----------------------------

The setup miss is in the ring merge, and the cuts and the flow fixes of this run were not separated. The paths from the reduction into the retired records and the clock tree's spread and insertion delay remain, and ``cts_second.rst`` and ``placed_forward_cut.rst`` record the next attempts at them.
