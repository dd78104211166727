Fourth full run, the flow fixes of routed-third's report
=========================================================

``make signoff NUM_CORES=12`` ran on a clone of ``dd63b69`` and was restarted from the floorplan on ``2068ab9``, when the keep-out clearance and a fix to the wire estimate script came in. Its checkout was brought to ``a9f3ae2`` before the clock tree stage. The stage runner hashes every stage's inputs, and every stage ran on the inputs that ``a9f3ae2`` has, so the run is that commit's flow. The RTL is the frozen RTL of ``6148b19``, without the merge cuts of ``fd95532``.

It is the first run with the fixes that the reports of ``routed-third`` called for:

.. list-table::
   :header-rows: 1

   * - Fix
     - Commit
     - Reason
   * - each SRAM read register placed against its read data pin before global placement
     - ``432915f``
     - six track SRAM read pins at 65 to 104 fF against 64 (``routed_third.rst``)
   * - chains of repair buffers taken out after each setup repair
     - ``c347f8b``
     - 33 ``sg13g2_buf_1`` in a row, 3.6 ns, on ``apply_bank`` into the window entries (``routed_third_paths.rst``)
   * - wire estimate calibrated against extraction, setup repair with 0.3 ns of margin
     - ``35d6cd0``
     - placement read 1.24 ns kinder than routing (``wire_calibration.rst``)
   * - clock tree: clock wires rated as extracted, leaf buffers over 400 um of load span split, gated branches hung toward the register mean, SRAM taps by measured feedback
     - ``5c51997``
     - SRAM leads 0.2 to 0.3 ns over the estimate, 16 clock pins at 168 ps, register spread 0.8 ns
   * - rows 1.44 um clear of the keep-out, GDS boundary without the keep-out
     - ``0b44602``
     - cell wells 0.24 um into the keep-out (abstract check)

Stages
------

.. list-table:: Stages at 12 threads, with other work on the machine
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4.6 min
     - 92,641 logic cells, as in ``routed-third``
   * - global placement
     - 8.4 min
     - 331 SRAM read registers placed against their pins; WNS -3.28 ns, TNS -3,423 ns on the calibrated estimate
   * - placement repair
     - 25.8 min
     - WNS -2.318 ns before and -1.016 ns after setup repair; 27 chained repair buffers taken out
   * - detailed placement
     - 2.6 min
     - WNS -1.162 ns, TNS -1,483 ns; 3.2 um mean and 209 um largest displacement
   * - clock tree
     - 9.2 min
     - WNS -2.491 ns after the tree and -1.521 ns after repair; 633 hold buffers; 54 and 13 clock gates hung again, 4 leaf buffers split by span
   * - global route
     - 9.8 min
     - zero overflow after 4 extra rounds; WNS -2.433 ns before and -2.045 ns after repair; 177 hold buffers
   * - detailed route
     - stopped after 1 h 51 min
     - 71 violations after 12 passes, none cleared in the last three

The calibrated estimate reads the design as it is. Global placement now shows -3.28 ns where ``routed-third``'s showed -2.03 ns, and the repairs work on the paths that failed after routing. Placement repair brought them from -2.318 to -1.016 ns, but the clock tree cost 1.3 ns at once (-1.162 placed with ideal clocks, -2.491 with the tree), and global route 0.4 ns more. The calibration puts the global-route estimate within 0.03 ns of extraction, so the routed result is expected near -2.05 ns, no better than ``routed-third``. The flow fixes do not close setup. The worst paths after global route are::

    -2.05  u_ring_merge.g_bank[0].u_bank.intake_even_q         -> g_ring[1].g_port[1].u_write_data.u_gate.u_cell (clock gate enable)
    -2.04  u_ring_merge.g_bank[0].u_bank.retired_select_q[1]   -> g_bank[0].u_bank.u_close_stage.q[99]
    -2.00  u_ring_merge.leader_choice[88]                      -> g_seam[0].u_pool.g_ahead[0].g_pair[7].g_stored.leads
    -1.99  u_ring_merge.g_bank[1].u_bank.issue_stage3[1]       -> g_bank[0].u_bank.u_close_stage.q[91]
    -1.98  u_ring_merge.g_leader[3].u_group.q[17]              -> g_bank[1].u_bank.g_entry[6].u_record.q[41]

These are the groups that the merge cuts of ``fd95532`` take apart (``placed_merge_cuts.rst``), and one clock gate enable. A clock gate's own clock pin lies higher in the tree than its registers, so an enable from an ungated register loses the difference. The tree stage's largest skew pair is of that kind, a register clocked at 3.34 ns against a gate's clock pin at 1.78 ns.

Clock tree
----------

The project's clock tree check on the global-route database (its global-route estimate, slow corner)::

    clock tree: clk_core 12192 registers, insertion delay mean 3.405 ns, from 3.073 to 3.867 ns, spread 0.793 ns
    FAIL: clk_core register arrivals spread 0.793 ns, over 0.50 ns
    FAIL: clk_core mean insertion delay 3.405 ns, over 2.50 ns
    clock tree: clk_axil   139 registers, insertion delay mean 3.379 ns, from 3.325 to 3.447 ns, spread 0.122 ns
    clock tree: u_ring_merge.u_ring_a_even.u_macro/A_CLK           arrival 2.596 ns, 0.808 ns ahead of the register mean
    clock tree: u_ring_merge.u_ring_b_even.u_macro/A_CLK           arrival 2.690 ns, 0.715 ns ahead of the register mean
    clock tree: 9 failures at the slow corner

The SRAM leads came out at 0.713 to 0.814 ns, against 0.86 to 1.03 ns routed in ``routed-third``, with six pins over 0.8 ns by at most 0.014 ns. The tree stage's own estimate had them at 0.662 to 0.762 ns. The spread of 0.79 ns and the insertion delay of 3.4 ns are no better than before: the gated branches were hung again 67 times without narrowing the spread, and the depth of the tree is set by the distance buffers across the core. Both targets stay open. The check itself was first run here on a global-route database, and it passed a failing tree until ``2068ab9``, because the wire estimate script overwrote its corner variable.

Detailed route
--------------

The router went from 80,035 violations after its first pass to 2,566 after the fourth and 71 after the eleventh, and then stopped converging::

    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 71.

Each late pass took about four minutes on a single thread, against seconds in ``routed-third``, and the twelfth had run 13 minutes when the run was stopped. All 71 are on Metal2 (47 spacing, 24 shorts), and 61 of them involve the root net of a gated clock tree, ``clknet_0_...gated_clk`` of the window entries (35), the leader groups (13), the retired records (6), the queue (4) and the seam pools (3). The tree builder gives the root nets of every tree the double-spacing rule (``CTS_NDR = root_only``), and every clock gate starts a tree. In ``routed-third`` the same rule routed clean, so the denser placement that the calibrated repair left among the records is the likely trigger, but that was not checked.

The fix (``166cc07``) keeps the rule on the clock port's trunk, 6 nets, and takes it off the 355 nets below clock gates, which are short and need no extra spacing. It was tried on this run's tree database and has not been routed.

What was not run
----------------

The run has no routed database, so there is no extraction, ECO, GDS, views or sign-off run, and no layout picture. The figures of ``routed-third`` remain the last routed and signed-off ones. Hold and the electrical limits of the new placement are known only from the estimates above. The SRAM read data nets span at most 42 um on the global-route database (their half-perimeter, against 356 um in ``routed-third``), so their pin loads should fall well under 64 fF, but they were not extracted.
