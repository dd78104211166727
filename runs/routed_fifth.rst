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
